module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             busy
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             main_load;
  logic             skid_next;

  // in_ready comes from a flop, so one more word fits in the skid register
  assign take = in_valid & in_ready;
  assign main_load = !out_valid | out_ready;
  assign skid_next = main_load ? 1'b0 : (skid_valid | take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= skid_valid | take;
      end
      skid_valid <= skid_next;
      in_ready <= open & !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && skid_valid) begin
      out_data <= skid_data;
    end else if (main_load && take) begin
      out_data <= in_data;
    end
    if (!main_load && take) begin
      skid_data <= in_data;
    end
  end

  assign busy = out_valid | skid_valid | !in_ready;

endmodule
