`timescale 1ns/1ps

package lpm_sram_pkg;

  bit              check_on = 0;
  int              found [4][4] = '{default: 0};
  logic            select [4][4] = '{default: 1'b0};
  logic            bist_select [4][4] = '{default: 1'b0};
  longint unsigned edges = 0;
  longint unsigned selects = 0;

  function automatic void fail(input string message);
    lpm_tb_pkg::sram_errors++;
    if (lpm_tb_pkg::sram_errors <= 40)
      $display("ERROR %0t sram: %s", $time, message);
  endfunction

endpackage

module lpm_sram_monitor (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);
  import lpm_sram_pkg::*;

  string path;
  int    slice = -1;
  int    bank = -1;
  logic  last_bist_en = 1'b0;
  logic  last_select = 1'b0;
  bit    seen = 0;

  function automatic int index_after(input string text, input string name);
    int found_at;
    byte digit;
    found_at = -1;
    for (int i = 0; i + name.len() < text.len(); i++)
      if (text.substr(i, i + name.len() - 1) == name) begin
        digit = text[i + name.len()];
        if (digit >= "0" && digit <= "3")
          found_at = int'(digit - "0");
      end
    return found_at;
  endfunction

  // the RTL path holds g_slice[s] and memory[b], a netlist u_g_slice[s] or
  // u_memory[b]
  initial begin
    path = $sformatf("%m");
    slice = index_after(path, "slice[");
    bank = index_after(path, "memory[");
    if (slice < 0 || bank < 0) begin
      fail($sformatf("no slice and bank in the path %s", path));
    end else begin
      found[slice][bank]++;
      select[slice][bank] = men;
      bist_select[slice][bank] = bist_men;
    end
  end

  always @(men or bist_men)
    if (slice >= 0 && bank >= 0) begin
      select[slice][bank] = men;
      bist_select[slice][bank] = bist_men;
    end

  // select only for an access, only on the port in use, and a quiet edge on
  // both sides of a port switch
  always @(posedge clk) begin
    if (!check_on) begin
      seen = 0;
    end else begin
      edges++;
      if (men !== 1'b0) begin
        selects++;
        if (wen !== 1'b1 && ren !== 1'b1)
          fail($sformatf("slice %0d bank %0d: A_MEN %b with A_WEN %b and A_REN %b", slice, bank, men, wen, ren));
        if (bist_en !== 1'b0)
          fail($sformatf("slice %0d bank %0d: A_MEN %b while A_BIST_EN is %b", slice, bank, men, bist_en));
      end
      if (bist_men !== 1'b0) begin
        selects++;
        if (bist_wen !== 1'b1 && bist_ren !== 1'b1)
          fail($sformatf("slice %0d bank %0d: A_BIST_MEN %b with A_BIST_WEN %b and A_BIST_REN %b", slice, bank,
                         bist_men, bist_wen, bist_ren));
        if (bist_en !== 1'b1)
          fail($sformatf("slice %0d bank %0d: A_BIST_MEN %b while A_BIST_EN is %b", slice, bank, bist_men, bist_en));
      end
      if (seen && bist_en !== last_bist_en && (last_select || men !== 1'b0 || bist_men !== 1'b0))
        fail($sformatf("slice %0d bank %0d: A_BIST_EN changed to %b next to a selected edge", slice, bank, bist_en));
      seen = 1;
    end
    last_bist_en = bist_en;
    last_select = men !== 1'b0 || bist_men !== 1'b0;
  end

endmodule

module lpm_sram_watch (
  input logic clk,
  input logic rst_n
);
  import lpm_sram_pkg::*;

  localparam int BIST_CYCLES = 10240;

  bit              watch_running = 0;
  int              watched = -1;
  int              running = -1;
  longint unsigned idle_cycles = 0;
  longint unsigned idle_selected = 0;

  initial
    watch_running = $test$plusargs("sram_watch_running");

  // pins are judged while rst_n is high after a core reset
  initial begin
    forever begin
      wait (rst_n === 1'b0);
      check_on = 0;
      wait (rst_n === 1'b1);
      check_on = 1;
    end
  end

  initial begin
    int macros;
    wait (rst_n === 1'b1);
    macros = 0;
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 4; b++)
        if (found[s][b] != 1)
          fail($sformatf("%0d monitors at slice %0d bank %0d, expected 1", found[s][b], s, b));
        else
          macros++;
    if (macros == 16)
      $display("sram: 16 macros watched");
  end

  // Every core cycle of the window counts, whether the slice clock runs or
  // not. The bad-input run watches the slice that runs BIST instead.
  always @(negedge clk) begin
    if (watched < 0 && lpm_tb_pkg::idle_slice >= 0) begin
      watched = watch_running ? lpm_tb_pkg::idle_running : lpm_tb_pkg::idle_slice;
      running = lpm_tb_pkg::idle_running;
      idle_cycles = 0;
      idle_selected = 0;
    end else if (watched >= 0 && lpm_tb_pkg::idle_slice < 0) begin
      if (idle_cycles < BIST_CYCLES)
        fail($sformatf("slice %0d watched for %0d cycles, fewer than one BIST run", watched, idle_cycles));
      else if (idle_selected == 0)
        $display("sram: slice %0d idle for %0d cycles while slice %0d ran BIST, no A_MEN or A_BIST_MEN high",
                 watched, idle_cycles, running);
      watched = -1;
    end
    if (watched >= 0) begin
      idle_cycles++;
      for (int b = 0; b < 4; b++)
        if (select[watched][b] !== 1'b0 || bist_select[watched][b] !== 1'b0) begin
          if (idle_selected == 0)
            fail($sformatf("slice %0d idle, and bank %0d has A_MEN %b, A_BIST_MEN %b", watched, b,
                           select[watched][b], bist_select[watched][b]));
          idle_selected++;
        end
    end
  end

  final
    if (lpm_tb_pkg::sram_errors == 0)
      $display("sram: %0d clock edges checked, %0d selects, each for a read or write on its own port", edges, selects);

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist lpm_sram_monitor sram_monitor (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);

bind kelpfish_lpm_tb lpm_sram_watch sram_watch (
  .clk   (clk),
  .rst_n (rst_n)
);
