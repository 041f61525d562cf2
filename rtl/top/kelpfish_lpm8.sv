`define KELPFISH_LPM_SLICE lpm_slice8
`define KELPFISH_LPM_ID 32'h4B4C5038
`define KELPFISH_LPM_THRESHOLD 5'd6
module kelpfish_lpm8
`include "kelpfish_lpm_body.svh"
endmodule
`undef KELPFISH_LPM_SLICE
`undef KELPFISH_LPM_ID
`undef KELPFISH_LPM_THRESHOLD
