`timescale 1ns/1ps

module lpm_ring_agent (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_sof,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_sof,
  input  logic [15:0] ring_out_data
);
  import lpm_tb_pkg::*;

  // beats that enter while ring_rst_n is low, in the three cycles before it
  // falls, or this many cycles after it rises may be dropped, because the
  // release passes a synchronizer of unstated depth
  localparam int RELEASE_CYCLES = 4;

  int errors = 0;
  int unsigned cycle = 0;
  int unsigned frames_sent = 0;
  int unsigned frames_lost = 0;
  bit reset_seen = 0;
  int unsigned release_cycle = 0;
  bit ring_rst_seen_low = 0;
  int unsigned low_cycles = 0;
  event sampled;

  // queued beats: {frame, beat, sof, data}
  logic [26:0] beat_queue[$];

  // beats in the last four cycles
  logic        hist_valid [4];
  logic        hist_sof   [4];
  logic [15:0] hist_data  [4];
  logic [7:0]  hist_frame [4];
  logic [1:0]  hist_beat  [4];
  logic        hist_own   [4];
  logic        hist_loose [4];

  // frames
  logic [7:0]  next_frame = 8'd0;
  logic        frame_request [256];
  logic        frame_read    [256];
  logic        frame_final   [256];
  logic        frame_header  [256];
  int          frame_status  [256];
  logic [31:0] frame_data    [256];
  logic        frame_commit  [256];

  // time at which the last beat of the latest commit request was driven
  realtime     commit_sent = 0;

  // table write pointer as the core holds it
  logic [10:0] next_ptr = 11'd0;
  bit next_ptr_valid = 0;

  logic [7:0]  drive_frame = 8'd0;
  logic [1:0]  drive_beat = 2'd0;
  logic        drive_own = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t ring: %s", $time, message);
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = 16'd0;
    for (int i = 0; i < 4; i++) begin
      hist_valid[i] = 1'b0;
      hist_sof[i] = 1'b0;
      hist_data[i] = 16'd0;
      hist_frame[i] = 8'd0;
      hist_beat[i] = 2'd0;
      hist_own[i] = 1'b0;
      hist_loose[i] = 1'b1;
    end
    for (int i = 0; i < 256; i++) begin
      frame_request[i] = 1'b0;
      frame_read[i] = 1'b0;
      frame_final[i] = 1'b1;
      frame_header[i] = 1'b0;
      frame_status[i] = 0;
      frame_data[i] = 32'd0;
      frame_commit[i] = 1'b0;
    end
  end

  // driver
  always @(negedge ring_clk) begin
    logic [26:0] beat;
    if (beat_queue.size() > 0) begin
      beat = beat_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_sof = beat[16];
      ring_in_data = beat[15:0];
      drive_frame = beat[26:19];
      drive_beat = beat[18:17];
      drive_own = 1'b1;
      if (drive_beat == 2'd2 && frame_commit[drive_frame])
        commit_sent = $realtime;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_sof = 1'b0;
      ring_in_data = 16'd0;
      drive_own = 1'b0;
    end
  end

  // monitor, sampling 1 ns after the falling edge, when the input beat of the
  // cycle is driven and the output beat has been stable since the rising edge
  initial begin
    forever begin
      @(negedge ring_clk);
      #1;
      monitor_cycle();
      cycle++;
      -> sampled;
    end
  end

  task automatic monitor_cycle();
    int now;
    int old;
    now = cycle % 4;
    old = (cycle + 2) % 4;

    // reset windows
    if (!ring_rst_n) begin
      ring_rst_seen_low = 1;
      low_cycles++;
      if (low_cycles >= 3)
        reset_seen = 1;
      for (int i = 0; i < 4; i++)
        hist_loose[i] = 1'b1;
    end else begin
      low_cycles = 0;
      if (ring_rst_seen_low) begin
        ring_rst_seen_low = 0;
        release_cycle = cycle;
      end
    end

    hist_valid[now] = ring_in_valid;
    hist_sof[now] = ring_in_sof;
    hist_data[now] = ring_in_data;
    hist_frame[now] = drive_frame;
    hist_beat[now] = drive_beat;
    hist_own[now] = drive_own && ring_in_valid;
    hist_loose[now] = !ring_rst_n || !reset_seen || (cycle < release_cycle + RELEASE_CYCLES);

    if (!reset_seen)
      return;

    if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid is not 0 during ring reset");
      drop_beat(old);
      return;
    end

    if ($isunknown(ring_out_valid) || $isunknown(ring_out_sof)) begin
      fail("ring_out_valid or ring_out_sof unknown");
      drop_beat(old);
      return;
    end
    if (ring_out_valid && $isunknown(ring_out_data))
      fail("ring_out_data unknown in a valid beat");

    if (!hist_valid[old]) begin
      if (ring_out_valid && !hist_loose[old])
        fail($sformatf("beat 0x%04h at ring_out with no beat at ring_in two cycles before", ring_out_data));
      return;
    end

    if (!ring_out_valid) begin
      if (!hist_loose[old])
        fail($sformatf("beat 0x%04h entered at ring_in and did not leave two cycles later", hist_data[old]));
      drop_beat(old);
      return;
    end

    if (ring_out_sof !== hist_sof[old]) begin
      if (!hist_loose[old])
        fail("ring_out_sof differs from the beat that entered");
      drop_beat(old);
      return;
    end

    check_beat(old);
  endtask

  task automatic drop_beat(input int slot);
    logic [7:0] id;
    if (!hist_valid[slot] || !hist_own[slot])
      return;
    id = hist_frame[slot];
    if (!frame_final[id]) begin
      frame_final[id] = 1'b1;
      frame_status[id] = ANSWER_LOST;
      frames_lost++;
    end
  endtask

  task automatic check_beat(input int slot);
    logic [7:0] id;
    logic [15:0] in_beat;
    logic [15:0] out_beat;
    id = hist_frame[slot];
    in_beat = hist_data[slot];
    out_beat = ring_out_data;

    if (!hist_own[slot]) begin
      if (out_beat !== in_beat)
        fail("beat changed that belongs to no frame");
      return;
    end

    if (hist_beat[slot] == 2'd0) begin
      frame_header[id] = 1'b1;
      if (frame_request[id]) begin
        if (out_beat[15:14] !== in_beat[15:14] || out_beat[11:0] !== in_beat[11:0]) begin
          fail($sformatf("answer header 0x%04h does not match request 0x%04h", out_beat, in_beat));
        end
        if (int'(out_beat[13:12]) == ST_REQUEST) begin
          if (!hist_loose[slot])
            fail($sformatf("request 0x%04h to this station left unanswered", in_beat));
          frame_status[id] = ANSWER_LOST;
          frames_lost++;
          frame_final[id] = 1'b1;
          return;
        end
        frame_status[id] = int'(out_beat[13:12]);
        if (!frame_read[id])
          frame_final[id] = 1'b1;
      end else begin
        if (out_beat !== in_beat)
          fail($sformatf("frame 0x%04h not for this station was changed to 0x%04h", in_beat, out_beat));
        frame_status[id] = int'(out_beat[13:12]);
        frame_final[id] = 1'b1;
      end
      return;
    end

    if (frame_final[id] && frame_status[id] == ANSWER_LOST)
      return;

    if (frame_request[id] && frame_read[id] && frame_header[id]) begin
      if (hist_beat[slot] == 2'd1) begin
        frame_data[id][31:16] = out_beat;
      end else begin
        frame_data[id][15:0] = out_beat;
        frame_final[id] = 1'b1;
        if (frame_status[id] == ST_ERROR && frame_data[id] != 32'd0)
          fail($sformatf("read answered error with data 0x%08h", frame_data[id]));
      end
    end else if (out_beat !== in_beat) begin
      fail($sformatf("data beat 0x%04h of a write or foreign frame changed to 0x%04h", in_beat, out_beat));
    end
  endtask

  // frames
  task automatic push_frame(input logic [1:0] op, input int status, input logic [3:0] station,
                            input logic [7:0] register, input logic [31:0] data, output logic [7:0] id);
    logic [15:0] header;
    id = next_frame;
    next_frame++;
    if (!frame_final[id])
      fail("more than 256 frames in flight");
    header = {op, 2'(status), station, register};
    frame_request[id] = station == STATION && !op[1] && status == ST_REQUEST;
    frame_read[id] = op == OP_READ;
    frame_commit[id] = frame_request[id] && op == OP_WRITE && register == REG_COMMIT;
    frame_final[id] = 1'b0;
    frame_header[id] = 1'b0;
    frame_status[id] = ANSWER_LOST;
    frame_data[id] = 32'd0;
    beat_queue.push_back({id, 2'd0, 1'b1, header});
    beat_queue.push_back({id, 2'd1, 1'b0, data[31:16]});
    beat_queue.push_back({id, 2'd2, 1'b0, data[15:0]});
    frames_sent++;
  endtask

  task automatic wait_frame(input logic [7:0] id, output int status, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!frame_final[id]) begin
      @(sampled);
      waited++;
      if (waited > 4 * beat_queue.size() + 64) begin
        fail("frame never completed");
        frame_final[id] = 1'b1;
      end
    end
    status = frame_status[id];
    data = frame_data[id];
  endtask

  task automatic send_frame(input logic [1:0] op, input logic [7:0] register, input logic [31:0] data_in,
                       output int status, output logic [31:0] data_out);
    logic [7:0] id;
    push_frame(op, ST_REQUEST, STATION, register, data_in, id);
    wait_frame(id, status, data_out);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(sampled);
  endtask

  // registers
  task automatic read_raw(input logic [7:0] register, output int status, output logic [31:0] data);
    send_frame(OP_READ, register, 32'd0, status, data);
  endtask

  task automatic write_raw(input logic [7:0] register, input logic [31:0] data, output int status);
    logic [31:0] unused;
    send_frame(OP_WRITE, register, data, status, unused);
  endtask

  // register sequences run in one process and the callers only pass requests
  // to it, which keeps each call small
  localparam int REQUEST_READ   = 1;
  localparam int REQUEST_WRITE  = 2;
  localparam int REQUEST_TADDR  = 3;
  localparam int REQUEST_WORD   = 4;
  localparam int REQUEST_COMMIT = 5;

  int          request_kind = 0;
  bit          request_busy = 0;
  logic [7:0]  request_register = 8'd0;
  logic [31:0] request_data = 32'd0;
  logic [10:0] request_pointer = 11'd0;
  logic [63:0] request_word = 64'd0;
  logic [31:0] reply_data = 32'd0;
  int          reply_retries = 0;

  task automatic request(input int kind);
    request_kind = kind;
    request_busy = 1;
    wait (!request_busy);
  endtask

  task automatic read_reg(input logic [7:0] register, output logic [31:0] data);
    request_register = register;
    request(REQUEST_READ);
    data = reply_data;
  endtask

  task automatic write_reg(input logic [7:0] register, input logic [31:0] data);
    request_register = register;
    request_data = data;
    request(REQUEST_WRITE);
  endtask

  task automatic post_taddr(input logic [10:0] pointer);
    request_pointer = pointer;
    request(REQUEST_TADDR);
  endtask

  task automatic table_word(input logic [10:0] pointer, input logic [63:0] data, output int retries);
    request_pointer = pointer;
    request_word = data;
    request(REQUEST_WORD);
    retries = reply_retries;
  endtask

  task automatic commit_write(input logic [31:0] flags, output int retries);
    request_data = flags;
    request(REQUEST_COMMIT);
    retries = reply_retries;
  endtask

  initial begin
    forever begin
      wait (request_busy);
      case (request_kind)
        REQUEST_READ:   serve_read(request_register, reply_data);
        REQUEST_WRITE:  serve_write(request_register, request_data);
        REQUEST_TADDR:  serve_taddr(request_pointer);
        REQUEST_WORD:   serve_word(request_pointer, request_word, reply_retries);
        REQUEST_COMMIT: serve_commit(request_data, reply_retries);
        default:        fail($sformatf("unknown request %0d", request_kind));
      endcase
      request_busy = 0;
    end
  end

  // lost frames are sent again, since they happen only around a ring reset
  task automatic serve_read(input logic [7:0] register, output logic [31:0] data);
    int status;
    for (int attempt = 0; attempt < 16; attempt++) begin
      read_raw(register, status, data);
      if (status == ST_DONE)
        return;
      if (status != ANSWER_LOST) begin
        fail($sformatf("read of register 0x%02h answered %s", register, status_name(status)));
        return;
      end
    end
    fail($sformatf("read of register 0x%02h lost 16 times", register));
  endtask

  task automatic serve_write(input logic [7:0] register, input logic [31:0] data);
    int status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      write_raw(register, data, status);
      if (status == ST_DONE)
        return;
      if (status == ST_ERROR) begin
        fail($sformatf("write of 0x%08h to register 0x%02h answered error", data, register));
        return;
      end
      idle(2);
    end
    fail($sformatf("write to register 0x%02h not taken after 200 attempts", register));
  endtask

  // any retry of TDATA or COMMIT locks both until TADDR is posted again, so a
  // burst restarts from the word that was refused
  task automatic serve_taddr(input logic [10:0] pointer);
    serve_write(REG_TADDR, {21'd0, pointer});
    next_ptr = pointer;
    next_ptr_valid = 1;
  endtask

  task automatic serve_word(input logic [10:0] pointer, input logic [63:0] data, output int retries);
    int status;
    retries = 0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      if (!next_ptr_valid || next_ptr != pointer)
        serve_taddr(pointer);
      write_raw(REG_TDATA, data[63:32], status);
      if (status == ST_DONE)
        write_raw(REG_TDATA, data[31:0], status);
      if (status == ST_DONE) begin
        next_ptr = pointer + 11'd1;
        return;
      end
      if (status == ST_ERROR) begin
        fail($sformatf("table write to 0x%03h answered error", pointer));
        next_ptr_valid = 0;
        return;
      end
      retries++;
      next_ptr_valid = 0;
    end
    fail($sformatf("table write to 0x%03h not taken after 200 attempts", pointer));
  endtask

  task automatic serve_commit(input logic [31:0] flags, output int retries);
    int status;
    logic [31:0] ring_status;
    retries = 0;
    for (int attempt = 0; attempt < 400; attempt++) begin
      write_raw(REG_COMMIT, flags, status);
      if (status == ST_DONE)
        return;
      if (status == ST_ERROR) begin
        fail("commit answered error");
        return;
      end
      retries++;
      if (status == ST_RETRY) begin
        serve_read(REG_RING_STATUS, ring_status);
        if (ring_status[0] || ring_status[3])
          fail($sformatf("commit answered retry while RING_STATUS 0x%08h shows a reset bit", ring_status));
        if (ring_status[1])
          serve_taddr(next_ptr_valid ? next_ptr : 11'd0);
      end
    end
    fail("commit not taken after 400 attempts");
  endtask

  task automatic forget_pointer();
    next_ptr_valid = 0;
  endtask

endmodule
