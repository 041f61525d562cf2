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

bind kelpfish_lpm lpm_cell_census #(.LEVEL("kelpfish_lpm")) lpm_cell_census ();
bind lpm_slice lpm_cell_census #(.LEVEL("lpm_slice")) lpm_cell_census ();
