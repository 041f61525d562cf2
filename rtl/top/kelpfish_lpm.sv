`define KELPFISH_LPM_SLICE lpm_slice
`define KELPFISH_LPM_ID 32'h4B4C504D
`define KELPFISH_LPM_THRESHOLD 5'd12
module kelpfish_lpm
`include "kelpfish_lpm_body.svh"
endmodule
`undef KELPFISH_LPM_SLICE
`undef KELPFISH_LPM_ID
`undef KELPFISH_LPM_THRESHOLD
