`timescale 1ns/1ps

module lpm_traffic #(
  parameter int MAX_HEADERS = 16384
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [639:0] hdr_data,
  output logic [15:0]  hdr_tag,
  output logic [4:0]   hdr_port,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [15:0]  res_tag,
  input  logic [39:0]  res_data
);
  import lpm_tb_pkg::*;

  localparam int OFFER_OFF       = 0;
  localparam int OFFER_EVEN      = 1;
  localparam int OFFER_BERNOULLI = 2;
  localparam int OFFER_FULL      = 3;

  // hdr_ready and res_valid stay low this long after rst_n rises
  localparam int RESET_QUIET_CYCLES = 8;

  int errors = 0;
  event observed;

  // case
  logic [663:0] header_mem [MAX_HEADERS];
  logic [79:0]  expect_mem [MAX_HEADERS];
  logic [1:0]   vlan_count [MAX_HEADERS];
  int unsigned  header_checked [MAX_HEADERS];
  int           header_count = 0;
  logic [1:0]   table_flags [2];

  // source controls
  int           offer_mode = OFFER_OFF;
  int unsigned  offer_rate = 0;
  bit           pick_random = 0;
  bit           keyed_only = 0;
  bit           probes_only = 0;
  int unsigned  ready_rate = 65536;
  bit           ready_low = 0;
  logic [31:0]  random_state = 32'h1;

  // source state
  int unsigned  offer_accumulator = 0;
  int unsigned  backlog = 0;
  int unsigned  backlog_max = 0;
  int unsigned  next_index = 0;
  logic [15:0]  next_tag = 16'd0;
  int           presented_index = 0;
  bit           present_after_reset = 0;
  bit           header_taken = 0;

  // scoreboard
  logic [5:0]   exp_state = 6'b01_01_01;
  logic [3:0]   slice_allow = 4'hF;
  bit           outstanding [65536];
  logic [15:0]  tag_index [65536];
  logic [5:0]   tag_mask [65536];
  logic [3:0]   tag_slices [65536];
  realtime      tag_time [65536];
  int unsigned  in_flight = 0;

  // probe headers, kept after the case's headers
  int           probe_first = 0;
  int           probe_count = 0;
  int           probe_next = 0;

  // first take of a header that the watched version served
  int           watch_version = -1;
  realtime      watch_first = 0;

  // results older than this many cycles fail, 0 for no limit
  longint unsigned age_limit = 0;
  longint unsigned age_max = 0;

  // arrival of each result of a recorded burst, relative to its first header
  localparam int RECORD_SIZE = 1024;
  bit           record_on = 0;
  int           record_count = 0;
  int           record_taken = 0;
  longint unsigned record_start = 0;
  logic [15:0]  record_first_tag = 16'd0;
  longint unsigned record_cycle [RECORD_SIZE];
  logic [15:0]  record_tag [RECORD_SIZE];
  int           record_slice [RECORD_SIZE];

  // counters
  longint unsigned cycles = 0;
  longint unsigned taken = 0;
  longint unsigned offered = 0;
  longint unsigned results = 0;
  longint unsigned results_since_reset = 0;
  longint unsigned stall_cycles = 0;
  longint unsigned slice_results [4];
  longint unsigned parity_results = 0;
  longint unsigned parity_since_reset = 0;
  longint unsigned notable_results = 0;
  longint unsigned nokey_results = 0;
  longint unsigned cycles_since_result = 0;

  // window
  longint unsigned window_cycles_start = 0;
  longint unsigned window_taken_start = 0;
  longint unsigned window_offered_start = 0;
  longint unsigned window_results_start = 0;
  longint unsigned window_stall_start = 0;
  longint unsigned window_slice_start [4];

  // key coverage: kind by VLAN tags, lengths of short prefixes
  int unsigned  kind_tags_seen [4][3];
  int unsigned  length_seen [9];
  int unsigned  nokey_tag_three = 0;

  // reset tracking
  bit           reset_acted = 0;
  int unsigned  low_cycles = 0;
  int unsigned  quiet_left = 0;
  bit           first_ready_pending = 0;
  bit           hold_pending = 0;
  logic [15:0]  hold_tag = 16'd0;
  logic [39:0]  hold_data = 40'd0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t traffic: %s", $time, message);
  endtask

  initial begin
    hdr_valid = 1'b0;
    hdr_data = '0;
    hdr_tag = 16'd0;
    hdr_port = 5'd0;
    res_ready = 1'b0;
    table_flags[0] = 2'b00;
    table_flags[1] = 2'b00;
    for (int i = 0; i < 65536; i++) begin
      outstanding[i] = 1'b0;
      tag_index[i] = 16'd0;
      tag_mask[i] = 6'd0;
      tag_slices[i] = 4'd0;
      tag_time[i] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      slice_results[s] = 0;
      window_slice_start[s] = 0;
    end
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < 3; t++)
        kind_tags_seen[k][t] = 0;
    for (int l = 0; l < 9; l++)
      length_seen[l] = 0;
  end

  function automatic logic [31:0] random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  // case loading
  task automatic load(input string folder, input int count);
    logic [15:0] type_field;
    int tags;
    if (count > MAX_HEADERS || count <= 0) begin
      fail($sformatf("case %s has %0d headers, the bench takes 1 to %0d", folder, count, MAX_HEADERS));
      count = (count > MAX_HEADERS) ? MAX_HEADERS : 1;
    end
    for (int i = 0; i < MAX_HEADERS; i++) begin
      header_mem[i] = '0;
      expect_mem[i] = '0;
      header_checked[i] = 0;
    end
    $readmemh({folder, "/headers.hex"}, header_mem, 0, count - 1);
    $readmemh({folder, "/expect.hex"}, expect_mem, 0, count - 1);
    header_count = count;
    for (int i = 0; i < count; i++) begin
      if ($isunknown(header_mem[i]) || $isunknown(expect_mem[i]))
        fail($sformatf("case %s line %0d of headers.hex or expect.hex unreadable", folder, i));
      tags = 0;
      for (int t = 0; t < 3; t++) begin
        type_field = header_mem[i][663 - 8 * (12 + 4 * t) -: 16];
        if (type_field == 16'h8100 || type_field == 16'h88A8)
          tags++;
        else
          break;
      end
      vlan_count[i] = 2'(tags);
    end
    if (hdr_valid && !header_taken)
      present();
  endtask

  // copies of two-tag headers with a third tag, which carry no key. the rest
  // of the frame moves four bytes on and loses its last four.
  task automatic add_three_tags(input int limit);
    int added;
    int count;
    logic [639:0] frame;
    logic [639:0] shifted;
    logic [39:0] nokey;
    added = 0;
    count = header_count;
    for (int i = 0; i < count && added < limit && count + added < MAX_HEADERS; i++) begin
      if (vlan_count[i] != 2'd2 || expect_mem[i][20])
        continue;
      frame = header_mem[i][663:24];
      shifted = frame >> 32;
      shifted[639:480] = frame[639:480];
      shifted[479:448] = {16'h8100, 16'h0123 + 16'(added)};
      header_mem[count + added] = {shifted, header_mem[i][23:0]};
      nokey = '0;
      nokey[20] = 1'b1;
      nokey[33:29] = header_mem[i][4:0];
      expect_mem[count + added] = {nokey | (40'd1 << 21), nokey};
      vlan_count[count + added] = 2'd3;
      added++;
    end
    header_count = count + added;
    if (added == 0)
      fail("no two-tag header to extend with a third tag");
  endtask

  // probe headers follow the case's headers and are sent alone while
  // probes_only is set
  task automatic clear_probes();
    probe_first = header_count;
    probe_count = 0;
    probe_next = 0;
  endtask

  task automatic add_probe(input logic [639:0] frame, input logic [4:0] port, input logic [79:0] both);
    int index;
    index = probe_first + probe_count;
    if (index >= MAX_HEADERS) begin
      fail("no room for another probe header");
      return;
    end
    header_mem[index] = {frame, 16'd0, 3'd0, port};
    expect_mem[index] = both;
    vlan_count[index] = 2'd0;
    probe_count++;
  endtask

  // expectation state
  task automatic set_state(input logic [5:0] state);
    exp_state = state;
    for (int i = 0; i < 65536; i++)
      if (outstanding[i])
        tag_mask[i] = tag_mask[i] | state;
  endtask

  task automatic allow_slices(input logic [3:0] allow);
    slice_allow = allow;
    for (int i = 0; i < 65536; i++)
      if (outstanding[i])
        tag_slices[i] = tag_slices[i] | allow;
  endtask

  function automatic logic [15:0] first_in_flight();
    for (int i = 0; i < 65536; i++)
      if (outstanding[i])
        return 16'(i);
    return 16'd0;
  endfunction

  task automatic forget_all();
    for (int i = 0; i < 65536; i++)
      outstanding[i] = 1'b0;
    in_flight = 0;
  endtask

  task automatic open_window();
    window_cycles_start = cycles;
    window_taken_start = taken;
    window_offered_start = offered;
    window_results_start = results;
    window_stall_start = stall_cycles;
    for (int s = 0; s < 4; s++)
      window_slice_start[s] = slice_results[s];
    backlog_max = backlog;
  endtask

  function automatic longint unsigned window_cycles();
    return cycles - window_cycles_start;
  endfunction

  function automatic longint unsigned window_results();
    return results - window_results_start;
  endfunction

  function automatic longint unsigned window_taken();
    return taken - window_taken_start;
  endfunction

  function automatic longint unsigned window_offered();
    return offered - window_offered_start;
  endfunction

  function automatic longint unsigned window_stalls();
    return stall_cycles - window_stall_start;
  endfunction

  function automatic longint unsigned window_slice(input int s);
    return slice_results[s] - window_slice_start[s];
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(observed);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((in_flight > 0 || hdr_valid) && waited < limit) begin
      @(observed);
      waited++;
    end
    if (in_flight > 0 || hdr_valid)
      fail($sformatf("%0d results still missing after %0d cycles", in_flight, limit));
  endtask

  // source and sink. inputs change at the falling edge and transfers are
  // judged a quarter period later, as the rising edge will see them.
  initial begin
    forever begin
      @(negedge clk);
      drive_cycle();
      #(0.25 * clock_half());
      observe_cycle();
      cycles++;
      -> observed;
    end
  end

  realtime last_edge = 0;
  realtime half_period = 4.0;
  always @(negedge clk) begin
    if (last_edge > 0)
      half_period = ($realtime - last_edge) / 2.0;
    last_edge = $realtime;
  end

  function automatic realtime clock_half();
    return half_period;
  endfunction

  task automatic drive_cycle();
    bit due;
    due = 0;
    case (offer_mode)
      OFFER_EVEN: begin
        offer_accumulator += offer_rate;
        if (offer_accumulator >= 65536) begin
          offer_accumulator -= 65536;
          due = 1;
        end
      end
      OFFER_BERNOULLI: due = (random() & 32'hFFFF) < offer_rate;
      OFFER_FULL: due = backlog == 0;
      default: due = 0;
    endcase
    if (due) begin
      backlog++;
      offered++;
    end
    if (backlog > backlog_max)
      backlog_max = backlog;

    if (header_taken) begin
      hdr_valid = 1'b0;
      header_taken = 0;
    end
    if (!hdr_valid && header_count > 0 && (backlog > 0 || present_after_reset))
      present();

    if (ready_low)
      res_ready = 1'b0;
    else if (ready_rate >= 65536)
      res_ready = 1'b1;
    else
      res_ready = (random() & 32'hFFFF) < ready_rate;
  endtask

  task automatic present();
    int index;
    for (int attempt = 0; attempt < 64; attempt++) begin
      if (probes_only) begin
        index = probe_first + probe_next;
        probe_next = (probe_next + 1) % probe_count;
      end else if (pick_random)
        index = int'(random() % header_count);
      else begin
        index = int'(next_index);
        next_index = (next_index + 1) % header_count;
      end
      if (!keyed_only || !expect_mem[index][20])
        break;
    end
    if (outstanding[next_tag])
      fail($sformatf("tag 0x%04h still in flight after 65536 headers", next_tag));
    presented_index = index;
    hdr_valid = 1'b1;
    hdr_data = header_mem[index][663:24];
    hdr_tag = next_tag;
    hdr_port = header_mem[index][4:0];
  endtask

  task automatic observe_cycle();
    bit quiet;

    if (!rst_n) begin
      low_cycles++;
      if (low_cycles >= 4)
        reset_acted = 1;
      quiet_left = RESET_QUIET_CYCLES;
      first_ready_pending = 1;
      present_after_reset = 1;
      hold_pending = 0;
    end else begin
      low_cycles = 0;
    end

    if (!reset_acted)
      return;

    quiet = !rst_n || quiet_left > 0;
    if (rst_n && quiet_left > 0)
      quiet_left--;

    if ($isunknown(hdr_ready) || $isunknown(res_valid)) begin
      fail($sformatf("hdr_ready %b res_valid %b unknown after reset", hdr_ready, res_valid));
      return;
    end
    if (quiet) begin
      if (hdr_ready || res_valid)
        fail($sformatf("hdr_ready %b res_valid %b during core reset or the %0d cycles after it",
                       hdr_ready, res_valid, RESET_QUIET_CYCLES));
      return;
    end

    // header link
    if (hdr_valid && !hdr_ready)
      stall_cycles++;
    if (hdr_ready && first_ready_pending) begin
      first_ready_pending = 0;
      if (!hdr_valid)
        fail("no header offered in the first cycle with hdr_ready after reset");
    end
    if (hdr_valid && hdr_ready)
      take();

    // result link
    if (hold_pending) begin
      if (!res_valid || res_tag !== hold_tag || res_data !== hold_data)
        fail($sformatf("result tag 0x%04h changed or withdrawn before it was taken", hold_tag));
    end
    hold_pending = 0;
    if (in_flight == 0 || ready_low)
      cycles_since_result = 0;
    else
      cycles_since_result++;
    if (res_valid) begin
      if ($isunknown(res_tag) || $isunknown(res_data)) begin
        fail("res_tag or res_data unknown while res_valid");
      end else if (res_ready) begin
        check_result(res_tag, res_data);
        cycles_since_result = 0;
      end else begin
        hold_pending = 1;
        hold_tag = res_tag;
        hold_data = res_data;
      end
    end
    if (in_flight > 0 && cycles_since_result > 20000 && !ready_low) begin
      fail($sformatf("no result for 20000 cycles with %0d headers in flight, first tag 0x%04h", in_flight,
                     first_in_flight()));
      cycles_since_result = 0;
    end
  endtask

  task automatic take();
    outstanding[hdr_tag] = 1'b1;
    tag_index[hdr_tag] = 16'(presented_index);
    tag_mask[hdr_tag] = exp_state;
    tag_slices[hdr_tag] = slice_allow;
    tag_time[hdr_tag] = $realtime;
    if (record_on && record_taken == 0) begin
      record_start = cycles;
      record_first_tag = hdr_tag;
    end
    if (record_on)
      record_taken++;
    in_flight++;
    taken++;
    next_tag++;
    header_taken = 1;
    if (present_after_reset)
      present_after_reset = 0;
    else if (backlog > 0)
      backlog--;
  endtask

  task automatic check_result(input logic [15:0] tag, input logic [39:0] data);
    int index;
    logic [5:0] mask;
    logic [79:0] both;
    logic [39:0] expected;
    int version;
    bit matched;
    bit walked;
    bit trie_valid;
    int record_index;

    results++;
    results_since_reset++;
    if (!outstanding[tag]) begin
      fail($sformatf("result 0x%010h with tag 0x%04h that has no header in flight", data, tag));
      return;
    end
    record_index = -1;
    if (record_on && record_count < RECORD_SIZE) begin
      record_index = record_count;
      record_cycle[record_count] = cycles - record_start;
      record_tag[record_count] = tag - record_first_tag;
      record_slice[record_count] = -1;
      record_count++;
    end
    if (age_limit > 0) begin
      longint unsigned age;
      age = longint'(($realtime - tag_time[tag]) / (2.0 * clock_half()));
      if (age > age_max)
        age_max = age;
      if (age > age_limit)
        fail($sformatf("tag 0x%04h returned %0d cycles after its header, above %0d", tag, age, age_limit));
    end
    if (watch_version >= 0 && int'(data[21]) == watch_version && tag_time[tag] < watch_first)
      watch_first = tag_time[tag];
    outstanding[tag] = 1'b0;
    in_flight--;
    index = int'(tag_index[tag]);
    mask = tag_mask[tag];
    both = expect_mem[index];
    version = int'(data[21]);
    expected = (version == 1) ? both[79:40] : both[39:0];
    matched = 0;
    walked = 0;

    if (!mask[version]) begin
      fail($sformatf("tag 0x%04h served by version %0d, which was not current while it was in flight",
                     tag, version));
      return;
    end
    if (expected[21] != data[21]) begin
      fail($sformatf("expect.hex line %0d has version bit %0d in its version-%0d half",
                     index, expected[21], version));
      return;
    end
    trie_valid = table_flags[version][trie_of(expected[19:18])];

    if (expected[20]) begin
      matched = data == expected;
      if (matched)
        nokey_results++;
      if (matched && vlan_count[index] == 2'd3)
        nokey_tag_three++;
    end else begin
      if (mask[exp_bit(version, EXP_NOTABLE)] && data == notable_result(expected)) begin
        matched = 1;
        notable_results++;
      end
      if (!matched && mask[exp_bit(version, EXP_LOADED)]) begin
        if (!trie_valid) begin
          matched = data == expected;
          if (matched)
            notable_results++;
        end else if (mask_slice(data) == expected) begin
          matched = 1;
          walked = 1;
          header_checked[index]++;
          if (expected[17]) begin
            parity_results++;
            parity_since_reset++;
          end
          if (vlan_count[index] < 2'd3)
            kind_tags_seen[expected[19:18]][vlan_count[index]]++;
          if (expected[16] && expected[28:22] <= 7'd8)
            length_seen[4'(expected[28:22])]++;
        end
      end
    end

    if (!matched) begin
      fail($sformatf("tag 0x%04h header %0d: res_data 0x%010h, expected 0x%010h (slice masked), states %02b",
                     tag, index, data, expected, (mask >> exp_bit(version, 0)) & 6'd3));
      return;
    end
    if (walked) begin
      if (record_index >= 0)
        record_slice[record_index] = int'(data[35:34]);
      slice_results[data[35:34]]++;
      if (!tag_slices[tag][data[35:34]])
        fail($sformatf("tag 0x%04h served by slice %0d, which was out of service", tag, data[35:34]));
    end else if (data[35:34] != 2'd0) begin
      fail($sformatf("tag 0x%04h: result that reached no slice has slice field %0d", tag, data[35:34]));
    end
  endtask

  // core reset loses every header in flight
  always @(negedge rst_n) begin
    forget_all();
    results_since_reset = 0;
    parity_since_reset = 0;
    exp_state = 6'b01_01_01;
  end

endmodule
