`timescale 1ns/1ps

module lpm_cell_census #(
  parameter string LEVEL = ""
);

  int    cells = 0;
  string path;
  int    last;

  // every bound cell has counted itself at time 0
  initial begin
    #1;
    path = $sformatf("%m");
    last = path.len() - 1;
    while (last > 0 && path[last] != ".")
      last--;
    path = path.substr(0, last - 1);
    $display("gate-flat: %s %s holds %0d census cells", LEVEL, path, cells);
  end

endmodule

// The script binds this into the netlists' cell types without logic. The upward
// name reaches the census of the nearest slice, or of the top for its own cells.
module lpm_cell_count;

  initial
    lpm_cell_census.cells++;

endmodule

// the product comes from the bench define of the design file
`define LPM_CENSUS_TOP_24 kelpfish_lpm
`define LPM_CENSUS_TOP_8 kelpfish_lpm8
`define LPM_CENSUS_SLICE_24 lpm_slice
`define LPM_CENSUS_SLICE_8 lpm_slice8
`define LPM_CENSUS_TOP(ports) `LPM_CENSUS_TOP_``ports
`define LPM_CENSUS_SLICE(ports) `LPM_CENSUS_SLICE_``ports
`define LPM_CENSUS_NAME(name) `"name`"
bind `LPM_CENSUS_TOP(`KELPFISH_PORTS) lpm_cell_census #(.LEVEL(`LPM_CENSUS_NAME(`LPM_CENSUS_TOP(`KELPFISH_PORTS))))
  lpm_cell_census ();
bind `LPM_CENSUS_SLICE(`KELPFISH_PORTS) lpm_cell_census #(.LEVEL(`LPM_CENSUS_NAME(`LPM_CENSUS_SLICE(`KELPFISH_PORTS))))
  lpm_cell_census ();
