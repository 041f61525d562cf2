module small_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0]     write_ptr;
  logic [POINTER_BITS-1:0]     read_ptr;
  logic [POINTER_BITS:0]       count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  assign not_empty = count != '0;
  assign head = entry[read_ptr];

  // the sender holds one credit per entry
  overflow : assert property (@(posedge clk) disable iff (!rst_n) push |-> (count != (POINTER_BITS + 1)'(DEPTH) || pop));
  underflow : assert property (@(posedge clk) disable iff (!rst_n) pop |-> not_empty);

endmodule
