module collect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ports_open,

  input  logic [3:0]       result_valid,
  input  logic [3:0][52:0] result_word,
  input  logic             miss_valid,
  input  logic [24:0]      miss_word,

  output logic [3:0]       result_credit,
  output logic             miss_credit,
  output logic [3:0]       retire_valid,
  output logic [3:0]       retire_version,
  output logic             lookup_done,

  output logic             res_valid,
  input  logic             res_ready,
  output logic [15:0]      res_tag,
  output logic [39:0]      res_data,

  output logic             busy
);

  logic [3:0]       slice_waiting;
  logic [3:0][52:0] slice_head;
  logic             miss_waiting;
  logic [24:0]      miss_head;
  logic [4:0]       waiting;
  logic [4:0]       grant;
  logic [4:0]       last_grant;
  logic             out_ready;
  logic             out_busy;
  logic             granted;
  logic [55:0]      chosen;
  logic [3:0][55:0] slice_entry;
  logic [55:0]      miss_entry;

  // one buffer per source, each entry held against a credit of its sender
  for (genvar s = 0; s < 4; s++) begin : g_slice_buffer
    small_fifo #(.WIDTH(53), .DEPTH(4)) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (result_valid[s]),
      .push_data (result_word[s]),
      .pop       (grant[s]),
      .not_empty (slice_waiting[s]),
      .head      (slice_head[s])
    );
  end

  small_fifo #(.WIDTH(25), .DEPTH(8)) u_miss_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (miss_valid),
    .push_data (miss_word),
    .pop       (grant[4]),
    .not_empty (miss_waiting),
    .head      (miss_head)
  );

  // round robin over the five sources
  assign waiting = {miss_waiting, slice_waiting} & {5{out_ready & ports_open}};

  always_comb begin
    grant = '0;
    for (int offset = 5; offset >= 1; offset--) begin
      for (int i = 0; i < 5; i++) begin
        if (last_grant[i] && waiting[(i + offset) % 5]) begin
          grant = 5'b00001 << ((i + offset) % 5);
        end
      end
    end
  end

  assign granted = grant != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 5'b10000;
    end else if (granted) begin
      last_grant <= grant;
    end
  end

  // result words: tag, then nodes, slice, port, length, version, nokey, kind, parity, hit, result
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_entry[s] = {slice_head[s][52:37], slice_head[s][3:0], 2'(s), slice_head[s][8:4], slice_head[s][15:9],
                        slice_head[s][16], 1'b0, slice_head[s][18:17], slice_head[s][19], slice_head[s][20],
                        slice_head[s][36:21]};
    end
    miss_entry = {miss_head[24:9], 4'd0, 2'd0, miss_head[8:4], 7'd0, miss_head[0], miss_head[1], miss_head[3:2],
                  2'b00, 16'd0};
    chosen = miss_entry;
    for (int s = 0; s < 4; s++) begin
      if (grant[s]) begin
        chosen = slice_entry[s];
      end
    end
  end

  skid_buffer #(.WIDTH(56)) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .open      (1'b1),
    .in_valid  (granted),
    .in_ready  (out_ready),
    .in_data   (chosen),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  ({res_tag, res_data}),
    .busy      (out_busy)
  );

  // a walk retires as its result enters from the spine, so a drain never waits for res_ready
  assign retire_valid = result_valid;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      retire_version[s] = result_word[s][16];
    end
  end

  // credits and the lookup count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_credit <= '0;
      miss_credit <= 1'b0;
      lookup_done <= 1'b0;
    end else begin
      result_credit <= grant[3:0];
      miss_credit <= grant[4];
      lookup_done <= res_valid & res_ready;
    end
  end

  assign busy = (slice_waiting != 4'd0) | miss_waiting | out_busy | (result_credit != 4'd0) | miss_credit
              | lookup_done;

endmodule
