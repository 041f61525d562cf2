module lpm_sync #(
  parameter int WIDTH = 1,
  // at least 2
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // every stage ahead of the last is named first, and first[0] takes d
  logic [STAGES-2:0][WIDTH-1:0] first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      q <= '0;
    end else begin
      first[0] <= d;
      for (int s = 1; s < STAGES - 1; s++) begin
        first[s] <= first[s - 1];
      end
      q <= first[STAGES - 2];
    end
  end

endmodule
