module ring_node #(
  parameter int STATUS_WIDTH = 121,
  // tells the products apart
  parameter logic [31:0] ID_VALUE = 32'h4B4C504D
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    crossing_rst_n,
  // the ring side's core reset, which sets the core-reset bit
  input  logic                    core_reset_n,
  // the core reset pin synchronized to the ring clock, high while the core runs
  input  logic                    core_up,

  input  logic                    ring_in_valid,
  input  logic                    ring_in_sof,
  input  logic [15:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic                    ring_out_sof,
  output logic [15:0]             ring_out_data,

  output logic                    write_valid,
  output logic [3:0]              write_register,
  output logic [31:0]             write_data,
  input  logic                    full,

  input  logic                    snapshot_valid,
  input  logic [STATUS_WIDTH-1:0] snapshot
);

  localparam logic [3:0] STATION = 4'd1;

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_RETRY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_RING_STATUS = 8'h01;
  localparam logic [7:0] REG_RING_CTRL = 8'h02;
  localparam logic [7:0] REG_COMMIT_STATUS = 8'h10;
  localparam logic [7:0] REG_SLICE_STATUS = 8'h11;
  localparam logic [7:0] REG_BIST_RESULT = 8'h12;
  localparam logic [7:0] REG_PERR_LOG = 8'h13;
  localparam logic [7:0] REG_LOOKUPS = 8'h14;
  localparam logic [7:0] REG_TADDR = 8'h20;
  localparam logic [7:0] REG_TDATA = 8'h21;
  localparam logic [7:0] REG_COMMIT = 8'h24;
  localparam logic [7:0] REG_LAST_POSTED = 8'h28;

  logic                    beat_valid;
  logic                    beat_sof;
  logic [15:0]             beat_data;

  logic                    core_reset_bit;
  logic                    ring_reset_bit;
  logic                    retry_lock;
  logic                    loaded;
  logic [7:0]              commit_count;
  logic [STATUS_WIDTH-1:0] status;

  logic                    header;
  logic                    request;
  logic                    is_read;
  logic [7:0]              register_number;
  logic                    posted_register;
  logic                    burst_register;
  logic                    read_mapped;
  logic [31:0]             read_value;
  logic [1:0]              answer;
  logic                    post;

  logic [1:0]              frame_beat;
  logic                    frame_read;
  logic                    frame_post;
  logic                    frame_control;
  logic [7:0]              frame_register;
  logic [31:0]             frame_value;
  logic [15:0]             frame_high;
  logic                    data_high;
  logic                    data_low;

  logic [31:0]             commit_status;
  logic [31:0]             slice_status;
  logic [31:0]             bist_result;
  logic [31:0]             perr_log;
  logic [31:0]             lookups;

  // input stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sof <= 1'b0;
      beat_data <= '0;
    end else begin
      beat_valid <= ring_in_valid;
      beat_sof <= ring_in_sof;
      beat_data <= ring_in_data;
    end
  end

  // snapshot registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (snapshot_valid) begin
      status <= snapshot;
    end
  end

  assign commit_status = {9'd0, status[22:17], status[16] & loaded, status[15:0]};
  assign slice_status = {2'd0, status[42:41], 10'd0, status[40:39], status[38:23]};
  assign bist_result = {16'd0, status[58:43]};
  assign perr_log = {status[88:73], 2'd0, status[72:59]};
  assign lookups = status[120:89];

  // header decode
  assign header = beat_valid & beat_sof;
  assign request = header && beat_data[13:12] == 2'd0 && beat_data[11:8] == STATION && !beat_data[15];
  assign is_read = !beat_data[14];
  assign register_number = beat_data[7:0];
  assign posted_register = register_number >= REG_TADDR && register_number <= REG_LAST_POSTED;
  assign burst_register = register_number == REG_TDATA || register_number == REG_COMMIT;

  always_comb begin
    read_mapped = 1'b1;
    case (register_number)
      REG_ID: read_value = ID_VALUE;
      REG_RING_STATUS: read_value = {16'd0, commit_count, 4'd0, ring_reset_bit, loaded, retry_lock, core_reset_bit};
      REG_COMMIT_STATUS: read_value = commit_status;
      REG_SLICE_STATUS: read_value = slice_status;
      REG_BIST_RESULT: read_value = bist_result;
      REG_PERR_LOG: read_value = perr_log;
      REG_LOOKUPS: read_value = lookups;
      default: begin
        read_value = '0;
        read_mapped = register_number == REG_RING_CTRL || posted_register;
      end
    endcase
  end

  always_comb begin
    post = 1'b0;
    if (is_read) begin
      answer = read_mapped ? STATUS_DONE : STATUS_ERROR;
    end else if (register_number == REG_RING_CTRL) begin
      answer = STATUS_DONE;
    end else if (core_reset_bit || ring_reset_bit || !core_up || !posted_register) begin
      answer = STATUS_ERROR;
    end else if (burst_register && retry_lock) begin
      answer = STATUS_RETRY;
    end else if (register_number == REG_COMMIT && !loaded) begin
      answer = STATUS_RETRY;
    end else if (full) begin
      answer = STATUS_RETRY;
    end else begin
      answer = STATUS_DONE;
      post = 1'b1;
    end
  end

  // frame tracking
  assign data_high = beat_valid && !beat_sof && frame_beat == 2'd1;
  assign data_low = beat_valid && !beat_sof && frame_beat == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_beat <= '0;
      frame_read <= 1'b0;
      frame_post <= 1'b0;
      frame_control <= 1'b0;
    end else if (header) begin
      frame_beat <= request ? 2'd1 : 2'd0;
      frame_read <= request & is_read;
      frame_post <= request & !is_read & post;
      frame_control <= request && !is_read && register_number == REG_RING_CTRL;
    end else if (data_high) begin
      frame_beat <= 2'd2;
    end else if (data_low) begin
      frame_beat <= 2'd0;
      frame_read <= 1'b0;
      frame_post <= 1'b0;
      frame_control <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      frame_register <= register_number;
      frame_value <= read_value;
    end
    if (data_high) begin
      frame_high <= beat_data;
    end
  end

  // posted writes
  assign write_valid = data_low & frame_post;
  assign write_register = frame_register[3:0];
  assign write_data = {frame_high, beat_data};

  // ring-side state
  // the core-reset bit is set asynchronously by the core reset alone, also
  // during a ring reset and with the clock stopped, so that it survives both
  // resets in either order. it is a single bit that only a core reset sets, and
  // whatever the station decides at the edge where it is set is undone by that
  // reset, which empties the crossing FIFO.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_reset_bit <= 1'b1;
    end else if (data_low && frame_control && beat_data[0]) begin
      core_reset_bit <= 1'b0;
    end
  end

  // writes answered done may still have been in the crossing FIFO at a ring
  // reset, so the ring-reset bit fails every later write until software has
  // seen it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_reset_bit <= 1'b1;
    end else if (data_low && frame_control && beat_data[1]) begin
      ring_reset_bit <= 1'b0;
    end
  end

  // a retried TADDR also sets the lock, so that table writes already on the
  // ring behind it cannot land at the old pointer. a ring reset sets it
  // because the burst in the crossing FIFO is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_lock <= 1'b1;
    end else if (request && !is_read && (burst_register || register_number == REG_TADDR)
                 && answer == STATUS_RETRY) begin
      retry_lock <= 1'b1;
    end else if (write_valid && frame_register == REG_TADDR) begin
      retry_lock <= 1'b0;
    end
  end

  // the commit count is unloaded by a ring reset at once, and by a core reset
  // through its synchronized level, in step with the ring clock
  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      loaded <= 1'b0;
      commit_count <= '0;
    end else if (!core_up) begin
      loaded <= 1'b0;
      commit_count <= '0;
    end else if (!loaded && snapshot_valid) begin
      loaded <= 1'b1;
      commit_count <= snapshot[7:0];
    end else if (write_valid && frame_register == REG_COMMIT) begin
      commit_count <= commit_count + 8'd1;
    end
  end

  // output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sof <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= beat_valid;
      ring_out_sof <= beat_sof;
      if (request) begin
        ring_out_data <= {beat_data[15:14], answer, beat_data[11:0]};
      end else if (data_high && frame_read) begin
        ring_out_data <= frame_value[31:16];
      end else if (data_low && frame_read) begin
        ring_out_data <= frame_value[15:0];
      end else begin
        ring_out_data <= beat_data;
      end
    end
  end

endmodule
