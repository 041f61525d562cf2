`timescale 1ns/1ps

package lpm_tb_pkg;

  // register numbers
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_RING_STATUS   = 8'h01;
  localparam logic [7:0] REG_RING_CTRL     = 8'h02;
  localparam logic [7:0] REG_COMMIT_STATUS = 8'h10;
  localparam logic [7:0] REG_SLICE_STATUS  = 8'h11;
  localparam logic [7:0] REG_BIST_RESULT   = 8'h12;
  localparam logic [7:0] REG_PERR_LOG      = 8'h13;
  localparam logic [7:0] REG_LOOKUPS       = 8'h14;
  localparam logic [7:0] REG_TADDR         = 8'h20;
  localparam logic [7:0] REG_TDATA         = 8'h21;
  localparam logic [7:0] REG_ROOT_BASE0    = 8'h22;
  localparam logic [7:0] REG_ROOT_BASE1    = 8'h23;
  localparam logic [7:0] REG_COMMIT        = 8'h24;
  localparam logic [7:0] REG_SLICE_CTRL    = 8'h25;
  localparam logic [7:0] REG_BIST_CTRL     = 8'h26;
  localparam logic [7:0] REG_CONFIG        = 8'h27;
  localparam logic [7:0] REG_PERR_CLEAR    = 8'h28;

  localparam logic [3:0]  STATION  = 4'd1;

  // product, from the bench define of the design description. Only 24 and 8
  // name a design in kelpfish_lpm_tb, so any other value fails to compile.
  localparam int PORTS = `KELPFISH_PORTS;
  localparam bit EIGHT_PORT = PORTS == 8;

  localparam logic [31:0] ID_VALUE        = EIGHT_PORT ? 32'h4B4C5038 : 32'h4B4C504D;
  localparam logic [4:0]  THRESHOLD_RESET = EIGHT_PORT ? 5'd6 : 5'd12;

  // line rate at minimum frames (41.67 or 65.5 Mpps) in 1/65536 headers per
  // cycle at 125 MHz, rounded up
  localparam int LINE_RATE = EIGHT_PORT ? 21848 : 34342;

  // cycles per lookup of one slice, and the block's rate on all-IPv6 traffic
  localparam real IPV4_CYCLES = EIGHT_PORT ? 5.75 : 3.0;
  localparam real IPV6_CYCLES = EIGHT_PORT ? 11.5 : 6.0;
  localparam real BLOCK_MPPS  = EIGHT_PORT ? 41.7 : 65.5;

  // room for the ring phase above the flip time of a commit with no table
  // write before it, and below that time plus a 10-cycle settle
  localparam int COMMIT_FLIP_CYCLES = 25;

  // about seven times the cycles that every header the block can hold takes
  // to leave at one result in eight cycles
  localparam int AGE_LIMIT = EIGHT_PORT ? 6200 : 8000;

  // tags and arrival cycles of slice 0's burst from reset in the gating run,
  // as the RTL of commit 1bc525a returns them. a change of the RTL that moves
  // any of these results must record the value again.
  localparam logic [31:0] BURST_SIGNATURE = EIGHT_PORT ? 32'h5841D0CA : 32'h85D05633;

  // ring header fields
  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  localparam int ST_REQUEST = 0;
  localparam int ST_DONE    = 1;
  localparam int ST_RETRY   = 2;
  localparam int ST_ERROR   = 3;

  // answer of a frame whose header never came back (dropped in a ring reset)
  localparam int ANSWER_LOST = 4;

  // expectation states of one table version, two bits per version above the
  // two bits of versions that may be current
  localparam int EXP_NOTABLE = 0;
  localparam int EXP_LOADED  = 1;

  function automatic int exp_bit(input int version, input int state);
    return 2 + 2 * version + state;
  endfunction

  function automatic string status_name(input int status);
    case (status)
      ST_REQUEST:  return "request";
      ST_DONE:     return "done";
      ST_RETRY:    return "retry";
      ST_ERROR:    return "error";
      ANSWER_LOST: return "lost";
      default:     return "?";
    endcase
  endfunction

  // miss returned when the key's trie has no valid table in its version
  function automatic logic [39:0] notable_result(input logic [39:0] expected);
    logic [39:0] r;
    if (expected[20])
      return expected;
    r = '0;
    r[19:18] = expected[19:18];
    r[21] = expected[21];
    r[33:29] = expected[33:29];
    return r;
  endfunction

  function automatic logic [39:0] mask_slice(input logic [39:0] r);
    logic [39:0] m;
    m = r;
    m[35:34] = 2'd0;
    return m;
  endfunction

  // trie of a key kind: 0 IPv4, 1 IPv6
  function automatic int trie_of(input logic [1:0] kind);
    return int'(kind[0]);
  endfunction

  // A monitor of the SRAM pins reaches inside the design, which the sign-off
  // bench must not do. The own check of SRAM selects binds one, which adds
  // its errors here.
  int sram_errors = 0;

  // the bench keeps its own random sequence so that runs repeat in every simulator
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h2545F491 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
