module lpm_slice #(
  parameter int ENGINES = 4
)
`include "lpm_slice_body.svh"
endmodule
