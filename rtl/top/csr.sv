module csr #(
  // occupancy threshold after reset
  parameter logic [4:0] THRESHOLD_RESET = 5'd12
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             write_valid,
  input  logic [3:0]       write_register,
  input  logic [31:0]      write_data,

  input  logic [3:0]       slice_idle,
  input  logic [3:0]       busy,
  input  logic [3:0]       perr,
  input  logic [3:0][10:0] perr_ptr,
  input  logic [3:0]       bist_done,
  input  logic [3:0][3:0]  bist_fail,
  input  logic             lookup_done,

  input  logic             table_write,
  input  logic             commit_publish,
  input  logic             next_version,
  input  logic             commit_flip,
  input  logic             full_reload,
  input  logic             version,
  input  logic [22:0]      commit_status,

  output logic [3:0]       in_service,
  output logic [3:0][1:0]  version_mask,
  output logic [4:0]       threshold,
  output logic [3:0]       bist_start,
  output logic [3:0][3:0]  bist_inject,
  output logic [120:0]     status
);

  localparam logic [3:0] REG_SLICE_CTRL = 4'h5;
  localparam logic [3:0] REG_BIST_CTRL = 4'h6;
  localparam logic [3:0] REG_CONFIG = 4'h7;
  localparam logic [3:0] REG_PERR_CLEAR = 4'h8;

  logic [3:0]  slice_ctrl;
  logic [3:0]  stale;
  logic [3:0]  empty;
  logic [3:0]  bist_running;
  logic [3:0]  bist_done_seen;
  logic [3:0]  bist_end;
  logic        bist_complete;
  logic        bist_rejected;
  logic [1:0]  bist_slice;
  logic        start_request;
  logic [1:0]  start_slice;
  logic        start_accept;
  logic [3:0]  missed;
  logic        written_since_commit;

  logic        perr_valid;
  logic [1:0]  perr_slice;
  logic [10:0] perr_word;
  logic [15:0] perr_count;
  logic        perr_clear;
  logic        perr_first;
  logic [1:0]  perr_first_slice;
  logic [2:0]  perr_new;
  logic [16:0] perr_sum;
  logic [31:0] lookups;
  logic        lower_full;

  // slice service
  assign in_service = slice_ctrl & ~stale;
  assign empty = slice_idle & ~busy;

  // bist control
  assign start_request = write_valid && write_register == REG_BIST_CTRL && write_data[4];
  assign start_slice = write_data[1:0];
  // the slice reads busy only after bist_start has gone round the spine, so a
  // second start is rejected on bist_running rather than on the empty bit
  assign start_accept = start_request && !in_service[start_slice] && empty[start_slice]
                        && !bist_running[start_slice];
  assign bist_end = bist_done & ~bist_done_seen & bist_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_ctrl <= 4'hF;
      threshold <= THRESHOLD_RESET;
      bist_start <= '0;
      bist_inject <= '0;
      bist_running <= '0;
      bist_done_seen <= '0;
      bist_complete <= 1'b0;
      bist_rejected <= 1'b0;
      bist_slice <= '0;
    end else begin
      if (write_valid && write_register == REG_SLICE_CTRL) begin
        slice_ctrl <= write_data[3:0];
      end
      if (write_valid && write_register == REG_CONFIG) begin
        threshold <= write_data[4:0];
      end

      bist_done_seen <= bist_done;
      bist_running <= bist_running & ~bist_end;
      bist_start <= '0;
      if (bist_end[bist_slice]) begin
        bist_complete <= 1'b1;
      end
      if (start_request && !start_accept) begin
        bist_rejected <= 1'b1;
      end
      if (start_accept) begin
        bist_start[start_slice] <= 1'b1;
        bist_inject[start_slice] <= write_data[11:8];
        bist_running[start_slice] <= 1'b1;
        bist_complete <= 1'b0;
        bist_rejected <= 1'b0;
        bist_slice <= start_slice;
      end
    end
  end

  // stale slices
  // version_mask holds the versions whose table a slice holds in full. a BIST
  // start clears both. a full-reload commit sets its version in a slice when no
  // write was missed since the previous commit and the BIST has ended. the bit
  // is set with the table-valid bits, ahead of the flip, so the slice sees them
  // before any key of that version.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      stale[s] = !version_mask[s][version];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      version_mask <= '1;
      missed <= '0;
      written_since_commit <= 1'b0;
    end else begin
      if (commit_flip) begin
        written_since_commit <= 1'b0;
      end else if (table_write) begin
        written_since_commit <= 1'b1;
      end

      for (int s = 0; s < 4; s++) begin
        if (commit_publish && full_reload && !missed[s] && !bist_running[s]) begin
          version_mask[s][next_version] <= 1'b1;
        end
        if (commit_flip) begin
          missed[s] <= 1'b0;
        end else if (start_accept && start_slice == 2'(s)) begin
          version_mask[s] <= 2'b00;
          if (written_since_commit || table_write) begin
            missed[s] <= 1'b1;
          end
        end else if (table_write && bist_running[s]) begin
          missed[s] <= 1'b1;
        end
      end
    end
  end

  // parity log, the lowest slice wins a tie
  assign perr_clear = write_valid && write_register == REG_PERR_CLEAR;
  assign perr_first = perr != 4'd0;
  assign perr_new = {2'd0, perr[0]} + {2'd0, perr[1]} + {2'd0, perr[2]} + {2'd0, perr[3]};

  always_comb begin
    perr_first_slice = 2'd3;
    for (int s = 3; s >= 0; s--) begin
      if (perr[s]) begin
        perr_first_slice = 2'(s);
      end
    end
  end

  assign perr_sum = (perr_clear ? 17'd0 : {1'b0, perr_count}) + {14'd0, perr_new};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perr_valid <= 1'b0;
      perr_slice <= '0;
      perr_word <= '0;
      perr_count <= '0;
    end else begin
      if (perr_first && (perr_clear || !perr_valid)) begin
        perr_valid <= 1'b1;
        perr_slice <= perr_first_slice;
        perr_word <= perr_ptr[perr_first_slice];
      end else if (perr_clear) begin
        perr_valid <= 1'b0;
        perr_slice <= '0;
        perr_word <= '0;
      end
      perr_count <= perr_sum[16] ? 16'hFFFF : perr_sum[15:0];
    end
  end

  // lookups counter
  // the upper half counts on a registered carry flag, so no 32-bit carry chain
  // has to settle in one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookups <= '0;
      lower_full <= 1'b0;
    end else if (lookup_done) begin
      lookups[15:0] <= lookups[15:0] + 16'd1;
      if (lower_full) begin
        lookups[31:16] <= lookups[31:16] + 16'd1;
      end
      lower_full <= lookups[15:0] == 16'hFFFE;
    end
  end

  // snapshot words, unpacked again on the ring side
  always_comb begin
    status[22:0] = commit_status;
    for (int s = 0; s < 4; s++) begin
      status[23 + 4 * s +: 4] = {empty[s], bist_running[s], stale[s], in_service[s]};
    end
    status[39] = bist_complete;
    status[40] = bist_rejected;
    status[42:41] = bist_slice;
    status[58:43] = bist_fail;
    status[72:59] = {perr_valid, perr_slice, perr_word};
    status[88:73] = perr_count;
    status[120:89] = lookups;
  end

endmodule
