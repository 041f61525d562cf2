`timescale 1ns/1ps

module lpm_sram_switch_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [8:0]  addr = 9'd0;
  logic [63:0] din = 64'd0;
  wire  [63:0] dout;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = 9'd0;
  logic [63:0] bist_din = 64'd0;

  bit          running = 1'b0;
  string       plant = "none";
  int          edges = 0;

  lpm_sram dut (.*);

  always #4 if (running) clk = ~clk;

  always @(posedge clk)
    edges++;

  // one edge: a write on the port that each select names
  task automatic edge_with(input logic enable, input logic functional, input logic bist);
    @(negedge clk);
    bist_en = enable;
    men = functional;
    wen = functional;
    addr = addr + 9'd1;
    din = ~din;
    bist_men = bist;
    bist_wen = bist;
    bist_addr = bist_addr + 9'd1;
    bist_din = ~bist_din;
  endtask

  // A switch in the given direction. The plant takes away the quiet edge
  // before or after it.
  task automatic switch_to(input logic enable, input string direction);
    edge_with(!enable, enable, !enable);
    if (plant == {"before_", direction})
      edge_with(!enable, enable, !enable);
    else
      edge_with(!enable, 1'b0, 1'b0);
    if (plant == {"after_", direction})
      edge_with(enable, !enable, enable);
    else
      edge_with(enable, 1'b0, 1'b0);
    edge_with(enable, !enable, enable);
  endtask

  initial begin
    void'($value$plusargs("plant=%s", plant));

    // reset released with the clock stopped, as in test mode
    #2 rst_n = 1'b0;
    #200 rst_n = 1'b1;
    #8 running = 1'b1;

    edge_with(1'b0, 1'b0, 1'b0);
    edge_with(1'b0, 1'b1, 1'b0);
    switch_to(1'b1, "rise");
    switch_to(1'b0, "fall");
    edge_with(1'b0, 1'b0, 1'b0);
    @(negedge clk);
    $display("switch: plant %s, %0d edges", plant, edges);
    $display("SWITCH DONE");
    $finish;
  end

endmodule
