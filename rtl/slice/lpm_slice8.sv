module lpm_slice8 #(
  // the engine count is the partition's own parameter, so the top gives no override
  parameter int ENGINES = 2
)
`include "lpm_slice_body.svh"
endmodule
