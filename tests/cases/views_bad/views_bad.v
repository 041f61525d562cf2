module views_bad (clk,
    rst_n,
    data_in,
    data_out,
    ready,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input [3:0] data_in;
 output [1:0] data_out;
 output ready;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 sg13g2_buf_1 out_buffer (.A(data_in[0]),
    .X(ready));
endmodule
