`timescale 1ns/1ps

module kelpfish_lpm_xprop_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         hdr_valid = 1'b0;
  wire          hdr_ready;
  logic [639:0] hdr_data = 'x;
  logic [15:0]  hdr_tag = 'x;
  logic [4:0]   hdr_port = 'x;
  wire          res_valid;
  logic         res_ready = 1'b1;
  wire  [15:0]  res_tag;
  wire  [39:0]  res_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [15:0]  ring_in_data = 'x;
  wire          ring_out_valid;
  wire          ring_out_sof;
  wire  [15:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = 'x;
  wire  [11:0]  scan_out;

  // the product comes from the bench define of the design file
  `define LPM_XPROP_DUT_24 kelpfish_lpm
  `define LPM_XPROP_DUT_8 kelpfish_lpm8
  `define LPM_XPROP_DUT(ports) `LPM_XPROP_DUT_``ports
  `LPM_XPROP_DUT(`KELPFISH_PORTS) dut (.*);

  // The ring clock runs at a phase of its own, as it is asynchronous to clk.
  always #4 clk = ~clk;
  initial begin
    #7;
    forever #20 ring_clk = ~ring_clk;
  end

  int errors = 0;
  int checked = 0;
  int results = 0;
  int beats = 0;
  bit checking = 0;

  task automatic unknown(input string name);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t %s is unknown", $time, name);
  endtask

  task automatic finish(input string reason);
    $display("XPROP %0d core cycles checked, %0d results, %0d ring beats, %0d unknown outputs",
             checked, results, beats, errors);
    if (errors != 0 || results == 0 || beats == 0 || reason != "")
      $error("XPROP FAIL %s", reason);
    else
      $display("XPROP PASS");
    $finish;
  endtask

  // control outputs, and data outputs while their valid is high
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(hdr_ready))
        unknown("hdr_ready");
      if ($isunknown(res_valid))
        unknown("res_valid");
      if ($isunknown(scan_out))
        unknown("scan_out");
      if (res_valid === 1'b1) begin
        results++;
        if ($isunknown(res_tag))
          unknown("res_tag");
        if ($isunknown(res_data))
          unknown("res_data");
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid))
        unknown("ring_out_valid");
      if ($isunknown(ring_out_sof))
        unknown("ring_out_sof");
      if (ring_out_valid === 1'b1) begin
        beats++;
        if ($isunknown(ring_out_data))
          unknown("ring_out_data");
      end
    end
  end

  // Data inputs are unknown whenever their valid is low. Control inputs,
  // ring_in_sof among them, are always known, because the station forwards
  // ring_in_sof unchanged into empty slots.
  task automatic send_headers(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      hdr_valid = 1'b1;
      for (int word = 0; word < 20; word++)
        hdr_data[32 * word +: 32] = $urandom;
      hdr_data[639 - 96 -: 16] = (i % 2) ? 16'h86DD : 16'h0800;
      hdr_tag = i;
      hdr_port = i % 26;
      do @(posedge clk); while (hdr_ready !== 1'b1);
      @(negedge clk);
      hdr_valid = 1'b0;
      hdr_data = 'x;
      hdr_tag = 'x;
      hdr_port = 'x;
    end
  endtask

  // read of ID at station 1
  task automatic ring_read;
    logic [15:0] frame [3];
    frame[0] = {2'd0, 2'd0, 4'd1, 8'h00};
    frame[1] = 16'd0;
    frame[2] = 16'd0;
    for (int beat = 0; beat < 3; beat++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_sof = (beat == 0);
      ring_in_data = frame[beat];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = 'x;
  endtask

  initial begin
    // both resets from power-up, held for the specified 200 ns
    // +no_reset leaves them high from the start, so nothing is ever reset.
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    repeat (2) @(posedge clk);
    checking = 1;
    #200;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (40) @(posedge clk);
    fork
      send_headers(24);
      begin
        repeat (3) ring_read;
      end
    join
    repeat (100) @(posedge clk);

    // core reset alone in mid-traffic
    fork
      send_headers(8);
      begin
        repeat (3) @(posedge clk);
        rst_n = 1'b0;
        #200;
        rst_n = 1'b1;
      end
    join
    repeat (40) @(posedge clk);
    send_headers(8);
    ring_read;
    repeat (100) @(posedge clk);

    finish("");
  end

  initial begin
    #200000;
    finish("the testbench hung");
  end

endmodule
