`timescale 1ns/1ps

module kelpfish_lpm_tb;
  import lpm_tb_pkg::*;

  localparam int MAX_WRITES = 4096;

  // run settings
  string test_name = "workload";
  string case_name = "";
  string cases_folder = "tests/cases";
  int unsigned seed = 1;
  real clk_period = 8.0;
  real ring_period = 40.0;
  real ring_phase = 3.0;
  real watchdog_us = 4000.0;
  int errors = 0;
  bit clk_stopped = 0;
  // the ring clock follows clk, as the ring domain does in test mode
  bit ring_on_clk = 0;
  // reset tree model of the reset_skew run (tests/reset_skew): the delays of
  // the crossing's parts behind each side's reset net, in ns
  bit skew_model = 0;
  real skew_core [3] = '{0.0, 0.0, 0.0};
  real skew_ring [3] = '{0.0, 0.0, 0.0};

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [639:0] hdr_data;
  logic [15:0]  hdr_tag;
  logic [4:0]   hdr_port;
  logic         res_valid;
  logic         res_ready;
  logic [15:0]  res_tag;
  logic [39:0]  res_data;
  logic         ring_in_valid;
  logic         ring_in_sof;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [15:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = 12'd0;
  logic [11:0]  scan_out;

  // the product's top
  `define LPM_TB_DUT_24 kelpfish_lpm
  `define LPM_TB_DUT_8 kelpfish_lpm8
  `define LPM_TB_DUT(ports) `LPM_TB_DUT_``ports

  `LPM_TB_DUT(`KELPFISH_PORTS) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .hdr_tag        (hdr_tag),
    .hdr_port       (hdr_port),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_tag        (res_tag),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  lpm_traffic traffic (
    .clk       (clk),
    .rst_n     (rst_n),
    .hdr_valid (hdr_valid),
    .hdr_ready (hdr_ready),
    .hdr_data  (hdr_data),
    .hdr_tag   (hdr_tag),
    .hdr_port  (hdr_port),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_tag   (res_tag),
    .res_data  (res_data)
  );

  lpm_ring_agent ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data)
  );

  // case tables
  logic [31:0] meta [8];
  logic [75:0] write_mem [MAX_WRITES];
  int          version_first [2];
  int          version_words [2];
  int          refresh_next [2];

  // what software knows of the core
  int          current_version = 0;
  int          commit_count = 0;
  logic [31:0] commit_flags = 32'd0;
  logic [1:0]  versions_current = 2'b01;
  logic [1:0]  versions_notable = 2'b11;
  logic [1:0]  versions_loaded = 2'b00;
  longint unsigned parity_cleared = 0;

  // reset bits of RING_STATUS, set at power-up by both resets
  logic        core_reset_bit = 1'b1;
  logic        ring_reset_bit = 1'b1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t bench: %s", $time, message);
  endtask

  function automatic int total_errors();
    return errors + traffic.errors + ring.errors + sram_errors;
  endfunction

  // clocks
  initial begin
    int unsigned value;
    real number;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_folder));
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("period_ns=%f", number))
      clk_period = number;
    if ($value$plusargs("ring_period_ns=%f", number))
      ring_period = number;
    if ($value$plusargs("watchdog_us=%f", number))
      watchdog_us = number;
    ring_phase = 1.5 + real'(seed % 13) * 2.7;

    // the resets run starts in test mode with clk stopped
    if (test_name == "resets") begin
      clk_stopped = 1;
      test_mode = 1'b1;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    // a stopped clk stops low
    fork
      begin
        wait (!clk_stopped);
        forever begin
          #(clk_period / 2.0);
          if (!clk_stopped || clk)
            clk = ~clk;
        end
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0);
          if (!ring_on_clk)
            ring_clk = ~ring_clk;
        end
      end
      forever begin
        @(clk);
        if (ring_on_clk)
          ring_clk = clk;
      end
    join_none
  end

  // watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // a run that has gone wrong ends early
  initial begin
    forever begin
      #(1000.0);
      if (total_errors() > 50) begin
        $display("stopping after %0d errors", total_errors());
        finish_run();
      end
    end
  end

  // scan_out is low in mission mode
  initial begin
    @(posedge rst_n);
    forever begin
      @(negedge clk);
      if (rst_n && !test_mode && scan_out !== 12'd0) begin
        fail($sformatf("scan_out 0x%03h in mission mode", scan_out));
        @(negedge rst_n);
      end
    end
  end

  // main sequence
  initial begin
    #2;
    load_case();
    traffic.random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    $display("test %s case %s seed %0d clk %0.3f ns ring_clk %0.3f ns", test_name, case_name, seed,
             clk_period, ring_period);
    case (test_name)
      "workload":    test_workload();
      "quarter":     test_quarter();
      "idle":        test_idle();
      "capacity_v6": test_capacity(1);
      "capacity_v4": test_capacity(0);
      "subnet":      test_subnet();
      "keys":        test_keys();
      "resets":      test_resets();
      "reset_skew":  test_reset_skew();
      "commit_reset": test_commit_reset();
      "ring":        test_ring();
      "gating":      test_gating();
      "bist":        test_bist();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // case files
  function automatic string default_case();
    case (test_name)
      "capacity_v6": return "v6cap";
      "capacity_v4": return "v4cap";
      "subnet":      return "subnet";
      default:       return "mix";
    endcase
  endfunction

  task automatic load_case();
    string folder;
    int file;
    int count;
    if (case_name == "")
      case_name = default_case();
    folder = {cases_folder, "/", case_name};
    file = $fopen({folder, "/meta.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case folder %s not found", folder));
      finish_run();
    end
    $fclose(file);
    for (int i = 0; i < 8; i++)
      meta[i] = 32'hxxxxxxxx;
    for (int i = 0; i < MAX_WRITES; i++)
      write_mem[i] = {76{1'b1}};
    $readmemh({folder, "/meta.hex"}, meta);
    for (int i = 0; i < 8; i++)
      if ($isunknown(meta[i])) begin
        fail($sformatf("%s/meta.hex line %0d unreadable", folder, i));
        finish_run();
      end
    count = int'(meta[5] + meta[6]);
    if (count >= MAX_WRITES) begin
      fail($sformatf("%s has %0d table writes, the bench takes %0d", folder, count, MAX_WRITES - 1));
      finish_run();
    end
    $readmemh({folder, "/writes.hex"}, write_mem, 0, count);
    if (write_mem[count] !== {76{1'b1}})
      fail($sformatf("%s/writes.hex has no sentinel after %0d writes", folder, count));
    for (int i = 0; i < count; i++)
      if ($isunknown(write_mem[i]) || write_mem[i][75])
        fail($sformatf("%s/writes.hex line %0d unreadable", folder, i));
    version_first[0] = 0;
    version_words[0] = int'(meta[5]);
    version_first[1] = int'(meta[5]);
    version_words[1] = int'(meta[6]);
    refresh_next[0] = 0;
    refresh_next[1] = 0;
    traffic.load(folder, int'(meta[4]));
  endtask

  // expectation state
  task automatic push_state();
    logic [5:0] state;
    state = '0;
    state[1:0] = versions_current;
    for (int v = 0; v < 2; v++) begin
      state[exp_bit(v, EXP_NOTABLE)] = versions_notable[v];
      state[exp_bit(v, EXP_LOADED)] = versions_loaded[v];
    end
    traffic.set_state(state);
  endtask

  task automatic forget_core();
    current_version = 0;
    commit_count = 0;
    versions_current = 2'b01;
    versions_notable = 2'b11;
    versions_loaded = 2'b00;
    parity_cleared = 0;
    core_reset_bit = 1'b1;
    traffic.table_flags[0] = 2'b00;
    traffic.table_flags[1] = 2'b00;
    ring.forget_pointer();
    push_state();
  endtask

  task automatic forget_ring();
    ring_reset_bit = 1'b1;
    ring.forget_pointer();
  endtask

  function automatic logic [31:0] reset_bits();
    return {28'd0, ring_reset_bit, 2'b00, core_reset_bit};
  endfunction

  // resets
  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    forget_core();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // release just after a rising ring edge, so that the next frame starts in
  // the first ring cycle out of reset
  task automatic ring_reset(input real length_ns);
    ring_rst_n = 1'b0;
    forget_ring();
    #(length_ns);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(input real length_ns, input real ring_lead_ns);
    if (ring_lead_ns >= 0) begin
      ring_rst_n = 1'b0;
      #(ring_lead_ns);
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
      #(-ring_lead_ns);
      ring_rst_n = 1'b0;
    end
    forget_core();
    forget_ring();
    #(length_ns);
    if (ring_lead_ns >= 0) begin
      ring_rst_n = 1'b1;
      #(ring_lead_ns);
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      #(-ring_lead_ns);
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  task automatic figure(input string name);
    $display("FIGURE %s %0d", name, longint'($realtime));
  endtask

  // register sequences
  task automatic do_expect_register(input logic [7:0] register, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    ring.read_reg(register, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, register, data, value, mask));
  endtask

  task automatic do_wait_register(input logic [7:0] register, input logic [31:0] mask, input logic [31:0] value,
                               input int polls, input string what, output logic [31:0] data);
    for (int i = 0; i < polls; i++) begin
      ring.read_reg(register, data);
      if ((data & mask) === (value & mask))
        return;
    end
    fail($sformatf("%s: register 0x%02h reads 0x%08h after %0d polls, waiting for 0x%08h under mask 0x%08h",
                   what, register, data, polls, value, mask));
  endtask

  task automatic do_expect_refused(input string what);
    int status;
    ring.write_raw(REG_CONFIG, {27'd0, THRESHOLD_RESET}, status);
    if (status != ST_ERROR)
      fail($sformatf("CONFIG write %s answered %s", what, status_name(status)));
    ring.write_raw(REG_TADDR, 32'd0, status);
    if (status != ST_ERROR)
      fail($sformatf("TADDR write %s answered %s", what, status_name(status)));
  endtask

  // after a reset the ring side refuses writes until software has cleared
  // the bits it saw. order 0 clears them in one write, order 1 clears the
  // ring-reset bit first and order 2 the core-reset bit first.
  task automatic do_clear_resets(input int order);
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] seen;
    expected = reset_bits();
    mask = 32'h9;
    if (ring_reset_bit) begin
      expected[1] = 1'b1;
      mask[1] = 1'b1;
    end
    do_wait_register(REG_RING_STATUS, mask, expected, 20, "reset bits after reset", seen);
    do_expect_refused("with a reset bit set");

    if (order == 0) begin
      ring.write_reg(REG_RING_CTRL, {30'd0, seen[3], seen[0]});
    end else begin
      if (core_reset_bit && ring_reset_bit) begin
        ring.write_reg(REG_RING_CTRL, 32'h0);
        do_expect_register(REG_RING_STATUS, 32'h9, 32'h9, "RING_CTRL written 0");
      end
      for (int step = 0; step < 2; step++) begin
        if ((order == 1) == (step == 0)) begin
          ring.write_reg(REG_RING_CTRL, 32'h2);
          ring_reset_bit = 1'b0;
        end else begin
          ring.write_reg(REG_RING_CTRL, 32'h1);
          core_reset_bit = 1'b0;
        end
        do_expect_register(REG_RING_STATUS, 32'h9, reset_bits(), "RING_CTRL with one bit written 1");
        if (reset_bits() != 32'd0)
          do_expect_refused("with one reset bit left set");
      end
    end
    core_reset_bit = 1'b0;
    ring_reset_bit = 1'b0;
    do_expect_register(REG_RING_STATUS, 32'h9, 32'h0, "reset bits after RING_CTRL");
  endtask

  task automatic do_recover_core(input int order);
    logic [31:0] data;
    do_clear_resets(order);
    do_wait_register(REG_RING_STATUS, 32'hD, 32'h4, 100, "commit count loaded after core reset", data);
    if (data[15:8] != 8'd0)
      fail($sformatf("commits accepted %0d after core reset", data[15:8]));
    wait_us(1.5);
    do_expect_register(REG_COMMIT_STATUS, 32'h007F_00FF, 32'h0, "COMMIT_STATUS after core reset");
    do_expect_register(REG_SLICE_STATUS, 32'h1111, 32'h1111, "slices in service after core reset");
    do_expect_register(REG_PERR_LOG, 32'hFFFF_2000, 32'h0, "PERR_LOG after core reset");
  endtask

  task automatic do_recover_ring();
    logic [31:0] data;
    do_clear_resets(2);
    do_wait_register(REG_RING_STATUS, 32'hD, 32'h4, 100, "commit count loaded after ring reset", data);
    if (data[15:8] != 8'(commit_count))
      fail($sformatf("commits accepted %0d after ring reset, the core has received %0d", data[15:8],
                     commit_count));
    ring.read_reg(REG_COMMIT_STATUS, data);
    if (data[7:0] != 8'(commit_count))
      fail($sformatf("COMMIT_STATUS shows %0d commits received, expected %0d", data[7:0], commit_count));
    if (commit_count > 0 && (!data[16] || data[15:8] != 8'(commit_count)))
      fail($sformatf("COMMIT_STATUS 0x%08h after ring reset, commit %0d was drained before it",
                     data, commit_count));
    if (data[17] != current_version[0])
      fail($sformatf("current version %0d after ring reset, expected %0d", data[17], current_version));
  endtask

  // the loaded count is compared with a COMMIT_STATUS read 1.5 us after it
  // loads, because a count loaded from a snapshot older than the reset agrees
  // with the COMMIT_STATUS copied from that same snapshot
  task automatic do_recover_count(input string what, output logic [31:0] received);
    logic [31:0] data;
    do_clear_resets(0);
    do_wait_register(REG_RING_STATUS, 32'hD, 32'h4, 100, {"commit count loaded after ", what}, data);
    wait_us(1.5);
    ring.read_reg(REG_COMMIT_STATUS, received);
    if (data[15:8] != received[7:0])
      fail($sformatf("%s: commit count loaded %0d, commits received %0d (RING_STATUS 0x%08h, COMMIT_STATUS 0x%08h)",
                     what, data[15:8], received[7:0], data, received));
  endtask

  task automatic bring_up();
    logic [31:0] data;
    #(400.0);
    ring_reset(0.0);
    #(clk_period * 3.3);
    rst_n = 1'b1;
    ring.read_reg(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h", data));
    recover_core(1);
  endtask

  // table words
  function automatic logic [10:0] word_pointer(input int index);
    return write_mem[index][74:64];
  endfunction

  function automatic logic [63:0] word_data(input int index);
    return write_mem[index][63:0];
  endfunction

  // poisoned words are inverted, so that a walk that reads one returns a wrong
  // result or a parity error. the node named in meta.hex is always written
  // with one bit flipped, because expect.hex assumes that it fails parity.
  task automatic do_write_words(input int version, input int first, input int count, input bit poison);
    int index;
    int retries;
    logic [63:0] data;
    for (int i = 0; i < count; i++) begin
      index = version_first[version] + (first + i) % version_words[version];
      data = word_data(index);
      if (meta[7] != 32'h7FF && word_pointer(index) == meta[7][10:0])
        data = data ^ (64'd1 << (20 + seed % 40));
      if (poison)
        data = ~data;
      ring.table_word(word_pointer(index), data, retries);
    end
  endtask

  // words of the root arrays in use, which every walk reads first
  int selection [MAX_WRITES];
  int selection_count = 0;

  task automatic select_root_words(input int version);
    logic [4:0] base;
    selection_count = 0;
    for (int trie = 0; trie < 2; trie++) begin
      if (!meta[2 + version][trie])
        continue;
      base = (trie != 0) ? meta[version][12:8] : meta[version][4:0];
      for (int i = version_first[version]; i < version_first[version] + version_words[version]; i++)
        if (word_pointer(i)[8:4] == base) begin
          selection[selection_count] = i;
          selection_count++;
        end
    end
  endtask

  task automatic do_write_selection(input bit poison);
    int retries;
    logic [63:0] data;
    for (int i = 0; i < selection_count; i++) begin
      data = word_data(selection[i]);
      if (poison)
        data = ~data;
      ring.table_word(word_pointer(selection[i]), data, retries);
    end
  endtask

  // longest run of consecutive pointers in a version's words, in file order
  task automatic find_run(input int version, output int start, output int length);
    int run_start;
    int run;
    start = 0;
    length = 1;
    run_start = 0;
    run = 1;
    for (int i = 1; i < version_words[version]; i++) begin
      if (word_pointer(version_first[version] + i) == word_pointer(version_first[version] + i - 1) + 11'd1) begin
        run++;
      end else begin
        run_start = i;
        run = 1;
      end
      if (run > length) begin
        start = run_start;
        length = run;
      end
    end
  endtask

  task automatic do_write_root_base(input int version);
    ring.write_reg((version != 0) ? REG_ROOT_BASE1 : REG_ROOT_BASE0, meta[version]);
  endtask

  task automatic do_wait_drained(input int number, input int version, input logic [1:0] flags);
    logic [31:0] data;
    for (int poll = 0; poll < 2000; poll++) begin
      ring.read_reg(REG_COMMIT_STATUS, data);
      if (data[16] && data[15:8] == 8'(number)) begin
        if (data[7:0] != 8'(number))
          fail($sformatf("commit %0d reported drained while the core has received %0d", number, data[7:0]));
        if (data[17] != version[0])
          fail($sformatf("commit %0d drained with version %0d current, expected %0d", number, data[17],
                         version));
        if (data[18 + version] != flags[0] || data[20 + version] != flags[1])
          fail($sformatf("commit %0d: table-valid bits 0x%01h for flags %02b", number, data[21:18], flags));
        return;
      end
      if (data[16] && 8'(data[7:0] - data[15:8]) > 8'd2)
        fail($sformatf("COMMIT_STATUS 0x%08h: drained number ahead of commits received", data));
    end
    fail($sformatf("commit %0d not drained after 2000 polls", number));
  endtask

  // commit, read the commit number back at once, then poll until it is drained
  task automatic do_publish(input int version, input logic [31:0] extra);
    logic [31:0] flags;
    logic [31:0] data;
    int retries;
    flags = meta[2 + version] | extra;
    traffic.table_flags[version] = flags[1:0];
    versions_current[version] = 1'b1;
    versions_loaded[version] = 1'b1;
    push_state();
    ring.commit_write(flags, retries);
    commit_count++;
    commit_flags = flags;
    ring.read_reg(REG_RING_STATUS, data);
    if ((data & 32'hFF0D) != {16'd0, 8'(commit_count), 8'h04})
      fail($sformatf("RING_STATUS 0x%08h after commit %0d", data, commit_count));
    do_wait_drained(commit_count, version, flags[1:0]);
    current_version = version;
    versions_current = 2'b01 << version;
    versions_notable[version] = 1'b0;
    push_state();
  endtask

  task automatic do_load_tables();
    do_write_words(1, 0, version_words[1], 0);
    do_write_root_base(1);
    do_publish(1, 32'd0);
    do_write_words(0, 0, version_words[0], 0);
    do_write_root_base(0);
    do_publish(0, 32'd0);
  endtask

  // rewrite the inactive version and publish it. the previous publish waited
  // for its drain, so no walk can still read these words.
  task automatic do_refresh(input int limit, input bit poison, input logic [31:0] extra);
    int version;
    int count;
    version = 1 - current_version;
    count = (limit <= 0 || limit > version_words[version]) ? version_words[version] : limit;
    if (poison)
      do_write_words(version, refresh_next[version], count, 1);
    do_write_words(version, refresh_next[version], count, 0);
    refresh_next[version] = (refresh_next[version] + count) % version_words[version];
    do_write_root_base(version);
    do_publish(version, extra);
  endtask

  // deepest nodes: the external bitmap there must be ignored, so the bench
  // sets all of it and expects unchanged results
  function automatic int word_index(input int version, input logic [10:0] pointer);
    for (int i = version_first[version]; i < version_first[version] + version_words[version]; i++)
      if (word_pointer(i) == pointer)
        return i;
    return -1;
  endfunction

  function automatic logic [63:0] with_parity(input logic [63:0] word);
    logic [63:0] result;
    logic [8:0] parity;
    parity = 9'h1FF;
    for (int j = 0; j < 55; j++)
      parity[j % 9] = parity[j % 9] ^ word[9 + j];
    result = word;
    result[8:0] = parity;
    return result;
  endfunction

  // key of an IPv4 (kind 0) or IPv6 (kind 1) header
  function automatic logic [63:0] header_key(input logic [639:0] frame, input int kind);
    int start;
    logic [15:0] type_field;
    start = 14;
    for (int t = 0; t < 2; t++) begin
      type_field = frame[639 - 8 * (start - 2) -: 16];
      if (type_field == 16'h8100 || type_field == 16'h88A8)
        start += 4;
    end
    if (kind == 0)
      return {frame[639 - 8 * (start + 12) -: 32], 32'd0};
    return frame[639 - 8 * (start + 8) -: 64];
  endfunction

  // index of the deepest node on the walk of a key, or -1
  function automatic int deepest_node(input int version, input int trie, input logic [63:0] key);
    logic [4:0] base;
    logic [7:0] entry_index;
    logic [15:0] entry;
    logic [63:0] node;
    logic [3:0] nibble;
    logic [10:0] pointer;
    logic [10:0] child;
    int index;
    int last;
    int below;
    base = (trie != 0) ? meta[version][12:8] : meta[version][4:0];
    entry_index = key[63:56];
    index = word_index(version, {entry_index[3:2], base, entry_index[7:4]});
    if (index < 0)
      return -1;
    entry = word_data(index)[16 * entry_index[1:0] +: 16];
    if (!entry[15])
      return -1;
    pointer = entry[10:0];
    last = (trie != 0) ? 14 : 6;
    for (int depth = 0; depth <= last; depth++) begin
      index = word_index(version, pointer);
      if (index < 0)
        return -1;
      if (depth == last)
        return index;
      node = word_data(index);
      nibble = key[55 - 4 * depth -: 4];
      if (!node[48 + int'(nibble)])
        return -1;
      below = 0;
      for (int j = 0; j < 16; j++)
        if (j < nibble && node[48 + j])
          below++;
      child = node[32:22];
      pointer = {child[10:9], child[8:0] + 9'(below)};
    end
    return -1;
  endfunction

  task automatic set_deepest_bitmaps(input int trie);
    int version;
    int index;
    int count;
    logic [79:0] both;
    logic [39:0] expected;
    logic [63:0] data;
    bit marked [MAX_WRITES];
    int retries;
    version = 1 - current_version;
    count = 0;
    for (int i = 0; i < MAX_WRITES; i++)
      marked[i] = 0;
    for (int i = 0; i < traffic.header_count; i++) begin
      both = traffic.expect_mem[i];
      expected = (version != 0) ? both[79:40] : both[39:0];
      if (expected[20] || expected[19:18] != 2'(trie))
        continue;
      index = deepest_node(version, trie, header_key(traffic.header_mem[i][663:24], trie));
      if (index < 0 || marked[index])
        continue;
      marked[index] = 1;
      count++;
      data = word_data(index);
      data[63:48] = 16'hFFFF;
      ring.table_word(word_pointer(index), with_parity(data), retries);
    end
    $display("deepest nodes: %0d of version %0d with every external bit set", count, version);
    if (count == 0)
      fail("no walk of the case reaches the deepest node");
    write_root_base(version);
    publish(version, 32'd0);
  endtask

  // probe tables
  // A probe table is a small IPv4 trie that the bench builds itself in rows
  // that no word of the case uses, with a root base of its own. It is
  // published in the inactive version, and only probe headers are sent while
  // it is current.
  localparam int PROBE_WORDS = 64;
  bit          row_used [2048];
  logic [10:0] probe_ptr [PROBE_WORDS];
  logic [63:0] probe_word [PROBE_WORDS];
  int          probe_words = 0;
  logic [4:0]  probe_base = 5'd0;

  task automatic probe_start();
    bit free;
    for (int p = 0; p < 2048; p++)
      row_used[p] = 0;
    for (int i = 0; i < version_words[0] + version_words[1]; i++)
      row_used[word_pointer(i)] = 1;
    probe_words = 0;
    traffic.clear_probes();
    free = 0;
    for (int base = 31; base > 0 && !free; base--) begin
      free = 1;
      for (int p = 0; p < 64; p++)
        if (row_used[{2'(p / 16), 5'(base), 4'(p % 16)}])
          free = 0;
      if (free)
        probe_base = 5'(base);
    end
    if (!free)
      fail("no free root base for a probe table");
    for (int p = 0; p < 64; p++)
      row_used[{2'(p / 16), probe_base, 4'(p % 16)}] = 1;
  endtask

  // consecutive free rows in one bank
  task automatic probe_rows(input int bank, input int count, output logic [10:0] pointer);
    bit free;
    for (int row = 0; row + count <= 512; row++) begin
      free = 1;
      for (int k = 0; k < count; k++)
        if (row_used[{2'(bank), 9'(row + k)}])
          free = 0;
      if (free) begin
        for (int k = 0; k < count; k++)
          row_used[{2'(bank), 9'(row + k)}] = 1;
        pointer = {2'(bank), 9'(row)};
        return;
      end
    end
    fail($sformatf("no %0d free rows in bank %0d for a probe table", count, bank));
    pointer = {2'(bank), 9'd0};
  endtask

  task automatic probe_add(input logic [10:0] pointer, input logic [63:0] word);
    if (probe_words >= PROBE_WORDS) begin
      fail("probe table too large");
      return;
    end
    probe_ptr[probe_words] = pointer;
    probe_word[probe_words] = word;
    probe_words++;
  endtask

  function automatic logic [10:0] root_pointer(input logic [4:0] base, input logic [7:0] entry);
    return {entry[3:2], base, entry[7:4]};
  endfunction

  function automatic logic [63:0] node_word(input logic [15:0] external, input logic [14:0] internal,
                                            input logic [10:0] child, input logic [12:0] result_base);
    return with_parity({external, internal, child, result_base, 9'd0});
  endfunction

  function automatic logic [639:0] ipv4_frame(input logic [31:0] source);
    logic [639:0] frame;
    frame = '0;
    frame[639 - 8 * 12 -: 16] = 16'h0800;
    frame[639 - 8 * 14 -: 8] = 8'h45;
    frame[639 - 8 * 26 -: 32] = source;
    return frame;
  endfunction

  // a hit through the probe table, in both halves of an expect.hex line
  function automatic logic [79:0] probe_hit(input logic [15:0] value, input logic [6:0] length,
                                            input logic [3:0] nodes, input logic [4:0] port);
    logic [39:0] r;
    r = '0;
    r[15:0] = value;
    r[16] = 1'b1;
    r[28:22] = length;
    r[33:29] = port;
    r[39:36] = nodes;
    return {r | (40'd1 << 21), r};
  endfunction

  task automatic do_publish_probe(input logic [31:0] extra);
    int version;
    int retries;
    version = 1 - current_version;
    for (int i = 0; i < probe_words; i++)
      ring.table_word(probe_ptr[i], probe_word[i], retries);
    ring.write_reg((version != 0) ? REG_ROOT_BASE1 : REG_ROOT_BASE0, {meta[version][31:5], probe_base});
    do_publish(version, extra);
  endtask

  // A node with all 16 children, each a match of length 12 with its own
  // result, so that every child count below the key's nibble is used.
  task automatic build_dense_probe();
    logic [7:0] entry;
    logic [10:0] node;
    logic [10:0] children;
    logic [10:0] results;
    logic [63:0] word;
    logic [15:0] value [16];
    logic [4:0] port;
    int children_count;
    int repeats;
    children_count = 16;
    repeats = 16;
    probe_start();
    entry = 8'hA4;
    probe_rows(2, 1, node);
    probe_rows(3, 16, children);
    probe_rows(0, 4, results);
    word = '0;
    word[16 * entry[1:0] +: 16] = {1'b1, 4'd0, node};
    probe_add(root_pointer(probe_base, entry), word);
    probe_add(node, node_word(16'hFFFF, 15'd0, children, 13'd0));
    for (int n = 0; n < children_count; n++) begin
      value[n] = 16'hC000 | 16'(n * 16'h0111);
      probe_add(children + 11'(n), node_word(16'd0, 15'd1, 11'd0, {results, 2'd0} + 13'(n)));
    end
    for (int k = 0; k < children_count / 4; k++)
      probe_add(results + 11'(k), {value[4 * k + 3], value[4 * k + 2], value[4 * k + 1], value[4 * k]});
    for (int r = 0; r < repeats; r++)
      for (int n = 0; n < children_count; n++) begin
        port = 5'((n + r) % 26);
        traffic.add_probe(ipv4_frame({entry, 4'(n), 4'(r), 8'(17 * n + r), 8'h01}), port,
                          probe_hit(value[n], 7'd12, 4'd2, port));
      end
  endtask

  // Words that BIST wrote and nothing wrote since. March C- ends on reads of
  // the final background, the checkerboard with bit j of row a equal to
  // a[0] ^ j[0], and BIST runs on the four banks together, so the same row
  // must read the same in every bank.
  int bist_row = 0;

  task automatic build_bist_probe();
    logic [7:0] entry;
    logic [10:0] node;
    logic [63:0] root;
    logic [8:0] row;
    logic [15:0] value;
    logic [4:0] port;
    bit free;
    int banks;
    int repeats;
    banks = 4;
    repeats = 8;
    probe_start();
    entry = 8'h64;
    free = 0;
    for (int r = 511; r >= 0 && !free; r--) begin
      free = !row_used[{2'd0, 9'(r)}] && !row_used[{2'd1, 9'(r)}] && !row_used[{2'd2, 9'(r)}]
             && !row_used[{2'd3, 9'(r)}];
      if (free)
        row = 9'(r);
    end
    if (!free)
      fail("no row free in every bank for the BIST probe");
    bist_row = int'(row);
    for (int b = 0; b < banks; b++)
      row_used[{2'(b), row}] = 1;
    value = row[0] ? 16'h5555 : 16'hAAAA;
    root = '0;
    for (int b = 0; b < banks; b++) begin
      probe_rows(b, 1, node);
      root[16 * b +: 16] = {1'b1, 4'd9, node};
      probe_add(node, node_word(16'd0, 15'd1, 11'd0, {2'(b), row, 2'(b)}));
    end
    probe_add(root_pointer(probe_base, entry), root);
    for (int r = 0; r < repeats; r++)
      for (int b = 0; b < banks; b++) begin
        port = 5'(4 * r + b);
        traffic.add_probe(ipv4_frame({entry | 8'(b), 8'(r), 16'h0BAD}), port,
                          probe_hit(value, 7'd8, 4'd1, port));
      end
  endtask

  // node g fails parity in group g alone, with parity bit g inverted, so a
  // walk through it must end at its first node with parity set
  localparam int PARITY_GROUPS = 9;

  task automatic build_parity_probe();
    logic [7:0] entry;
    logic [10:0] node;
    logic [63:0] root [4];
    bit root_used [4];
    logic [39:0] r;
    logic [4:0] port;
    int repeats;
    repeats = 4;
    probe_start();
    for (int b = 0; b < 4; b++) begin
      root[b] = '0;
      root_used[b] = 0;
    end
    for (int g = 0; g < PARITY_GROUPS; g++) begin
      entry = 8'h20 + 8'(g);
      probe_rows(g % 4, 1, node);
      root[entry[3:2]][16 * entry[1:0] +: 16] = {1'b1, 4'd0, node};
      root_used[entry[3:2]] = 1;
      probe_add(node, node_word(16'd0, 15'd0, 11'd0, 13'd0) ^ (64'd1 << g));
    end
    for (int b = 0; b < 4; b++)
      if (root_used[b])
        probe_add(root_pointer(probe_base, {4'h2, 2'(b), 2'd0}), root[b]);
    for (int k = 0; k < repeats; k++)
      for (int g = 0; g < PARITY_GROUPS; g++) begin
        port = 5'((g + 9 * k) % 26);
        r = '0;
        r[17] = 1'b1;
        r[33:29] = port;
        r[39:36] = 4'd1;
        traffic.add_probe(ipv4_frame({8'h20 + 8'(g), 8'(k), 16'h0F0F}), port, {r | (40'd1 << 21), r});
      end
  endtask

  // root words with every entry empty, so that each walk is one read that misses
  task automatic build_miss_probe();
    logic [39:0] r;
    logic [4:0] port;
    int repeats;
    repeats = 4;
    probe_start();
    for (int b = 0; b < 4; b++)
      probe_add(root_pointer(probe_base, {4'h0, 2'(b), 2'd0}), 64'd0);
    for (int k = 0; k < repeats; k++)
      for (int e = 0; e < 16; e++) begin
        port = 5'((e + 16 * k) % 26);
        r = '0;
        r[33:29] = port;
        traffic.add_probe(ipv4_frame({8'(e), 8'(k), 16'h5A5A}), port, {r | (40'd1 << 21), r});
      end
  endtask

  // traffic
  task automatic offer(input int mode, input int rate, input bit random_pick, input int ready);
    traffic.offer_mode = mode;
    traffic.offer_rate = rate;
    traffic.pick_random = random_pick;
    traffic.ready_rate = ready;
  endtask

  task automatic do_stop_and_drain();
    traffic.offer_mode = traffic.OFFER_OFF;
    traffic.ready_low = 0;
    traffic.ready_rate = 65536;
    traffic.drain(40000);
  endtask

  task automatic do_burst(input int count);
    longint unsigned target;
    target = traffic.taken + count;
    offer(traffic.OFFER_FULL, 0, 1, 65536);
    while (traffic.taken < target)
      traffic.wait_cycles(1);
    do_stop_and_drain();
  endtask

  function automatic real mpps(input longint unsigned count, input longint unsigned cycles);
    if (cycles == 0)
      return 0.0;
    return real'(count) * 1000.0 / (real'(cycles) * clk_period);
  endfunction

  task automatic do_set_slices(input logic [3:0] service);
    logic [31:0] data;
    ring.write_reg(REG_SLICE_CTRL, {28'd0, service});
    do_wait_register(REG_SLICE_STATUS, 32'h1111, {19'd0, service[3], 3'd0, service[2], 3'd0, service[1], 3'd0,
                  service[0]}, 50, "slices in service", data);
  endtask

  // software sequences run in one process and the tests only pass requests
  // to it. the simulator expands a task at every call, and the bench took
  // minutes to compile when the tests called these sequences directly.
  localparam int SW_EXPECT       = 1;
  localparam int SW_WAIT         = 2;
  localparam int SW_RECOVER_CORE = 3;
  localparam int SW_RECOVER_RING = 4;
  localparam int SW_WORDS        = 5;
  localparam int SW_SELECTION    = 6;
  localparam int SW_ROOT_BASE    = 7;
  localparam int SW_DRAINED      = 8;
  localparam int SW_PUBLISH      = 9;
  localparam int SW_LOAD         = 10;
  localparam int SW_REFRESH      = 11;
  localparam int SW_BURST        = 12;
  localparam int SW_DRAIN        = 13;
  localparam int SW_SLICES       = 14;
  localparam int SW_PROBE        = 15;
  localparam int SW_RECOVER_COUNT = 16;

  int          sw_kind = 0;
  bit          sw_busy = 0;
  int          sw_a = 0;
  int          sw_b = 0;
  int          sw_c = 0;
  logic [31:0] sw_d = 32'd0;
  logic [31:0] sw_e = 32'd0;
  logic [31:0] sw_f = 32'd0;
  string       sw_text = "";
  logic [31:0] sw_reply = 32'd0;

  task automatic software(input int kind);
    sw_kind = kind;
    sw_busy = 1;
    wait (!sw_busy);
  endtask

  initial begin
    forever begin
      wait (sw_busy);
      case (sw_kind)
        SW_EXPECT:       do_expect_register(sw_d[7:0], sw_e, sw_f, sw_text);
        SW_WAIT:         do_wait_register(sw_d[7:0], sw_e, sw_f, sw_a, sw_text, sw_reply);
        SW_RECOVER_CORE: do_recover_core(sw_a);
        SW_RECOVER_RING: do_recover_ring();
        SW_WORDS:        do_write_words(sw_a, sw_b, sw_c, sw_d[0]);
        SW_SELECTION:    do_write_selection(sw_d[0]);
        SW_ROOT_BASE:    do_write_root_base(sw_a);
        SW_DRAINED:      do_wait_drained(sw_a, sw_b, sw_d[1:0]);
        SW_PUBLISH:      do_publish(sw_a, sw_d);
        SW_LOAD:         do_load_tables();
        SW_REFRESH:      do_refresh(sw_a, sw_d[0], sw_e);
        SW_BURST:        do_burst(sw_a);
        SW_DRAIN:        do_stop_and_drain();
        SW_SLICES:       do_set_slices(sw_d[3:0]);
        SW_PROBE:        do_publish_probe(sw_d);
        SW_RECOVER_COUNT: do_recover_count(sw_text, sw_reply);
        default:         fail($sformatf("unknown software request %0d", sw_kind));
      endcase
      sw_busy = 0;
    end
  end

  task automatic expect_register(input logic [7:0] register, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    sw_d = {24'd0, register};
    sw_e = mask;
    sw_f = value;
    sw_text = what;
    software(SW_EXPECT);
  endtask

  task automatic wait_register(input logic [7:0] register, input logic [31:0] mask, input logic [31:0] value,
                               input int polls, input string what, output logic [31:0] data);
    sw_d = {24'd0, register};
    sw_e = mask;
    sw_f = value;
    sw_a = polls;
    sw_text = what;
    software(SW_WAIT);
    data = sw_reply;
  endtask

  task automatic recover_core(input int order);
    sw_a = order;
    software(SW_RECOVER_CORE);
  endtask

  task automatic recover_ring();
    software(SW_RECOVER_RING);
  endtask

  task automatic recover_count(input string what, output logic [31:0] received);
    sw_text = what;
    software(SW_RECOVER_COUNT);
    received = sw_reply;
  endtask

  task automatic write_words(input int version, input int first, input int count, input bit poison);
    sw_a = version;
    sw_b = first;
    sw_c = count;
    sw_d = {31'd0, poison};
    software(SW_WORDS);
  endtask

  task automatic write_selection(input bit poison);
    sw_d = {31'd0, poison};
    software(SW_SELECTION);
  endtask

  task automatic write_root_base(input int version);
    sw_a = version;
    software(SW_ROOT_BASE);
  endtask

  task automatic wait_drained(input int number, input int version, input logic [1:0] flags);
    sw_a = number;
    sw_b = version;
    sw_d = {30'd0, flags};
    software(SW_DRAINED);
  endtask

  task automatic publish(input int version, input logic [31:0] extra);
    sw_a = version;
    sw_d = extra;
    software(SW_PUBLISH);
  endtask

  task automatic load_tables();
    software(SW_LOAD);
  endtask

  task automatic refresh(input int limit, input bit poison, input logic [31:0] extra);
    sw_a = limit;
    sw_d = {31'd0, poison};
    sw_e = extra;
    software(SW_REFRESH);
  endtask

  task automatic burst(input int count);
    sw_a = count;
    software(SW_BURST);
  endtask

  task automatic stop_and_drain();
    software(SW_DRAIN);
  endtask

  task automatic set_slices(input logic [3:0] service);
    sw_d = {28'd0, service};
    software(SW_SLICES);
  endtask

  task automatic publish_probe(input logic [31:0] extra);
    sw_d = extra;
    software(SW_PROBE);
  endtask

  task automatic send_probes(input int count);
    traffic.probes_only = 1;
    burst(count);
    traffic.probes_only = 0;
  endtask

  // tests
  task automatic test_workload();
    longint unsigned end_cycle;
    bring_up();
    offer(traffic.OFFER_BERNOULLI, LINE_RATE, 1, 62000);
    load_tables();
    traffic.wait_cycles(300);
    figure("workload_start_ns");
    traffic.open_window();
    end_cycle = traffic.cycles + 6000;
    refresh(48, 0, 32'd0);
    while (traffic.cycles < end_cycle)
      traffic.wait_cycles(1);
    figure("workload_end_ns");
    $display("workload: offered %0.2f Mpps, taken %0.2f Mpps, results %0.2f Mpps over %0d cycles",
             mpps(traffic.window_offered(), traffic.window_cycles()),
             mpps(traffic.window_taken(), traffic.window_cycles()),
             mpps(traffic.window_results(), traffic.window_cycles()), traffic.window_cycles());
    stop_and_drain();
    final_checks();
  endtask

  task automatic test_quarter();
    bring_up();
    load_tables();
    offer(traffic.OFFER_BERNOULLI, LINE_RATE / 4, 1, 62000);
    traffic.wait_cycles(300);
    figure("quarter_start_ns");
    traffic.open_window();
    traffic.wait_cycles(6000);
    figure("quarter_end_ns");
    $display("quarter: taken %0.2f Mpps over %0d cycles",
             mpps(traffic.window_taken(), traffic.window_cycles()), traffic.window_cycles());
    stop_and_drain();
    final_checks();
  endtask

  task automatic test_idle();
    longint unsigned results_before;
    logic [31:0] lookups_before;
    logic [31:0] lookups_after;
    bring_up();
    load_tables();
    burst(600);
    wait_us(2.0);
    ring.read_reg(REG_LOOKUPS, lookups_before);
    results_before = traffic.results;
    figure("idle_start_ns");
    for (int i = 0; i < 20; i++) begin
      expect_register(REG_COMMIT_STATUS, 32'h0001_FFFF, {15'd0, 1'b1, 8'(commit_count), 8'(commit_count)},
                      "COMMIT_STATUS while idle");
      wait_us(2.0);
    end
    figure("idle_end_ns");
    ring.read_reg(REG_LOOKUPS, lookups_after);
    if (traffic.results != results_before)
      fail($sformatf("%0d results while idle", traffic.results - results_before));
    if (lookups_after != lookups_before)
      fail($sformatf("LOOKUPS moved from %0d to %0d while idle", lookups_before, lookups_after));
    final_checks();
  endtask

  // back-to-back headers saturate the slices in service only while they
  // together take less than one header per cycle, so IPv4 slices are measured
  // in pairs
  task automatic measure_slices(input logic [3:0] service, input real limit, input bit update, output real rate);
    real per_slice;
    longint unsigned end_cycle;
    set_slices(service);
    traffic.allow_slices(service);
    offer(traffic.OFFER_FULL, 0, 0, 65536);
    traffic.wait_cycles(400);
    traffic.open_window();
    end_cycle = traffic.cycles + 3000;
    if (update)
      refresh(16, 0, 32'd0);
    while (traffic.cycles < end_cycle)
      traffic.wait_cycles(1);
    rate = mpps(traffic.window_results(), traffic.window_cycles());
    $display("capacity: slices 0x%01h, %0d results in %0d cycles, %0.2f Mpps", service, traffic.window_results(),
             traffic.window_cycles(), rate);
    for (int s = 0; s < 4; s++) begin
      if (!service[s])
        continue;
      per_slice = traffic.window_slice(s) == 0 ? 1.0e9 :
                  real'(traffic.window_cycles()) / real'(traffic.window_slice(s));
      $display("slice %0d: %0d lookups, %0.3f cycles per lookup", s, traffic.window_slice(s), per_slice);
      if (per_slice > limit)
        fail($sformatf("slice %0d takes %0.3f cycles per lookup, above %0.2f", s, per_slice, limit));
    end
    stop_and_drain();
  endtask

  task automatic test_capacity(input bit ipv6);
    real rate;
    bring_up();
    load_tables();
    if (ipv6) begin
      start_record();
      measure_slices(4'hF, IPV6_CYCLES, 1, rate);
      traffic.record_on = 0;
      expect_threshold();
      $display("FIGURE lookup_mpps %0.2f", rate);
      if (rate < BLOCK_MPPS)
        fail($sformatf("lookup rate %0.2f Mpps below %0.1f", rate, BLOCK_MPPS));
    end else begin
      measure_slices(4'h3, IPV4_CYCLES, 0, rate);
      measure_slices(4'hC, IPV4_CYCLES, 0, rate);
      set_slices(4'hF);
      traffic.allow_slices(4'hF);
      measure_commit();
    end
    set_deepest_bitmaps(int'(ipv6));
    burst(traffic.header_count);
    if (!ipv6) begin
      // then one slice at full rate, so that keys fill all of its engines
      $display("capacity: a node with every child");
      build_dense_probe();
      publish_probe(32'd0);
      send_probes(traffic.probe_count);
      set_slices(4'h1);
      traffic.allow_slices(4'h1);
      offer(traffic.OFFER_FULL, 0, 0, 65536);
      send_probes(traffic.probe_count);
      set_slices(4'hF);
      traffic.allow_slices(4'hF);
    end
    final_checks();
  endtask

  task automatic start_record();
    traffic.record_on = 1;
    traffic.record_count = 0;
    traffic.record_taken = 0;
  endtask

  // Dispatch fills slice 0 up to the occupancy threshold before it sends a key
  // to slice 1. An IPv6 walk of this case takes far longer than that many
  // headers, so no result returns in between and the first keys of a burst
  // from idle show the threshold that CONFIG holds after reset.
  task automatic expect_threshold();
    int slice_of [64];
    int filled;
    int next;
    for (int t = 0; t < 64; t++)
      slice_of[t] = -2;
    for (int i = 0; i < traffic.record_count; i++)
      if (int'(traffic.record_tag[i]) < 64)
        slice_of[traffic.record_tag[i]] = traffic.record_slice[i];
    filled = 0;
    next = -1;
    for (int t = 0; t < 64 && next < 0; t++) begin
      if (slice_of[t] == -2) begin
        fail($sformatf("no result recorded for key %0d of the burst", t));
        return;
      end
      if (slice_of[t] == 0)
        filled++;
      else if (slice_of[t] > 0)
        next = slice_of[t];
    end
    if (filled != int'(THRESHOLD_RESET))
      fail($sformatf("slice 0 took %0d keys of a burst from idle before slice %0d, expected the threshold %0d",
                     filled, next, THRESHOLD_RESET));
    else
      $display("capacity: slice 0 took the first %0d keys of the burst, then slice %0d", filled, next);
  endtask

  // The flip is timed by the first header stamped with the new version, with
  // headers on every other cycle so that none waits in front of dispatch.
  task automatic measure_commit();
    real latency;
    offer(traffic.OFFER_EVEN, 32768, 1, 65536);
    traffic.wait_cycles(300);
    traffic.watch_version = 1 - current_version;
    traffic.watch_first = 1.0e15;
    refresh(4, 0, 32'd0);
    latency = (traffic.watch_first - ring.commit_sent) / clk_period;
    traffic.watch_version = -1;
    $display("capacity: version flipped %0.1f cycles after the last beat of its commit", latency);
    if (latency > COMMIT_FLIP_CYCLES)
      fail($sformatf("commit took %0.1f cycles to flip the version, above %0d", latency, COMMIT_FLIP_CYCLES));
    stop_and_drain();
  endtask

  task automatic test_subnet();
    bring_up();
    load_tables();
    offer(traffic.OFFER_EVEN, LINE_RATE, 0, 65536);
    traffic.wait_cycles(400);
    traffic.open_window();
    traffic.wait_cycles(5000);
    $display("subnet: offered %0.2f Mpps, taken %0.2f Mpps, %0d stall cycles, backlog at most %0d",
             mpps(traffic.window_offered(), traffic.window_cycles()),
             mpps(traffic.window_taken(), traffic.window_cycles()), traffic.window_stalls(),
             traffic.backlog_max);
    if (traffic.backlog_max > 16 || traffic.window_taken() + 16 < traffic.window_offered())
      fail($sformatf("line rate not sustained: %0d offered, %0d taken, backlog up to %0d",
                     traffic.window_offered(), traffic.window_taken(), traffic.backlog_max));
    stop_and_drain();
    final_checks();
  endtask

  task automatic test_keys();
    logic [31:0] data;
    longint unsigned parity_before;
    longint unsigned sent;
    int checked;
    bring_up();
    traffic.add_three_tags(16);

    // before the first commit every key misses with no valid table
    $display("keys: before the first commit");
    burst(traffic.header_count);
    if (traffic.notable_results + traffic.nokey_results != traffic.results)
      fail($sformatf("%0d of %0d results before the first commit were not table misses",
                     traffic.results - traffic.notable_results - traffic.nokey_results, traffic.results));

    // loaded tables, with the first commits under traffic
    $display("keys: tables loaded under traffic");
    offer(traffic.OFFER_BERNOULLI, LINE_RATE, 0, 60000);
    load_tables();
    stop_and_drain();
    burst(traffic.header_count);

    // parity case, loaded after a core reset
    $display("keys: parity case");
    rst_n = 1'b0;
    forget_core();
    case_name = "parity";
    load_case();
    #(200.0);
    rst_n = 1'b1;
    recover_core(0);
    if (meta[7] == 32'h7FF)
      fail("the parity case names no node");
    load_tables();
    burst(2 * traffic.header_count);
    wait_us(2.0);
    ring.read_reg(REG_PERR_LOG, data);
    $display("keys: %0d results with parity set, PERR_LOG 0x%08h", traffic.parity_results, data);
    if (traffic.parity_results == 0)
      fail("no result through the node that fails parity");
    if (!data[13] || data[10:0] != meta[7][10:0])
      fail($sformatf("PERR_LOG 0x%08h, expected pointer 0x%03h", data, meta[7][10:0]));
    if (data[31:16] != 16'(traffic.parity_results))
      fail($sformatf("PERR_LOG counts %0d parity errors, %0d results had parity set", data[31:16],
                     traffic.parity_results));
    ring.write_reg(REG_PERR_CLEAR, 32'd0);
    wait_us(2.0);
    expect_register(REG_PERR_LOG, 32'hFFFF_2000, 32'h0, "PERR_LOG after PERR_CLEAR");
    parity_cleared = traffic.parity_since_reset;
    parity_before = traffic.parity_results;
    burst(traffic.header_count);
    wait_us(2.0);
    ring.read_reg(REG_PERR_LOG, data);
    if (!data[13] || data[10:0] != meta[7][10:0] || data[31:16] != 16'(traffic.parity_results - parity_before))
      fail($sformatf("PERR_LOG 0x%08h after clear and %0d more parity results", data,
                     traffic.parity_results - parity_before));

    // coverage over both cases
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < 3; t++)
        if (traffic.kind_tags_seen[k][t] == 0)
          fail($sformatf("no checked result of kind %0d with %0d VLAN tags", k, t));
    for (int l = 0; l <= 8; l++)
      if (traffic.length_seen[l] == 0)
        fail($sformatf("no checked hit of prefix length %0d", l));
    if (traffic.nokey_results == 0)
      fail("no checked no-key result");
    if (traffic.nokey_tag_three == 0)
      fail("no checked header with three VLAN tags");

    // one parity group failing at a time, with results held back until every
    // slot of the slice in service holds a probe, in each slice alone
    $display("keys: nodes failing parity in one group");
    parity_before = traffic.parity_results;
    build_parity_probe();
    publish_probe(32'd0);
    traffic.probes_only = 1;
    for (int s = 0; s < 4; s++) begin
      set_slices(4'h1 << s);
      traffic.allow_slices(4'h1 << s);
      for (int round = 0; round < PARITY_GROUPS; round++) begin
        traffic.probe_next = round;
        traffic.ready_low = 1;
        offer(traffic.OFFER_FULL, 0, 0, 65536);
        traffic.wait_cycles(150);
        traffic.offer_mode = traffic.OFFER_OFF;
        stop_and_drain();
      end
    end
    traffic.probes_only = 0;
    set_slices(4'hF);
    traffic.allow_slices(4'hF);
    $display("keys: %0d probe results with parity set", traffic.parity_results - parity_before);
    if (traffic.parity_results == parity_before)
      fail("no probe result with parity set");

    // solicitations around the multicast target byte, each sent twice in order
    $display("keys: target case");
    rst_n = 1'b0;
    forget_core();
    case_name = "target";
    load_case();
    traffic.next_index = 0;
    #(200.0);
    rst_n = 1'b1;
    recover_core(0);
    load_tables();
    traffic.next_index = 0;
    sent = traffic.taken + 2 * traffic.header_count;
    offer(traffic.OFFER_FULL, 0, 0, 65536);
    while (traffic.taken < sent)
      traffic.wait_cycles(1);
    stop_and_drain();
    checked = 0;
    for (int i = 0; i < traffic.header_count; i++) begin
      if (traffic.header_checked[i] != 0)
        checked++;
      else
        fail($sformatf("target case header %0d (%0d VLAN tags, first target byte 0x%02h) has no checked result",
                       i, traffic.vlan_count[i], target_byte(i)));
    end
    $display("keys: %0d of %0d target case headers checked", checked, traffic.header_count);
    final_checks();
  endtask

  // first target byte of a solicitation, byte L + 48
  function automatic logic [7:0] target_byte(input int index);
    int start;
    start = 14 + 4 * int'(traffic.vlan_count[index]);
    return traffic.header_mem[index][663 - 8 * (start + 48) -: 8];
  endfunction

  // In test mode the reset pins act directly, so a reset applied and released
  // with clk stopped leaves no clock edge inside it. Every status register
  // must still read its reset value once clk runs.
  task automatic test_mode_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(clk_period);
    clk_stopped = 0;
    repeat (40) @(posedge clk);
    test_mode_reset_bits();

    // leave test mode with clk and ring_clk both low
    @(negedge ring_clk);
    @(negedge clk);
    test_mode = 1'b0;
    ring.idle(4);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a reset in test mode");
    expect_register(REG_COMMIT_STATUS, 32'hFFFF_FFFF, 32'h0, "COMMIT_STATUS after a reset in test mode");
    expect_register(REG_SLICE_STATUS, 32'hFFFF_FFFF, 32'h0000_9999, "SLICE_STATUS after a reset in test mode");
    expect_register(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after a reset in test mode");
    expect_register(REG_PERR_LOG, 32'hFFFF_FFFF, 32'h0, "PERR_LOG after a reset in test mode");
    expect_register(REG_LOOKUPS, 32'hFFFF_FFFF, 32'h0, "LOOKUPS after a reset in test mode");
    rst_n = 1'b0;
    forget_core();
  endtask

  // In test mode the ring domain runs on clk. A core reset pulsed with clk
  // stopped must set the core-reset bit as one with clk running does, alone and
  // with a ring reset, and the ring side must then load the commit count again
  // (Interface, Resets; Integration notes, Test).
  task automatic stopped_clock_pulse(input bit both, input string what);
    logic [31:0] data;
    @(negedge clk);
    clk_stopped = 1;
    #(clk_period);
    if (both)
      both_resets(200.0, 0.0);
    else
      core_reset(200.0);
    #(clk_period);
    clk_stopped = 0;
    repeat (4) @(posedge clk);
    // no TADDR has been posted since power-up, so the retry lock stays set
    data = {28'd0, ring_reset_bit, 1'b0, 1'b1, core_reset_bit};
    expect_register(REG_RING_STATUS, 32'hB, data, $sformatf("reset bits after %s pulsed with clk stopped", what));
    wait_register(REG_RING_STATUS, 32'h4, 32'h4, 20, $sformatf("commit count loaded after %s", what), data);
    ring.write_reg(REG_RING_CTRL, 32'h3);
    core_reset_bit = 1'b0;
    ring_reset_bit = 1'b0;
    expect_register(REG_RING_STATUS, 32'h9, 32'h0, $sformatf("reset bits cleared after %s", what));
  endtask

  task automatic test_mode_reset_bits();
    logic [31:0] data;
    real period;
    period = clk_period;
    @(negedge clk);
    clk_period = 40.0;
    ring_on_clk = 1;
    ring.write_reg(REG_RING_CTRL, 32'h3);
    core_reset_bit = 1'b0;
    ring_reset_bit = 1'b0;
    wait_register(REG_RING_STATUS, 32'hD, 32'h4, 20, "commit count loaded in test mode", data);
    stopped_clock_pulse(0, "a core reset");
    stopped_clock_pulse(1, "both resets");
    @(negedge clk);
    ring_on_clk = 0;
    clk_period = period;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [7:0] frame;
    int status;
    logic [3:0] service;
    logic [3:0] written;
    real offset;
    $display("resets: reset in test mode with clk stopped");
    test_mode_reset();
    bring_up();
    offer(traffic.OFFER_BERNOULLI, LINE_RATE, 1, 60000);
    load_tables();
    traffic.wait_cycles(200);

    // core reset alone in mid-traffic, with a commit still in the crossing FIFO
    write_words(1 - current_version, 0, 2, 0);
    ring.commit_write(meta[2 + 1 - current_version], status);
    core_reset(200.0);
    recover_core(0);
    expect_register(REG_COMMIT_STATUS, 32'h003F_00FF, 32'h0, "commit lost in the core reset");
    traffic.wait_cycles(100);
    write_root_base(1);
    publish(1, 32'd0);
    write_root_base(0);
    publish(0, 32'd0);
    traffic.wait_cycles(300);

    // ring reset alone in mid-traffic, with frames on the ring
    ring.push_frame(OP_READ, ST_REQUEST, STATION, REG_ID, 32'd0, frame);
    ring.idle(1);
    ring_reset(200.0);
    ring.push_frame(OP_WRITE, ST_REQUEST, STATION, REG_COMMIT, meta[2 + 1 - current_version], frame);
    ring.wait_frame(frame, status, data);
    if (status != ST_ERROR && status != ANSWER_LOST)
      fail($sformatf("commit in the first ring cycle after ring reset answered %s", status_name(status)));
    ring.forget_pointer();
    recover_ring();
    refresh(8, 0, 32'd0);
    traffic.wait_cycles(300);

    lose_update_in_ring_reset();
    traffic.wait_cycles(300);

    // core reset, then a ring reset before software has read RING_STATUS
    core_reset(200.0);
    #(100.0);
    ring_reset(200.0);
    recover_core(0);
    write_root_base(1);
    publish(1, 32'd0);

    // both at minimum length, together and in either order
    both_resets(200.0, 0.0);
    recover_core(2);
    write_root_base(1);
    publish(1, 32'd0);
    both_resets(200.0, 13.0);
    recover_core(0);
    write_root_base(1);
    publish(1, 32'd0);
    both_resets(200.0, -29.0);
    recover_core(0);
    write_root_base(1);
    publish(1, 32'd0);
    write_root_base(0);
    publish(0, 32'd0);
    traffic.wait_cycles(200);

    // each reset in each ring cycle of a write crossing to the core
    service = 4'hF;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 6; step++) begin
        written = 4'hF ^ (4'h1 << (step % 4));
        offset = real'(step) * ring_period + real'(step * 7 % 5) * clk_period;
        @(posedge ring_clk);
        ring.push_frame(OP_WRITE, ST_REQUEST, STATION, REG_SLICE_CTRL, {28'd0, written}, frame);
        #(ring_period / 2.0 + offset);
        if (kind == 0)
          ring_reset(200.0);
        else if (kind == 1)
          core_reset(200.0);
        else
          both_resets(200.0, 0.0);
        ring.wait_frame(frame, status, data);
        if (kind == 0) begin
          recover_ring();
          wait_us(1.5);
          ring.read_reg(REG_SLICE_STATUS, data);
          if ({data[12], data[8], data[4], data[0]} != service && {data[12], data[8], data[4], data[0]} != written)
            fail($sformatf("slices in service 0x%01h after ring reset at %0.0f ns into a write of 0x%01h over 0x%01h",
                           {data[12], data[8], data[4], data[0]}, offset, written, service));
          set_slices(4'hF);
        end else begin
          recover_core(0);
          write_root_base(1);
          publish(1, 32'd0);
        end
      end
    end
    stop_and_drain();
    final_checks();
  endtask

  // A reset of one domain alone, swept over the other domain's clock cycle in
  // 80 steps, with the crossing's parts reached at different times (the reset
  // tree model of tests/reset_skew, which also checks every word that the
  // update unit takes). Before each ring reset the FIFO is empty, with its
  // pointers at 9 and the last commit in entry 0, and after it the core must
  // keep its commits, version and table-valid bits.
  localparam int SKEW_STEPS = 80;
  localparam int SKEW_PATTERNS = 3;

  task automatic set_skew(input int pattern);
    // pattern 0: the body of each side first, its synchronizers 0.2 ns later;
    // 1: the reverse; 2: the pointer synchronizer last, the handshake's first
    case (pattern)
      0: begin skew_core = '{0.0, 0.2, 0.2}; skew_ring = '{0.0, 0.2, 0.2}; end
      1: begin skew_core = '{0.2, 0.0, 0.0}; skew_ring = '{0.2, 0.0, 0.0}; end
      default: begin skew_core = '{0.1, 0.3, 0.0}; skew_ring = '{0.1, 0.3, 0.0}; end
    endcase
  endtask

  task automatic test_reset_skew();
    logic [31:0] status_before;
    logic [31:0] status_after;
    int version;
    if (!skew_model)
      fail("reset_skew needs the reset tree model of tests/reset_skew among the sources");
    bring_up();
    load_tables();
    ring_reset(200.0);
    recover_ring();

    $display("reset_skew: ring reset alone over the clk cycle");
    for (int pattern = 0; pattern < SKEW_PATTERNS; pattern++) begin
      for (int step = 0; step < SKEW_STEPS; step++) begin
        // TADDR clears the retry lock of the last ring reset, and eight words
        // put the commit into entry 0
        version = 1 - current_version;
        ring.post_taddr(11'd0);
        for (int i = 0; i < 6; i++)
          ring.write_reg(REG_CONFIG, {27'd0, THRESHOLD_RESET});
        write_root_base(version);
        publish(version, 32'd0);
        ring.read_reg(REG_COMMIT_STATUS, status_before);
        set_skew(pattern);
        @(posedge clk);
        #(real'(step) * clk_period / real'(SKEW_STEPS));
        ring_reset(200.0);
        recover_ring();
        ring.read_reg(REG_COMMIT_STATUS, status_after);
        if (status_after !== status_before)
          fail($sformatf("COMMIT_STATUS 0x%08h after a ring reset %0.2f ns into the clk cycle (skew pattern %0d), 0x%08h before",
                         status_after, real'(step) * clk_period / real'(SKEW_STEPS), pattern, status_before));
        skew_core = '{0.0, 0.0, 0.0};
        skew_ring = '{0.0, 0.0, 0.0};
      end
    end

    $display("reset_skew: core reset alone over the ring clock cycle");
    for (int pattern = 0; pattern < SKEW_PATTERNS; pattern++) begin
      for (int step = 0; step < SKEW_STEPS; step++) begin
        for (int i = 0; i < 5; i++)
          ring.write_reg(REG_CONFIG, {27'd0, THRESHOLD_RESET});
        set_skew(pattern);
        @(posedge ring_clk);
        #(real'(step) * ring_period / real'(SKEW_STEPS));
        core_reset(200.0);
        recover_core(0);
        skew_core = '{0.0, 0.0, 0.0};
        skew_ring = '{0.0, 0.0, 0.0};
      end
    end
    stop_and_drain();
    final_checks();
  endtask

  task automatic naive_write(input logic [7:0] register, input logic [31:0] data, inout int refused);
    int status;
    ring.write_raw(register, data, status);
    if (status == ST_ERROR)
      refused++;
    else
      fail($sformatf("write to register 0x%02h after the ring reset answered %s", register, status_name(status)));
  endtask

  // the update restores inverted root words and is cut by a ring reset 2 ns
  // after the low half of one word is captured, so that word was answered done
  // and is lost. a commit accepted after it would publish the inverted word.
  task automatic lose_update_in_ring_reset();
    int version;
    int lost;
    int retries;
    int status;
    int refused;
    logic [10:0] pointer;
    logic [63:0] word;
    logic [31:0] data;
    logic [31:0] flags;
    longint unsigned results;
    version = 1 - current_version;
    flags = meta[2 + version];
    select_root_words(version);
    write_selection(1);
    lost = selection_count / 3;
    $display("resets: ring reset after word %0d of %0d of an update", lost, selection_count);

    // first words written and performed
    ring.forget_pointer();
    for (int i = 0; i < lost; i++)
      ring.table_word(word_pointer(selection[i]), word_data(selection[i]), retries);

    // the word that is cut
    pointer = word_pointer(selection[lost]);
    word = word_data(selection[lost]);
    if (!ring.next_ptr_valid || ring.next_ptr != pointer)
      ring.post_taddr(pointer);
    ring.write_raw(REG_TDATA, word[63:32], status);
    if (status != ST_DONE)
      fail($sformatf("high half of word 0x%03h answered %s", pointer, status_name(status)));
    ring.write_raw(REG_TDATA, word[31:0], status);
    if (status != ST_DONE)
      fail($sformatf("low half of word 0x%03h answered %s", pointer, status_name(status)));
    @(posedge ring_clk);
    #(2.0);
    ring_reset(200.0);

    // frames just after the release may still be dropped
    ring.idle(8);

    // the rest of the update and its commit, each answered error
    results = traffic.results;
    refused = 0;
    for (int i = lost + 1; i < selection_count; i++) begin
      pointer = word_pointer(selection[i]);
      if (pointer != word_pointer(selection[i - 1]) + 11'd1)
        naive_write(REG_TADDR, {21'd0, pointer}, refused);
      word = word_data(selection[i]);
      naive_write(REG_TDATA, word[63:32], refused);
      naive_write(REG_TDATA, word[31:0], refused);
    end
    naive_write((version != 0) ? REG_ROOT_BASE1 : REG_ROOT_BASE0, meta[version], refused);
    naive_write(REG_COMMIT, flags, refused);
    $display("resets: %0d writes after the ring reset answered error", refused);

    // nothing reached the core and the old version still serves
    ring.read_reg(REG_RING_STATUS, data);
    if ((data & 32'hD) != 32'hC)
      fail($sformatf("RING_STATUS 0x%08h after the refused update", data));
    ring.read_reg(REG_COMMIT_STATUS, data);
    if (data[7:0] != 8'(commit_count) || data[17] != current_version[0] || data[22])
      fail($sformatf("COMMIT_STATUS 0x%08h after the refused update, expected %0d commits, version %0d",
                     data, commit_count, current_version));
    traffic.wait_cycles(1000);
    if (traffic.results == results)
      fail("no lookups served while the update was refused");

    // clear the bit, wait for the count, repeat the whole update
    recover_ring();
    write_selection(0);
    write_root_base(version);
    publish(version, 32'd0);
  endtask

  // An update whose COMMIT is answered done is followed, after the given time,
  // by a reset of one domain alone. The core may take the COMMIT in the first
  // core cycles of a ring reset, and the count that the ring side loads must
  // then include it.
  localparam int COMMIT_RESET_OFFSETS = 33;
  localparam int COMMIT_RESET_PHASES = 6;
  localparam int COMMIT_RESET_WORDS = 4;

  // Which snapshot the core holds at a ring reset depends on where the COMMIT
  // falls in the round trip of the snapshot handshake, which restarts at every
  // ring reset. The COMMIT is therefore started in a ring cycle of the given
  // phase, counted from the last release of ring_rst_n modulo 6.
  task automatic commit_then_reset(input bit core, input real offset, input int phase, output bit received);
    int version;
    int first;
    int retries;
    logic [31:0] flags;
    logic [31:0] status;
    string what;
    version = 1 - current_version;
    first = refresh_next[version];
    flags = meta[2 + version];
    write_words(version, first, COMMIT_RESET_WORDS, 0);
    write_root_base(version);
    traffic.table_flags[version] = flags[1:0];
    versions_current = 2'b11;
    versions_loaded[version] = 1'b1;
    push_state();
    while ((ring.cycle - ring.release_cycle) % COMMIT_RESET_PHASES != phase)
      ring.idle(1);
    ring.commit_write(flags, retries);

    what = $sformatf("%s reset %0.1f ns after a commit answered done in phase %0d", core ? "core" : "ring", offset,
                     phase);
    #(offset);
    if (core)
      core_reset(200.0);
    else
      ring_reset(200.0);
    recover_count(what, status);
    received = status[7:0] == 8'(commit_count + 1);

    // SRAM contents are kept over a core reset, so both versions are
    // published again from their root bases
    if (core) begin
      write_root_base(1);
      publish(1, 32'd0);
      write_root_base(0);
      publish(0, 32'd0);
      return;
    end

    // the model follows the commits received, so that a count loaded wrong
    // fails once and the sweep goes on in step with the core
    if (received) begin
      commit_count++;
      commit_flags = flags;
      wait_drained(commit_count, version, flags[1:0]);
      current_version = version;
      versions_current = 2'b01 << version;
      versions_notable[version] = 1'b0;
      push_state();
    end else if (status[7:0] == 8'(commit_count)) begin
      versions_current = 2'b01 << current_version;
      push_state();
      write_words(version, first, COMMIT_RESET_WORDS, 0);
      write_root_base(version);
      publish(version, 32'd0);
    end else begin
      fail($sformatf("%s: %0d commits received, %0d were sent", what, status[7:0], commit_count + 1));
    end
    refresh_next[version] = (first + COMMIT_RESET_WORDS) % version_words[version];
  endtask

  // Offsets are a quarter ring cycle apart and start 2 ns after the answer is
  // seen, so that no reset falls on the ring monitor's sample, which would race
  // the clear of ring_out_valid.
  function automatic real commit_reset_offset(input int step);
    return 2.0 + real'(step) * ring_period / 4.0;
  endfunction

  task automatic test_commit_reset();
    real offset;
    real first_received;
    int lost;
    bit received;
    bring_up();
    offer(traffic.OFFER_BERNOULLI, LINE_RATE, 1, 60000);
    load_tables();

    lost = 0;
    first_received = -1.0;
    for (int step = 0; step < COMMIT_RESET_OFFSETS; step++) begin
      offset = commit_reset_offset(step);
      for (int phase = 0; phase < COMMIT_RESET_PHASES; phase++) begin
        commit_then_reset(0, offset, phase, received);
        if (!received)
          lost++;
        else if (first_received < 0.0)
          first_received = offset;
      end
    end
    $display("commit_reset: ring reset alone at %0d offsets in %0d phases, commit lost %0d times, first received at %0.1f ns",
             COMMIT_RESET_OFFSETS, COMMIT_RESET_PHASES, lost, first_received);

    for (int step = 0; step < COMMIT_RESET_OFFSETS; step++)
      commit_then_reset(1, commit_reset_offset(step), step % COMMIT_RESET_PHASES, received);
    $display("commit_reset: core reset alone at %0d offsets", COMMIT_RESET_OFFSETS);
    stop_and_drain();
    final_checks();
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [7:0] frames [64];
    int statuses [64];
    int status;
    int first_retry;
    int resume;
    logic [7:0] frame;
    logic [7:0] unmapped [6];
    int retired;
    bit early;
    int run_start;
    int run_length;
    logic [63:0] word;
    bring_up();
    offer(traffic.OFFER_BERNOULLI, LINE_RATE, 1, 62000);
    load_tables();

    // commits polled at once under line-rate traffic, with the retired
    // version inverted and restored after each drain
    $display("ring: commits under traffic");
    for (int i = 0; i < 3; i++)
      refresh(40, 1, 32'd0);

    // a commit while results are held back leaves walks of the retired version
    // queued in the slices. if the commit is reported drained before res_ready
    // rises, the retired root words are inverted at once, so that a walk still
    // waiting reads them and returns a wrong result.
    $display("ring: commit with results held back");
    traffic.wait_cycles(2000);
    traffic.ready_low = 1;
    traffic.wait_cycles(400);
    retired = current_version;
    write_root_base(1 - retired);
    versions_current = 2'b11;
    push_state();
    ring.commit_write(meta[2 + 1 - retired], status);
    commit_count++;
    early = 0;
    for (int i = 0; i < 15 && !early; i++) begin
      ring.read_reg(REG_COMMIT_STATUS, data);
      early = data[16] && data[15:8] == 8'(commit_count);
    end
    select_root_words(retired);
    if (early) begin
      $display("ring: commit %0d reported drained while results were held back", commit_count);
      write_selection(1);
      traffic.ready_low = 0;
    end else begin
      traffic.ready_low = 0;
      wait_drained(commit_count, 1 - retired, meta[2 + 1 - retired][1:0]);
      write_selection(1);
    end
    current_version = 1 - retired;
    versions_current = 2'b01 << current_version;
    push_state();
    traffic.wait_cycles(1000);
    write_selection(0);

    // unmapped and read-only registers
    unmapped = '{8'h03, 8'h0F, 8'h15, 8'h1F, 8'h29, 8'hFF};
    for (int i = 0; i < 6; i++) begin
      ring.read_raw(unmapped[i], status, data);
      if (status != ST_ERROR)
        fail($sformatf("read of unmapped register 0x%02h answered %s", unmapped[i], status_name(status)));
      ring.write_raw(unmapped[i], 32'h0, status);
      if (status != ST_ERROR)
        fail($sformatf("write to unmapped register 0x%02h answered %s", unmapped[i], status_name(status)));
    end
    ring.write_raw(REG_ID, 32'h0, status);
    if (status != ST_ERROR)
      fail($sformatf("write to ID answered %s", status_name(status)));
    ring.write_raw(REG_LOOKUPS, 32'h0, status);
    if (status != ST_ERROR)
      fail($sformatf("write to LOOKUPS answered %s", status_name(status)));

    // frames that are not requests to this station pass unchanged
    ring.push_frame(OP_READ, ST_REQUEST, 4'd2, REG_ID, 32'h1234_5678, frames[0]);
    ring.push_frame(OP_WRITE, ST_REQUEST, 4'd0, REG_SLICE_CTRL, 32'h0, frames[1]);
    ring.push_frame(2'd2, ST_REQUEST, STATION, REG_SLICE_CTRL, 32'h0, frames[2]);
    ring.push_frame(2'd3, ST_REQUEST, STATION, REG_ID, 32'hFFFF_FFFF, frames[3]);
    ring.push_frame(OP_WRITE, ST_DONE, STATION, REG_SLICE_CTRL, 32'h0, frames[4]);
    ring.push_frame(OP_READ, ST_ERROR, STATION, REG_ID, 32'hABCD_0123, frames[5]);
    ring.push_frame(OP_WRITE, ST_RETRY, STATION, REG_CONFIG, 32'h1, frames[6]);
    for (int i = 0; i < 7; i++)
      ring.wait_frame(frames[i], statuses[i], data);
    expect_register(REG_SLICE_STATUS, 32'h1111, 32'h1111, "slices in service after foreign frames");

    // crossing FIFO full behind a commit that waits for walks held by res_ready
    traffic.ready_low = 1;
    traffic.wait_cycles(600);
    ring.commit_write(meta[2 + 1 - current_version], status);
    commit_count++;
    versions_current = 2'b11;
    versions_loaded[1 - current_version] = 1'b1;
    push_state();
    ring.commit_write(meta[2 + current_version], status);
    commit_count++;
    find_run(current_version, run_start, run_length);
    if (run_length > 24)
      run_length = 24;
    ring.post_taddr(word_pointer(version_first[current_version] + run_start));
    for (int i = 0; i < run_length; i++) begin
      word = word_data(version_first[current_version] + run_start + i);
      ring.push_frame(OP_WRITE, ST_REQUEST, STATION, REG_TDATA, word[63:32], frames[2 * i]);
      ring.push_frame(OP_WRITE, ST_REQUEST, STATION, REG_TDATA, word[31:0], frames[2 * i + 1]);
    end
    first_retry = -1;
    for (int i = 0; i < 2 * run_length; i++) begin
      ring.wait_frame(frames[i], statuses[i], data);
      if (statuses[i] == ST_RETRY && first_retry < 0)
        first_retry = i;
      if (first_retry >= 0 && statuses[i] != ST_RETRY)
        fail($sformatf("TDATA write %0d answered %s after a retry", i, status_name(statuses[i])));
      if (statuses[i] == ST_ERROR)
        fail($sformatf("TDATA write %0d answered error", i));
    end
    $display("ring: first retry at TDATA write %0d of %0d", first_retry, 2 * run_length);
    if (first_retry < 0)
      fail($sformatf("%0d back-to-back table writes behind a waiting commit met no retry", 2 * run_length));
    traffic.ready_low = 0;

    // once the FIFO has drained, the lock alone must still refuse TDATA and COMMIT
    wait_drained(commit_count, current_version, meta[2 + current_version][1:0]);
    versions_current = 2'b01 << current_version;
    push_state();
    ring.read_reg(REG_RING_STATUS, data);
    if (first_retry >= 0 && !data[1])
      fail($sformatf("RING_STATUS 0x%08h: retry lock clear after a retry", data));
    if (data[0] || data[3])
      fail($sformatf("RING_STATUS 0x%08h: reset bit set with no reset", data));
    if (first_retry >= 0) begin
      ring.write_raw(REG_TDATA, word[63:32], status);
      if (status != ST_RETRY)
        fail($sformatf("TDATA under the retry lock answered %s", status_name(status)));
      ring.write_raw(REG_COMMIT, meta[2 + current_version], status);
      if (status != ST_RETRY)
        fail($sformatf("COMMIT under the retry lock answered %s", status_name(status)));
    end

    // restart the burst at the refused word
    resume = first_retry < 0 ? run_length : first_retry / 2;
    ring.forget_pointer();
    write_words(current_version, run_start + resume, run_length - resume, 0);
    ring.read_reg(REG_RING_STATUS, data);
    if (data[1])
      fail($sformatf("RING_STATUS 0x%08h: retry lock set after TADDR", data));
    if (data[0] || data[3])
      fail($sformatf("RING_STATUS 0x%08h: reset bit set with no reset", data));
    traffic.wait_cycles(500);
    refresh(0, 0, 32'd0);
    traffic.wait_cycles(500);
    stop_and_drain();
    final_checks();
  endtask

  // burst of slice 0, to which the others are compared
  longint unsigned same_cycle [1024];
  logic [15:0]     same_tag [1024];
  int              same_count = 0;

  task automatic same_burst(input int slice, input int count);
    int mismatches;
    logic [31:0] signature;
    traffic.wait_cycles(1);
    traffic.random_state = 32'h1234_5678;
    traffic.next_index = 0;
    traffic.keyed_only = 1;
    traffic.record_on = 1;
    traffic.record_count = 0;
    traffic.record_taken = 0;
    offer(traffic.OFFER_FULL, 0, 1, 40000);
    while (traffic.record_taken < count)
      traffic.wait_cycles(1);
    traffic.offer_mode = traffic.OFFER_OFF;
    while (traffic.in_flight > 0)
      traffic.wait_cycles(1);
    traffic.record_on = 0;
    traffic.keyed_only = 0;
    traffic.ready_rate = 65536;
    if (slice == 0) begin
      same_count = traffic.record_count;
      for (int i = 0; i < same_count; i++) begin
        same_cycle[i] = traffic.record_cycle[i];
        same_tag[i] = traffic.record_tag[i];
      end
      $display("gating: slice 0 returned %0d results, the last %0d cycles after the first header", same_count,
               same_cycle[same_count - 1]);
      signature = 32'd0;
      for (int i = 0; i < same_count; i++)
        signature = xorshift(signature ^ {same_tag[i], 16'(same_cycle[i])});
      if (signature != BURST_SIGNATURE)
        fail($sformatf("slice 0 burst signature 0x%08h, expected 0x%08h", signature, BURST_SIGNATURE));
      else
        $display("gating: slice 0 burst signature 0x%08h", signature);
      return;
    end
    if (traffic.record_count != same_count)
      fail($sformatf("slice %0d returned %0d results of the burst, slice 0 returned %0d", slice,
                     traffic.record_count, same_count));
    mismatches = 0;
    for (int i = 0; i < same_count && i < traffic.record_count; i++)
      if (traffic.record_cycle[i] != same_cycle[i] || traffic.record_tag[i] != same_tag[i]) begin
        if (mismatches == 0)
          fail($sformatf("slice %0d: result %0d is header %0d after %0d cycles, from slice 0 header %0d after %0d",
                         slice, i, traffic.record_tag[i], traffic.record_cycle[i], same_tag[i], same_cycle[i]));
        mismatches++;
      end
    if (mismatches > 0)
      $display("gating: slice %0d differs from slice 0 in %0d of %0d results", slice, mismatches, same_count);
  endtask

  task automatic test_gating();
    longint unsigned served [4];
    longint unsigned served_total;
    longint unsigned results_before;
    int version;
    bring_up();
    load_tables();
    traffic.wait_cycles(2000);

    // a burst after idle reaches every slice
    $display("gating: burst after idle");
    for (int s = 0; s < 4; s++)
      served[s] = traffic.slice_results[s];
    burst(400);
    for (int s = 0; s < 4; s++)
      if (traffic.slice_results[s] == served[s])
        fail($sformatf("slice %0d served none of a burst after idle", s));

    // a burst of keys after idle while results are held back, so that only
    // the results themselves can open the gate of the result path
    $display("gating: burst after idle with res_ready low");
    traffic.wait_cycles(2000);
    traffic.ready_low = 1;
    traffic.keyed_only = 1;
    served_total = traffic.taken;
    offer(traffic.OFFER_FULL, 0, 1, 65536);
    while (traffic.taken < served_total + 60)
      traffic.wait_cycles(1);
    traffic.offer_mode = traffic.OFFER_OFF;
    traffic.keyed_only = 0;
    traffic.wait_cycles(300);
    stop_and_drain();

    // root words written while every slice is idle
    $display("gating: root words written while idle");
    version = 1 - current_version;
    select_root_words(version);
    if (selection_count == 0)
      fail("no root words found for the idle writes");
    offer(traffic.OFFER_BERNOULLI, LINE_RATE, 1, 65536);
    write_selection(1);
    stop_and_drain();
    traffic.wait_cycles(1000);
    write_selection(0);
    write_root_base(version);
    publish(version, 32'd0);
    traffic.wait_cycles(1000);

    // one result held for res_ready after idle
    $display("gating: one result held back");
    results_before = traffic.results;
    traffic.ready_low = 1;
    served_total = traffic.taken;
    offer(traffic.OFFER_FULL, 0, 1, 65536);
    while (traffic.taken < served_total + 1)
      traffic.wait_cycles(1);
    traffic.offer_mode = traffic.OFFER_OFF;
    traffic.wait_cycles(300);
    traffic.ready_low = 0;
    traffic.wait_cycles(100);
    if (traffic.results != results_before + 1)
      fail($sformatf("%0d results for one header held back", traffic.results - results_before));

    // The slices are copies of one design, so the same burst from reset must
    // return from each slice alone with the same timing. Tables are kept
    // through the core reset.
    $display("gating: the same burst in each slice alone");
    core_reset(200.0);
    recover_core(0);
    write_root_base(1);
    publish(1, 32'd0);
    write_root_base(0);
    publish(0, 32'd0);
    for (int s = 0; s < 4; s++) begin
      $display("gating: slice %0d alone", s);
      set_slices(4'h1 << s);
      traffic.allow_slices(4'h1 << s);
      served[s] = traffic.slice_results[s];
      traffic.wait_cycles(500);
      same_burst(s, 300);
      if (traffic.slice_results[s] == served[s])
        fail($sformatf("slice %0d served nothing while alone in service", s));
    end
    set_slices(4'hF);
    traffic.allow_slices(4'hF);

    // results throttled while headers are offered at full rate
    $display("gating: results throttled");
    traffic.age_limit = AGE_LIMIT;
    traffic.age_max = 0;
    offer(traffic.OFFER_FULL, 0, 1, 8192);
    traffic.wait_cycles(20000);
    stop_and_drain();
    traffic.age_limit = 0;
    $display("gating: oldest result %0d cycles", traffic.age_max);

    // results held back for long stretches
    $display("gating: res_ready held low");
    offer(traffic.OFFER_BERNOULLI, LINE_RATE, 1, 65536);
    for (int i = 0; i < 4; i++) begin
      traffic.ready_low = 1;
      traffic.wait_cycles(1500);
      traffic.ready_low = 0;
      traffic.wait_cycles(1000);
    end
    stop_and_drain();
    for (int s = 0; s < 4; s++)
      served[s] = traffic.slice_results[s];
    burst(600);
    for (int s = 0; s < 4; s++)
      if (traffic.slice_results[s] == served[s])
        fail($sformatf("slice %0d served none of a burst after res_ready was held low", s));

    // walks of a single read with results throttled, so that every slot is
    // done whenever its slice can hand a result over
    $display("gating: single-read walks, results throttled");
    build_miss_probe();
    publish_probe(32'd0);
    traffic.probes_only = 1;
    traffic.age_limit = AGE_LIMIT;
    traffic.age_max = 0;
    offer(traffic.OFFER_FULL, 0, 0, 8192);
    traffic.wait_cycles(12000);
    stop_and_drain();
    traffic.age_limit = 0;
    traffic.probes_only = 0;
    $display("gating: oldest single-read result %0d cycles", traffic.age_max);
    final_checks();
  endtask

  localparam int BIST_CYCLES = 10240;

  // the time from the start to done includes the crossing and the snapshot
  // delay, up to about 400 cycles
  task automatic run_bist(input int target, input logic [3:0] inject, input int writes_during,
                          output logic [31:0] result);
    logic [31:0] data;
    realtime start;
    real cycles;
    ring.write_reg(REG_BIST_CTRL, {20'd0, inject, 3'd0, 1'b1, 2'd0, 2'(target)});
    start = $realtime;
    wait_us(2.0);
    if (writes_during > 0)
      write_words(1 - current_version, 0, writes_during, 0);
    wait_register(REG_SLICE_STATUS, 32'h1_0000 | (32'h4 << (4 * target)), 32'h1_0000, 1000, "BIST done", data);
    cycles = ($realtime - start) / clk_period;
    $display("bist: slice %0d done after %0.0f cycles", target, cycles);
    if (cycles < real'(BIST_CYCLES) || cycles > real'(BIST_CYCLES + 400))
      fail($sformatf("BIST of slice %0d seen done %0.0f cycles after its start, expected %0d", target, cycles,
                     BIST_CYCLES));
    if (data[31:28] != 4'(target) || !data[4 * target + 1] || data[4 * target])
      fail($sformatf("SLICE_STATUS 0x%08h after BIST of slice %0d", data, target));
    ring.read_reg(REG_BIST_RESULT, result);
  endtask

  task automatic expect_stale(input int target, input string what);
    logic [31:0] data;
    wait_us(2.0);
    ring.read_reg(REG_SLICE_STATUS, data);
    if (!data[4 * target + 1] || data[4 * target])
      fail($sformatf("SLICE_STATUS 0x%08h: slice %0d not stale %s", data, target, what));
    else
      $display("bist: slice %0d stale at commit %0d (full reload %0d) %s, SLICE_STATUS 0x%08h", target, commit_count,
               commit_flags[2], what, data);
  endtask

  task automatic expect_fresh(input int target, input string what);
    logic [31:0] data;
    wait_us(2.0);
    ring.read_reg(REG_SLICE_STATUS, data);
    if (data[4 * target + 1])
      fail($sformatf("SLICE_STATUS 0x%08h: slice %0d stale %s", data, target, what));
    else
      $display("bist: slice %0d fresh at commit %0d (full reload %0d) %s, SLICE_STATUS 0x%08h", target, commit_count,
               commit_flags[2], what, data);
  endtask

  task automatic expect_bist_pass(input int target, input logic [31:0] data);
    if (data != 32'd0)
      fail($sformatf("BIST_RESULT 0x%08h: a bank fails after a run of slice %0d without injection", data, target));
    else
      $display("bist: slice %0d passed March C- in banks 0 to 3, BIST_RESULT 0x%08h", target, data);
  endtask

  // Half the line rate is below what two slices carry on all-IPv6 traffic in
  // either product, so the three slices left in service must keep up with it.
  // The scoreboard fails any result from the slice in BIST.
  task automatic expect_served_around(input int target);
    if (traffic.window_taken() + 16 < traffic.window_offered())
      fail($sformatf("%0d headers offered and %0d taken while slice %0d ran BIST", traffic.window_offered(),
                     traffic.window_taken(), target));
    else
      $display("bist: slice %0d in BIST for %0d cycles, %0.2f Mpps offered, %0.2f Mpps taken, %s", target,
               traffic.window_cycles(), mpps(traffic.window_offered(), traffic.window_cycles()),
               mpps(traffic.window_taken(), traffic.window_cycles()),
               $sformatf("lookups by slice %0d %0d %0d %0d", traffic.window_slice(0), traffic.window_slice(1),
                         traffic.window_slice(2), traffic.window_slice(3)));
  endtask

  // The target and its partner are tested together, so that a full reload
  // must return one of them and keep the other stale.
  task automatic test_bist();
    logic [31:0] data;
    int target;
    int partner;
    int bank;
    logic [3:0] others;
    int enabled_at;
    longint unsigned served;
    longint unsigned results;
    target = int'(seed % 4);
    partner = target ^ 2;
    bank = int'((3 * seed + 1) % 4);
    others = 4'hF ^ (4'h1 << target) ^ (4'h1 << partner);
    bring_up();
    load_tables();
    offer(traffic.OFFER_BERNOULLI, LINE_RATE / 2, 1, 65536);
    traffic.wait_cycles(300);

    // refused while the slice is in service
    ring.write_reg(REG_BIST_CTRL, 32'h10 | target);
    wait_us(2.0);
    ring.read_reg(REG_SLICE_STATUS, data);
    if (!data[17])
      fail($sformatf("SLICE_STATUS 0x%08h: BIST start on a slice in service not rejected", data));
    if (data[4 * target + 1] || data[4 * target + 2] || !data[4 * target])
      fail($sformatf("SLICE_STATUS 0x%08h: rejected BIST start changed slice %0d", data, target));

    // both out of service and tested
    ring.write_reg(REG_SLICE_CTRL, {28'd0, others});
    wait_register(REG_SLICE_STATUS, (32'h9 << (4 * target)) | (32'h9 << (4 * partner)),
                  (32'h8 << (4 * target)) | (32'h8 << (4 * partner)), 100, "slices empty", data);
    traffic.allow_slices(others);
    run_bist(partner, 4'd0, 0, data);
    expect_bist_pass(partner, data);
    write_words(1 - current_version, 0, 8, 0);
    wait_us(2.0);
    run_bist(target, 4'd0, 0, data);
    expect_bist_pass(target, data);

    // the partner's run ended before every write since the last commit, the
    // target's started after some of them
    ring.write_reg(REG_SLICE_CTRL, {28'd0, 4'hF ^ (4'h1 << target)});
    traffic.allow_slices(4'hF ^ (4'h1 << target));
    refresh(0, 0, 32'h4);
    expect_stale(target, "after a full reload that includes writes made before its BIST");
    expect_fresh(partner, "after a full reload made wholly after its BIST");

    // a run with one bank inverted and table writes during it, while the
    // other three slices carry the traffic
    traffic.open_window();
    run_bist(target, 4'h1 << bank, 8, data);
    expect_served_around(target);
    if (data != 32'h1 << (4 * target + bank))
      fail($sformatf("BIST_RESULT 0x%08h: expected only bank %0d of slice %0d to fail", data, bank, target));
    else
      $display("bist: slice %0d failed in injected bank %0d and passed in the other three, BIST_RESULT 0x%08h",
               target, bank, data);
    refresh(0, 0, 32'h4);
    expect_stale(target, "after a full reload that includes writes made during BIST");

    // a commit without full reload, then the slice enabled while stale
    refresh(0, 0, 32'd0);
    ring.write_reg(REG_SLICE_CTRL, 32'hF);
    enabled_at = commit_count;
    expect_stale(target, "after a commit without full reload and SLICE_CTRL 0xF");
    served = traffic.slice_results[target];
    results = traffic.results;
    traffic.wait_cycles(1000);
    if (traffic.slice_results[target] != served)
      fail($sformatf("slice %0d served %0d lookups while stale", target, traffic.slice_results[target] - served));
    else
      $display("bist: slice %0d served none of %0d results in 1000 cycles while stale with its SLICE_CTRL bit set",
               target, traffic.results - results);

    // full reload returns it, from the commit on
    traffic.allow_slices(4'hF);
    refresh(0, 0, 32'h4);
    wait_register(REG_SLICE_STATUS, 32'h3 << (4 * target), 32'h1 << (4 * target), 50, "slice back in service", data);
    if ((data & (32'h3 << (4 * target))) == (32'h1 << (4 * target)))
      $display("bist: slice %0d in service at commit %0d (full reload %0d), its SLICE_CTRL bit set since commit %0d, %s",
               target, commit_count, commit_flags[2], enabled_at, $sformatf("SLICE_STATUS 0x%08h", data));
    stop_and_drain();
    for (int s = 0; s < 2; s++) begin
      set_slices(4'h1 << (s == 0 ? target : partner));
      traffic.allow_slices(4'h1 << (s == 0 ? target : partner));
      served = traffic.slice_results[s == 0 ? target : partner];
      burst(traffic.header_count < 400 ? traffic.header_count : 400);
      if (traffic.slice_results[s == 0 ? target : partner] == served)
        fail($sformatf("slice %0d served nothing after its full reload", s == 0 ? target : partner));
      else
        $display("bist: slice %0d alone served %0d lookups after commit %0d (full reload %0d)", s == 0 ? target : partner,
                 traffic.slice_results[s == 0 ? target : partner] - served, commit_count, commit_flags[2]);
    end

    // words left by the last run, read through a probe table
    $display("bist: background left in slice %0d", target);
    set_slices(4'h1 << target);
    traffic.allow_slices(4'h1 << target);
    build_bist_probe();
    publish_probe(32'h4);
    served = traffic.slice_results[target];
    send_probes(traffic.probe_count);
    if (traffic.slice_results[target] - served != longint'(traffic.probe_count))
      fail($sformatf("slice %0d returned %0d correct results of %0d probes of the BIST background", target,
                     traffic.slice_results[target] - served, traffic.probe_count));
    else
      $display("bist: slice %0d row %0d holds the final checkerboard in banks 0 to 3, %0d probe results correct",
               target, bist_row, traffic.probe_count);
    set_slices(4'hF);
    traffic.allow_slices(4'hF);
    final_checks();
  endtask

  // end of run
  task automatic final_checks();
    logic [31:0] data;
    longint unsigned parity;
    stop_and_drain();
    wait_us(2.0);
    ring.read_reg(REG_LOOKUPS, data);
    if (data != 32'(traffic.results_since_reset))
      fail($sformatf("LOOKUPS reads %0d, %0d results were taken since core reset", data,
                     traffic.results_since_reset));
    parity = traffic.parity_since_reset - parity_cleared;
    ring.read_reg(REG_PERR_LOG, data);
    if (data[31:16] != 16'(parity) || data[13] != (parity > 0) || (parity > 0 && data[10:0] != meta[7][10:0]))
      fail($sformatf("PERR_LOG reads 0x%08h, %0d results with parity set since it was cleared", data, parity));
  endtask

  task automatic finish_run();
    $display("headers %0d, results %0d, parity %0d, table misses %0d, no key %0d, frames %0d, lost %0d",
             traffic.taken, traffic.results, traffic.parity_results, traffic.notable_results,
             traffic.nokey_results, ring.frames_sent, ring.frames_lost);
    $display("slice results %0d %0d %0d %0d", traffic.slice_results[0], traffic.slice_results[1],
             traffic.slice_results[2], traffic.slice_results[3]);
    $display("FIGURE cycles %0d", traffic.cycles);
    // a failed run also ends with an error, so that its exit status shows it
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
      $error("the bench found %0d errors", total_errors());
    end
    $finish;
  endtask

endmodule
