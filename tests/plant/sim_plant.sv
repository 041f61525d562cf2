`timescale 1ns/1ps

module sim_plant;

  string kind = "concurrent";
  logic  tick = 1'b0;
  logic  planted = 1'b0;

  // one failed check 100 ns into the run, of the kind that +plant names
  initial begin
    void'($value$plusargs("plant=%s", kind));
    #100;
    case (kind)
      "immediate": planted_immediate : assert (tick === 1'b1);
      "error":     $error("planted error");
      "fatal":     $fatal(1, "planted fatal");
      default: begin
        planted = 1'b1;
        #1 tick = 1'b1;
        #1 tick = 1'b0;
        planted = 1'b0;
      end
    endcase
  end

  planted_concurrent : assert property (@(posedge tick) !planted);

endmodule

// A runner's bad-input case adds this file to its sources. A level whose top
// is not kelpfish_lpm names its own with PLANT_TOP.
`ifndef PLANT_TOP
`define PLANT_TOP kelpfish_lpm
`endif

bind `PLANT_TOP sim_plant plant ();
