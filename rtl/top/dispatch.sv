module dispatch (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            in_valid,
  output logic            in_ready,
  input  logic            in_nokey,
  input  logic [1:0]      in_kind,
  input  logic [63:0]     in_key,
  input  logic [15:0]     in_tag,
  input  logic [4:0]      in_port,

  input  logic            version,
  input  logic [3:0]      table_valid,
  input  logic [3:0]      in_service,
  input  logic [4:0]      threshold,

  input  logic [3:0]      key_credit,
  input  logic            miss_credit,
  input  logic [3:0]      retire_valid,
  input  logic [3:0]      retire_version,

  output logic [3:0]      key_valid,
  output logic [87:0]     key_word,
  output logic            miss_valid,
  output logic [24:0]     miss_word,
  output logic [1:0]      version_busy,
  output logic [3:0]      slice_idle
);

  localparam logic [3:0] KEY_CREDITS = 4'd8;
  localparam logic [3:0] MISS_CREDITS = 4'd8;

  logic [3:0][3:0] credits;
  logic [3:0]      miss_credits;
  logic [3:0][5:0] in_flight;
  logic [1:0][7:0] version_count;
  logic [3:0]      has_room;
  logic [3:0]      below_threshold;
  logic [3:0]      choice;
  logic            to_miss;
  logic            send_key;
  logic            send_miss;
  logic [3:0]      sent;
  logic [1:0][2:0] retired;

  // choice of slice
  assign to_miss = in_nokey || !table_valid[{in_kind[0], version}];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      has_room[s] = in_service[s] && credits[s] != 4'd0;
      below_threshold[s] = {1'b0, in_flight[s]} < {2'b00, threshold};
    end
  end

  always_comb begin
    choice = '0;
    for (int s = 3; s >= 0; s--) begin
      if (has_room[s]) begin
        choice = 4'b0001 << s;
      end
    end
    for (int s = 3; s >= 0; s--) begin
      if (has_room[s] && below_threshold[s]) begin
        choice = 4'b0001 << s;
      end
    end
  end

  assign send_key = in_valid && !to_miss && has_room != 4'd0;
  assign send_miss = in_valid && to_miss && miss_credits != 4'd0;
  assign in_ready = send_key || send_miss;
  assign sent = send_key ? choice : 4'd0;

  // outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid <= '0;
      miss_valid <= 1'b0;
    end else begin
      key_valid <= sent;
      miss_valid <= send_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (send_key) begin
      key_word <= {in_key, in_kind, in_tag, in_port, version};
    end
    if (send_miss) begin
      miss_word <= {in_tag, in_port, in_nokey ? 2'd0 : in_kind, in_nokey, version};
    end
  end

  // credits and walks in flight
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      retired[v] = '0;
      for (int s = 0; s < 4; s++) begin
        if (retire_valid[s] && retire_version[s] == 1'(v)) begin
          retired[v] = retired[v] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= {4{KEY_CREDITS}};
      miss_credits <= MISS_CREDITS;
      in_flight <= '0;
      version_count <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (key_credit[s] || sent[s]) begin
          credits[s] <= credits[s] + {3'd0, key_credit[s]} - {3'd0, sent[s]};
        end
        if (sent[s] || retire_valid[s]) begin
          in_flight[s] <= in_flight[s] + {5'd0, sent[s]} - {5'd0, retire_valid[s]};
        end
      end
      if (miss_credit || send_miss) begin
        miss_credits <= miss_credits + {3'd0, miss_credit} - {3'd0, send_miss};
      end
      for (int v = 0; v < 2; v++) begin
        if (send_key || retired[v] != 3'd0) begin
          version_count[v] <= version_count[v] + {7'd0, send_key && version == 1'(v)} - {5'd0, retired[v]};
        end
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      version_busy[v] = version_count[v] != 8'd0;
    end
    for (int s = 0; s < 4; s++) begin
      slice_idle[s] = in_flight[s] == 6'd0 && credits[s] == KEY_CREDITS;
    end
  end

endmodule
