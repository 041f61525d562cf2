module hdr_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ports_open,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [527:0] hdr_window,
  input  logic [15:0]  hdr_tag,
  input  logic [4:0]   hdr_port,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [527:0] out_window,
  output logic [15:0]  out_tag,
  output logic [4:0]   out_port,

  output logic         busy
);

  skid_buffer #(.WIDTH(549)) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .open      (ports_open),
    .in_valid  (hdr_valid),
    .in_ready  (hdr_ready),
    .in_data   ({hdr_window, hdr_tag, hdr_port}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_window, out_tag, out_port}),
    .busy      (busy)
  );

endmodule
