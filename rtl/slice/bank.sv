module bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic [8:0]  bist_address,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_value,
  input  logic        bist_checkerboard,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [63:0] sram_data;
  logic [63:0] pattern;
  logic        read_issued;
  logic        check_issued;
  logic        check;
  logic [1:0]  expect_issued;
  logic [1:0]  expect_read;
  logic [63:0] expected;

  // bist pattern
  // The checkerboard flips with the row parity and the column parity, so
  // bit j of row a holds value ^ a[0] ^ j[0].
  always_comb begin
    for (int column = 0; column < 64; column++) begin
      pattern[column] = bist_value ^ (bist_checkerboard & (bist_address[0] ^ column[0]));
    end
  end

  lpm_sram sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .dout      (sram_data),
    .bist_en   (bist_enable),
    .bist_men  (bist_write || bist_read),
    .bist_wen  (bist_write),
    .bist_ren  (bist_read),
    .bist_addr (bist_address),
    .bist_din  (pattern)
  );

  // bank read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (men && ren) || bist_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= sram_data;
    end
  end

  // bist compare
  // The expected even and odd column bits travel with the read and meet its
  // data in the bank read register two cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issued <= 1'b0;
      check <= 1'b0;
      expect_issued <= 2'b00;
      expect_read <= 2'b00;
    end else begin
      check_issued <= bist_read;
      check <= check_issued;
      if (bist_read) begin
        expect_issued[0] <= pattern[0];
        expect_issued[1] <= pattern[1];
      end
      if (check_issued) begin
        expect_read <= expect_issued;
      end
    end
  end

  assign expected = {32{expect_read}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check && read_data != expected) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
