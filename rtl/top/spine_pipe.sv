module spine_pipe (
  input  logic                  clk,
  input  logic [3:0]            slice_clk,
  input  logic                  rst_n,

  input  logic [3:0]            key_valid,
  input  logic [87:0]           key_word,
  output logic [3:0]            slice_key_valid,
  output logic [3:0][87:0]      slice_key_word,

  input  logic                  upd_valid,
  input  logic [10:0]           upd_ptr,
  input  logic [63:0]           upd_data,
  input  logic [19:0]           upd_root,
  input  logic [3:0][3:0]       upd_table_valid,
  output logic [3:0]            slice_upd_valid,
  output logic [3:0][10:0]      slice_upd_ptr,
  output logic [3:0][63:0]      slice_upd_data,
  output logic [3:0][19:0]      slice_upd_root,
  output logic [3:0][3:0]       slice_upd_table_valid,

  input  logic [3:0]            res_credit,
  input  logic [3:0]            bist_start,
  input  logic [3:0][3:0]       bist_inject,
  output logic [3:0]            slice_res_credit,
  output logic [3:0]            slice_bist_start,
  output logic [3:0][3:0]       slice_bist_inject,

  input  logic [3:0]            slice_key_credit,
  input  logic [3:0]            slice_res_valid,
  input  logic [3:0][52:0]      slice_res_word,
  input  logic [3:0]            slice_busy,
  input  logic [3:0]            slice_perr,
  input  logic [3:0][10:0]      slice_perr_ptr,
  input  logic [3:0]            slice_bist_done,
  input  logic [3:0][3:0]       slice_bist_fail,
  output logic [3:0]            key_credit,
  output logic [3:0]            res_valid,
  output logic [3:0][52:0]      res_word,
  output logic [3:0]            busy,
  output logic [3:0]            perr,
  output logic [3:0][10:0]      perr_ptr,
  output logic [3:0]            bist_done,
  output logic [3:0][3:0]       bist_fail,

  input  logic                  miss_valid,
  input  logic [24:0]           miss_word,
  output logic                  collect_miss_valid,
  output logic [24:0]           collect_miss_word,
  input  logic                  miss_credit,
  output logic                  dispatch_miss_credit,

  output logic [3:0]            slice_event_ahead,
  output logic [3:0]            slice_event_now,
  output logic                  collect_event_ahead
);

  logic [3:0]            key_valid_mid;
  logic [87:0]           key_word_mid;
  logic                  upd_valid_mid;
  logic [10:0]           upd_ptr_mid;
  logic [63:0]           upd_data_mid;
  logic [19:0]           upd_root_mid;
  logic [3:0][3:0]       upd_table_valid_mid;
  logic [3:0]            res_credit_mid;
  logic [3:0]            bist_start_mid;
  logic [3:0][3:0]       bist_inject_mid;

  logic [3:0]            key_credit_mid;
  logic [3:0]            res_valid_mid;
  logic [3:0][52:0]      res_word_mid;
  logic [3:0]            busy_mid;
  logic [3:0]            perr_mid;
  logic [3:0][10:0]      perr_ptr_mid;
  logic [3:0]            bist_done_mid;
  logic [3:0][3:0]       bist_fail_mid;

  logic                  miss_valid_mid;
  logic [24:0]           miss_word_mid;
  logic                  miss_credit_mid;

  logic [3:0]            config_ahead;
  logic [3:0]            config_next;
  logic [3:0]            config_changed;

  // toward the slices, first stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid_mid <= '0;
      upd_valid_mid <= 1'b0;
      upd_root_mid <= '0;
      upd_table_valid_mid <= '0;
      res_credit_mid <= '0;
      bist_start_mid <= '0;
    end else begin
      key_valid_mid <= key_valid;
      upd_valid_mid <= upd_valid;
      if (upd_root != upd_root_mid) begin
        upd_root_mid <= upd_root;
      end
      if (upd_table_valid != upd_table_valid_mid) begin
        upd_table_valid_mid <= upd_table_valid;
      end
      res_credit_mid <= res_credit;
      bist_start_mid <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    if (key_valid != 4'd0) begin
      key_word_mid <= key_word;
    end
    if (upd_valid) begin
      upd_ptr_mid <= upd_ptr;
      upd_data_mid <= upd_data;
    end
    for (int s = 0; s < 4; s++) begin
      if (bist_start[s]) begin
        bist_inject_mid[s] <= bist_inject[s];
      end
    end
  end

  // lanes near each slice
  // A lane runs on its slice's gated clock. The gate opens for every event
  // that the first stage holds, and stays open until the slice's busy flag
  // has come back low through both return stages, so no pulse is held here.
  for (genvar s = 0; s < 4; s++) begin : g_lane
    always_ff @(posedge slice_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        slice_key_valid[s] <= 1'b0;
        slice_upd_valid[s] <= 1'b0;
        slice_upd_root[s] <= '0;
        slice_upd_table_valid[s] <= '0;
        slice_res_credit[s] <= 1'b0;
        slice_bist_start[s] <= 1'b0;
        slice_bist_inject[s] <= '0;
        config_changed[s] <= 1'b0;
      end else begin
        slice_key_valid[s] <= key_valid_mid[s];
        slice_upd_valid[s] <= upd_valid_mid;
        if (upd_root_mid != slice_upd_root[s]) begin
          slice_upd_root[s] <= upd_root_mid;
        end
        if (upd_table_valid_mid[s] != slice_upd_table_valid[s]) begin
          slice_upd_table_valid[s] <= upd_table_valid_mid[s];
        end
        slice_res_credit[s] <= res_credit_mid[s];
        slice_bist_start[s] <= bist_start_mid[s];
        if (bist_start_mid[s]) begin
          slice_bist_inject[s] <= bist_inject_mid[s];
        end
        config_changed[s] <= config_next[s];
      end
    end

    always_ff @(posedge slice_clk[s]) begin
      if (key_valid_mid[s]) begin
        slice_key_word[s] <= key_word_mid;
      end
      if (upd_valid_mid) begin
        slice_upd_ptr[s] <= upd_ptr_mid;
        slice_upd_data[s] <= upd_data_mid;
      end
    end

    always_ff @(posedge slice_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        key_credit_mid[s] <= 1'b0;
        res_valid_mid[s] <= 1'b0;
        busy_mid[s] <= 1'b0;
        perr_mid[s] <= 1'b0;
        bist_done_mid[s] <= 1'b0;
        bist_fail_mid[s] <= '0;
        key_credit[s] <= 1'b0;
        res_valid[s] <= 1'b0;
        busy[s] <= 1'b0;
        perr[s] <= 1'b0;
        bist_done[s] <= 1'b0;
        bist_fail[s] <= '0;
      end else begin
        key_credit_mid[s] <= slice_key_credit[s];
        res_valid_mid[s] <= slice_res_valid[s];
        busy_mid[s] <= slice_busy[s];
        perr_mid[s] <= slice_perr[s];
        bist_done_mid[s] <= slice_bist_done[s];
        bist_fail_mid[s] <= slice_bist_fail[s];
        key_credit[s] <= key_credit_mid[s];
        res_valid[s] <= res_valid_mid[s];
        busy[s] <= busy_mid[s];
        perr[s] <= perr_mid[s];
        bist_done[s] <= bist_done_mid[s];
        bist_fail[s] <= bist_fail_mid[s];
      end
    end

    always_ff @(posedge slice_clk[s]) begin
      if (slice_res_valid[s]) begin
        res_word_mid[s] <= slice_res_word[s];
      end
      if (res_valid_mid[s]) begin
        res_word[s] <= res_word_mid[s];
      end
      if (slice_perr[s]) begin
        perr_ptr_mid[s] <= slice_perr_ptr[s];
      end
      if (perr_mid[s]) begin
        perr_ptr[s] <= perr_ptr_mid[s];
      end
    end
  end

  // events that reach each slice within two cycles
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      config_ahead[s] = upd_root != upd_root_mid || upd_table_valid[s] != upd_table_valid_mid[s];
      config_next[s] = upd_root_mid != slice_upd_root[s] || upd_table_valid_mid[s] != slice_upd_table_valid[s];
      slice_event_ahead[s] = key_valid[s] | upd_valid | res_credit[s] | bist_start[s] | config_ahead[s]
                           | key_valid_mid[s] | upd_valid_mid | res_credit_mid[s] | bist_start_mid[s] | config_next[s];
      slice_event_now[s] = slice_key_valid[s] | slice_upd_valid[s] | slice_res_credit[s] | slice_bist_start[s]
                         | config_changed[s];
    end
  end

  // miss stream and its credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_valid_mid <= 1'b0;
      collect_miss_valid <= 1'b0;
      miss_credit_mid <= 1'b0;
      dispatch_miss_credit <= 1'b0;
    end else begin
      miss_valid_mid <= miss_valid;
      collect_miss_valid <= miss_valid_mid;
      miss_credit_mid <= miss_credit;
      dispatch_miss_credit <= miss_credit_mid;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_valid) begin
      miss_word_mid <= miss_word;
    end
    if (miss_valid_mid) begin
      collect_miss_word <= miss_word_mid;
    end
  end

  assign collect_event_ahead = (slice_res_valid != 4'd0) | (res_valid_mid != 4'd0) | miss_valid | miss_valid_mid;

endmodule
