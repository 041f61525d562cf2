`timescale 1ns/1ps

// Reset tree model and crossing scoreboard for the reset_skew run of the
// top-level bench. The run adds this file to the simulator's sources, and it
// binds itself into the bench.
//
// A reset tree delivers one reset net to its registers at different times. At
// each fall of a crossing side's reset net, this model holds each part of that
// side at its value for a delay of its own and then clears it: the pointers and
// the handshake register of the side's body, the output of its pointer
// synchronizer, and the output of its handshake synchronizer. The bench sets
// the delays in skew_core and skew_ring before each reset. A held part keeps
// its value where a real register would load its input, which is the same
// while the crossing is idle, as the bench keeps it at each reset. Forcing the
// reset nets of the parts instead is not possible: the simulator joins a
// port's net with the net that drives it.
//
// The scoreboard keeps the words that the ring side wrote into the FIFO, and
// every word that the update unit takes must be the next of them. At a reset
// the words still queued may be lost, or taken in order, and nothing else.
`define LPM_SKEW_PART(NAME, PATH, WIDTH, NET, DELAY) \
  logic [WIDTH-1:0] NAME; \
  always @(PATH) \
    if (NET === 1'b1) \
      NAME = PATH; \
  always @(negedge NET) \
    if (DELAY > 0.0) begin \
      force PATH = NAME; \
      #(DELAY); \
      force PATH = '0; \
      release PATH; \
    end

module lpm_reset_skew;

  typedef logic [35:0] word_t;

  `LPM_SKEW_PART(core_read_ptr, kelpfish_lpm_tb.dut.u_ring_cdc.read_ptr, 4,
                 kelpfish_lpm_tb.dut.crossing_core_rst_n, kelpfish_lpm_tb.skew_core[0])
  `LPM_SKEW_PART(core_read_gray, kelpfish_lpm_tb.dut.u_ring_cdc.read_gray, 4,
                 kelpfish_lpm_tb.dut.crossing_core_rst_n, kelpfish_lpm_tb.skew_core[0])
  `LPM_SKEW_PART(core_request, kelpfish_lpm_tb.dut.u_ring_cdc.request, 1,
                 kelpfish_lpm_tb.dut.crossing_core_rst_n, kelpfish_lpm_tb.skew_core[0])
  `LPM_SKEW_PART(core_write_sync, kelpfish_lpm_tb.dut.u_ring_cdc.u_write_sync.q, 4,
                 kelpfish_lpm_tb.dut.crossing_core_rst_n, kelpfish_lpm_tb.skew_core[1])
  `LPM_SKEW_PART(core_acknowledge_sync, kelpfish_lpm_tb.dut.u_ring_cdc.u_acknowledge_sync.q, 1,
                 kelpfish_lpm_tb.dut.crossing_core_rst_n, kelpfish_lpm_tb.skew_core[2])
  `LPM_SKEW_PART(ring_write_ptr, kelpfish_lpm_tb.dut.u_ring_cdc.write_ptr, 4,
                 kelpfish_lpm_tb.dut.crossing_ring_rst_n, kelpfish_lpm_tb.skew_ring[0])
  `LPM_SKEW_PART(ring_write_gray, kelpfish_lpm_tb.dut.u_ring_cdc.write_gray, 4,
                 kelpfish_lpm_tb.dut.crossing_ring_rst_n, kelpfish_lpm_tb.skew_ring[0])
  `LPM_SKEW_PART(ring_acknowledge, kelpfish_lpm_tb.dut.u_ring_cdc.acknowledge, 1,
                 kelpfish_lpm_tb.dut.crossing_ring_rst_n, kelpfish_lpm_tb.skew_ring[0])
  `LPM_SKEW_PART(ring_read_sync, kelpfish_lpm_tb.dut.u_ring_cdc.u_read_sync.q, 4,
                 kelpfish_lpm_tb.dut.crossing_ring_rst_n, kelpfish_lpm_tb.skew_ring[1])
  `LPM_SKEW_PART(ring_request_sync, kelpfish_lpm_tb.dut.u_ring_cdc.u_request_sync.q, 1,
                 kelpfish_lpm_tb.dut.crossing_ring_rst_n, kelpfish_lpm_tb.skew_ring[2])

  initial kelpfish_lpm_tb.skew_model = 1'b1;

  // scoreboard
  word_t queued[$];
  word_t at_reset[$];
  int    written = 0;
  int    taken = 0;
  int    taken_after_reset = 0;
  int    faults = 0;

  always @(posedge kelpfish_lpm_tb.dut.ring_clock) begin
    if (kelpfish_lpm_tb.dut.fifo_write === 1'b1 && kelpfish_lpm_tb.dut.fifo_full === 1'b0) begin
      queued.push_back({kelpfish_lpm_tb.dut.fifo_write_register, kelpfish_lpm_tb.dut.fifo_write_data});
      written++;
    end
  end

  always @(negedge kelpfish_lpm_tb.rst_n or negedge kelpfish_lpm_tb.ring_rst_n) begin
    at_reset = queued;
    queued.delete();
  end

  always @(posedge kelpfish_lpm_tb.dut.clk) begin
    word_t word;
    if (kelpfish_lpm_tb.dut.head_pop !== 1'b0) begin
      word = {kelpfish_lpm_tb.dut.head_register, kelpfish_lpm_tb.dut.head_data};
      if (queued.size() > 0 && queued[0] === word) begin
        void'(queued.pop_front());
        taken++;
      end else begin
        while (at_reset.size() > 0 && at_reset[0] !== word)
          void'(at_reset.pop_front());
        if (at_reset.size() > 0) begin
          void'(at_reset.pop_front());
          taken_after_reset++;
        end else begin
          faults++;
          $error("reset skew: the update unit took register %0d data 0x%08h at %0t, which is not the next word written (%0d queued)",
                 word[35:32], word[31:0], $time, queued.size());
        end
      end
    end
  end

  final $display("reset skew: %0d words written, %0d taken in order, %0d taken after a reset, %0d faults",
                 written, taken, taken_after_reset, faults);

endmodule

bind kelpfish_lpm_tb lpm_reset_skew u_reset_skew ();
