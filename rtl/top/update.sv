module update (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic            head_valid,
  input  logic [3:0]      head_register,
  input  logic [31:0]     head_data,
  output logic            pop,

  input  logic [1:0]      version_busy,
  input  logic [3:0][1:0] version_mask,

  output logic            upd_valid,
  output logic [10:0]     upd_ptr,
  output logic [63:0]     upd_data,
  output logic [19:0]     upd_root,
  output logic [3:0][3:0] upd_table_valid,
  output logic            version,
  output logic [3:0]      table_valid,

  output logic            csr_write,
  output logic [3:0]      csr_register,
  output logic [31:0]     csr_data,
  output logic            table_write,
  output logic            commit_publish,
  output logic            next_version,
  output logic            commit_flip,
  output logic            full_reload,
  output logic [22:0]     commit_status
);

  localparam logic [3:0] REG_TADDR = 4'h0;
  localparam logic [3:0] REG_TDATA = 4'h1;
  localparam logic [3:0] REG_ROOT_BASE0 = 4'h2;
  localparam logic [3:0] REG_ROOT_BASE1 = 4'h3;
  localparam logic [3:0] REG_COMMIT = 4'h4;
  localparam logic [3:0] REG_BIST_CTRL = 4'h6;

  // covers two spine stages, the slice's 4-cycle write bound and its
  // 2-cycle table-valid register, with margin
  localparam logic [3:0] SETTLE_CYCLES = 4'd10;

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_WAIT,
    COMMIT_SETTLE
  } commit_state_t;

  commit_state_t commit_state;
  logic [10:0]   pointer;
  logic          high_held;
  logic [31:0]   high_word;
  logic [2:0]    commit_flags;
  logic [3:0]    settle_count;
  logic [7:0]    commit_count;
  logic [7:0]    drained_number;
  logic          drained_valid;
  logic          drain_pending;
  logic [7:0]    drain_number;
  logic          bist_hold;
  logic          broadcast;
  logic          root_change;
  logic          settle_start;

  logic          active;
  logic          update_clk;

  assign next_version = !version;

  // unit clock gate
  // The unit changes state only with a write at the head of the crossing, a
  // commit or settle count in progress, a drain to report, or an output pulse
  // to clear, and during reset.
  assign active = !rst_n || head_valid || commit_state != COMMIT_IDLE || settle_count != 4'd0 || drain_pending
                  || upd_valid || table_write || csr_write || commit_flip;

  lpm_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  // posted writes are taken in order, and a commit holds back everything behind it
  assign bist_hold = head_register == REG_BIST_CTRL && head_data[4] && settle_count != 4'd0;
  assign pop = head_valid && commit_state == COMMIT_IDLE && !bist_hold;
  assign broadcast = pop && head_register == REG_TDATA && high_held;
  assign root_change = pop && (head_register == REG_ROOT_BASE0 || head_register == REG_ROOT_BASE1);
  assign commit_publish = commit_state == COMMIT_WAIT && settle_count == 4'd0 && !version_busy[next_version]
                          && !drain_pending;
  assign settle_start = broadcast || root_change || commit_publish;

  // table writes and root bases
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      high_held <= 1'b0;
      upd_valid <= 1'b0;
      upd_root <= '0;
      table_write <= 1'b0;
      csr_write <= 1'b0;
    end else begin
      upd_valid <= broadcast;
      table_write <= broadcast;
      csr_write <= pop && head_register > REG_COMMIT;
      if (pop && head_register == REG_TADDR) begin
        pointer <= head_data[10:0];
        high_held <= 1'b0;
      end
      if (pop && head_register == REG_TDATA) begin
        high_held <= !high_held;
      end
      if (broadcast) begin
        pointer <= pointer + 11'd1;
      end
      if (pop && head_register == REG_ROOT_BASE0) begin
        upd_root[4:0] <= head_data[4:0];
        upd_root[14:10] <= head_data[12:8];
      end
      if (pop && head_register == REG_ROOT_BASE1) begin
        upd_root[9:5] <= head_data[4:0];
        upd_root[19:15] <= head_data[12:8];
      end
    end
  end

  always_ff @(posedge update_clk) begin
    if (pop && head_register == REG_TDATA && !high_held) begin
      high_word <= head_data;
    end
    if (broadcast) begin
      upd_ptr <= pointer;
      upd_data <= {high_word, head_data};
    end
    if (pop) begin
      csr_register <= head_register;
      csr_data <= head_data;
    end
  end

  // commits
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_state <= COMMIT_IDLE;
      commit_flags <= '0;
      commit_count <= '0;
      settle_count <= '0;
      version <= 1'b0;
      table_valid <= '0;
      commit_flip <= 1'b0;
      drained_number <= '0;
      drained_valid <= 1'b0;
      drain_pending <= 1'b0;
      drain_number <= '0;
    end else begin
      commit_flip <= 1'b0;

      if (settle_start) begin
        settle_count <= SETTLE_CYCLES;
      end else if (settle_count != 4'd0) begin
        settle_count <= settle_count - 4'd1;
      end

      case (commit_state)
        COMMIT_IDLE: begin
          if (pop && head_register == REG_COMMIT) begin
            commit_flags <= head_data[2:0];
            commit_count <= commit_count + 8'd1;
            commit_state <= COMMIT_WAIT;
          end
        end
        // the new version's table-valid bits reach every slice before any key of it
        COMMIT_WAIT: begin
          if (commit_publish) begin
            table_valid[{1'b0, next_version}] <= commit_flags[0];
            table_valid[{1'b1, next_version}] <= commit_flags[1];
            commit_state <= COMMIT_SETTLE;
          end
        end
        default: begin
          if (settle_count == 4'd0) begin
            version <= next_version;
            commit_flip <= 1'b1;
            drain_pending <= 1'b1;
            drain_number <= commit_count;
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase

      if (drain_pending && !version_busy[next_version]) begin
        drained_number <= drain_number;
        drained_valid <= 1'b1;
        drain_pending <= 1'b0;
      end
    end
  end

  assign full_reload = commit_flags[2];

  // unit gate checks
  update_event_gated : assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    (head_valid || commit_state != COMMIT_IDLE || drain_pending) |-> active);
  update_output_gated : assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    (upd_valid || table_write || csr_write || commit_flip) |-> active);
  update_idle_closed : assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    (rst_n === 1'b1 && !head_valid && commit_state == COMMIT_IDLE && settle_count == 4'd0 && !drain_pending
     && !upd_valid && !table_write && !csr_write && !commit_flip) |-> !active);

  // table-valid bits of each slice, by version
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      upd_table_valid[s] = table_valid & {version_mask[s], version_mask[s]};
    end
  end

  assign commit_status = {commit_state != COMMIT_IDLE, table_valid, version, drained_valid, drained_number, commit_count};

endmodule
