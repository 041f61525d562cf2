module lpm_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  RM_IHPSG13_1P_512x64_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // select only for an access, and only on the port in use
  functional_select : assert property (@(posedge clk) disable iff (!rst_n) men |-> (wen || ren) && !bist_en);
  bist_select : assert property (@(posedge clk) disable iff (!rst_n) bist_men |-> (bist_wen || bist_ren) && bist_en);

  // quiet cycle on both sides of a port switch
  // Both edges compared must be out of reset. After a reset with the clock
  // stopped, the first edge has no earlier sample, and a four-state
  // simulator compares with unknown values there.
  port_switch : assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $changed(bist_en) |-> !(men || bist_men) && !$past(men || bist_men));

endmodule
