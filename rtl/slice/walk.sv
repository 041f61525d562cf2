module walk (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            load,
  input  logic                  load_done,
  input  logic [55:0]           load_key,
  input  logic [1:0]            load_kind,
  input  logic [15:0]           load_tag,
  input  logic [4:0]            load_port,
  input  logic                  load_version,
  input  logic [1:0]            load_bank,
  input  logic [8:0]            load_row,
  input  logic [1:0]            load_entry,
  output logic [3:0]            offer,
  output logic [3:0][1:0]       offer_bank,
  output logic [3:0][8:0]       offer_row,
  input  logic [3:0]            grant,
  input  logic                  return_valid,
  input  logic [1:0]            return_slot,
  input  logic [1:0]            return_bank,
  input  logic [3:0][63:0]      read_data,
  output logic [3:0]            free,
  output logic [3:0]            done,
  output logic [3:0][52:0]      result,
  output logic [3:0][10:0]      result_ptr,
  input  logic [3:0]            push
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] FLIGHT = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  localparam logic [1:0] ROOT = 2'd0;

  // key slots
  logic [1:0]  state [4];
  logic [55:0] key [4];
  logic [1:0]  kind [4];
  logic [15:0] tag [4];
  logic [4:0]  port [4];
  logic        version [4];
  logic [1:0]  step [4];
  logic [1:0]  bank [4];
  logic [8:0]  row [4];
  logic [1:0]  entry [4];
  logic [3:0]  depth [4];
  logic [6:0]  length [4];
  logic [15:0] value [4];
  logic        hit [4];
  logic        perr [4];
  logic [3:0]  nodes [4];

  // node stage
  logic        decode_valid;
  logic [1:0]  decode_slot;
  logic [63:0] node;
  logic [1:0]  node_step;
  logic [1:0]  node_entry;
  logic [3:0]  node_depth;
  logic        node_ipv6;
  logic [3:0]  node_nibble;
  logic [6:0]  node_length;
  logic [12:0] node_best;
  logic        node_hit;
  logic [3:0]  node_nodes;
  logic [63:0] return_key;

  logic        finish;
  logic [1:0]  next_step;
  logic [1:0]  next_bank;
  logic [8:0]  next_row;
  logic [1:0]  next_entry;
  logic [3:0]  next_depth;
  logic [6:0]  next_length;
  logic [15:0] next_value;
  logic        next_hit;
  logic        next_perr;
  logic [3:0]  next_nodes;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      offer[s] = state[s] == WAIT;
      offer_bank[s] = bank[s];
      offer_row[s] = row[s];
      free[s] = state[s] == FREE;
      done[s] = state[s] == DONE;
      result[s] = {tag[s], nodes[s], port[s], length[s], version[s], kind[s], perr[s], hit[s], value[s]};
      result_ptr[s] = {bank[s], row[s]};
    end
  end

  // read return
  // The slot's walk state is registered beside the word, so the decode cycle
  // starts from registers. The key is padded with zeros for depth 14.
  assign return_key = {key[return_slot], 8'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_slot <= 2'd0;
      node_step <= ROOT;
      node_entry <= 2'd0;
      node_depth <= 4'd0;
      node_ipv6 <= 1'b0;
      node_nibble <= 4'd0;
      node_length <= 7'd0;
      node_best <= 13'd0;
      node_hit <= 1'b0;
      node_nodes <= 4'd0;
    end else begin
      decode_valid <= return_valid;
      decode_slot <= return_slot;
      if (return_valid) begin
        node_step <= step[return_slot];
        node_entry <= entry[return_slot];
        node_depth <= depth[return_slot];
        node_ipv6 <= kind[return_slot][0];
        node_nibble <= return_key[63 - 4 * depth[return_slot] -: 4];
        node_length <= length[return_slot];
        node_best <= value[return_slot][12:0];
        node_hit <= hit[return_slot];
        node_nodes <= nodes[return_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      node <= read_data[return_bank];
    end
  end

  node_decode decode (
    .word        (node),
    .step        (node_step),
    .entry       (node_entry),
    .depth       (node_depth),
    .ipv6        (node_ipv6),
    .nibble      (node_nibble),
    .length      (node_length),
    .best        (node_best),
    .hit         (node_hit),
    .nodes       (node_nodes),
    .finish      (finish),
    .next_step   (next_step),
    .next_bank   (next_bank),
    .next_row    (next_row),
    .next_entry  (next_entry),
    .next_depth  (next_depth),
    .next_length (next_length),
    .next_value  (next_value),
    .next_hit    (next_hit),
    .next_perr   (next_perr),
    .next_nodes  (next_nodes)
  );

  // slot state
  // A slot is loaded only while free or being pushed, granted only while
  // waiting and written back only while in flight, so these never meet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        state[s] <= FREE;
        step[s] <= ROOT;
        entry[s] <= 2'd0;
        depth[s] <= 4'd0;
        length[s] <= 7'd0;
        hit[s] <= 1'b0;
        perr[s] <= 1'b0;
        nodes[s] <= 4'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (load[s]) begin
          state[s] <= load_done ? DONE : WAIT;
        end else if (push[s]) begin
          state[s] <= FREE;
        end else if (grant[s]) begin
          state[s] <= FLIGHT;
        end else if (decode_valid && decode_slot == 2'(s)) begin
          state[s] <= finish ? DONE : WAIT;
        end
        if (load[s]) begin
          step[s] <= ROOT;
          entry[s] <= load_entry;
          depth[s] <= 4'd0;
          length[s] <= 7'd0;
          hit[s] <= 1'b0;
          perr[s] <= 1'b0;
          nodes[s] <= 4'd0;
        end else if (decode_valid && decode_slot == 2'(s)) begin
          if (!finish) begin
            step[s] <= next_step;
            entry[s] <= next_entry;
          end
          depth[s] <= next_depth;
          length[s] <= next_length;
          hit[s] <= next_hit;
          perr[s] <= next_perr;
          nodes[s] <= next_nodes;
        end
      end
    end
  end

  // slot data
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (load[s]) begin
        key[s] <= load_key;
        kind[s] <= load_kind;
        tag[s] <= load_tag;
        port[s] <= load_port;
        version[s] <= load_version;
        bank[s] <= load_bank;
        row[s] <= load_row;
        value[s] <= 16'd0;
      end else if (decode_valid && decode_slot == 2'(s)) begin
        if (!finish) begin
          bank[s] <= next_bank;
          row[s] <= next_row;
        end
        value[s] <= next_value;
      end
    end
  end

endmodule
