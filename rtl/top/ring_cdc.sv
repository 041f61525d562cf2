module ring_cdc #(
  parameter int STATUS_WIDTH = 121
) (
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    write_valid,
  input  logic [3:0]              write_register,
  input  logic [31:0]             write_data,
  output logic                    full,
  output logic                    snapshot_valid,
  output logic [STATUS_WIDTH-1:0] snapshot,

  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  output logic                    head_valid,
  output logic [3:0]              head_register,
  output logic [31:0]             head_data,
  input  logic                    pop,
  input  logic [STATUS_WIDTH-1:0] status
);

  logic [7:0][35:0]          entry;
  logic [3:0]                write_ptr;
  logic [3:0]                write_gray;
  logic [3:0]                read_gray_ring;
  logic [3:0]                read_ptr;
  logic [3:0]                read_gray;
  logic [3:0]                write_gray_core;

  logic                      request;
  logic                      request_ring;
  logic                      acknowledge;
  logic                      acknowledge_core;
  logic [STATUS_WIDTH-1:0]   holding;
  logic                      snapshot_clk;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // write side, ring domain
  assign full = write_gray == {~read_gray_ring[3:2], read_gray_ring[1:0]};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_valid && !full) begin
      write_ptr <= write_ptr + 4'd1;
      write_gray <= to_gray(write_ptr + 4'd1);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_valid && !full) begin
      entry[write_ptr[2:0]] <= {write_register, write_data};
    end
  end

  lpm_sync #(.WIDTH(4)) u_read_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (read_gray),
    .q     (read_gray_ring)
  );

  // read side, core domain
  lpm_sync #(.WIDTH(4)) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign head_valid = read_gray != write_gray_core;
  assign head_register = entry[read_ptr[2:0]][35:32];
  assign head_data = entry[read_ptr[2:0]][31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (pop && head_valid) begin
      read_ptr <= read_ptr + 4'd1;
      read_gray <= to_gray(read_ptr + 4'd1);
    end
  end

  // status snapshot, core side
  // The snapshot loads once a handshake, so its clock runs only then and
  // during reset.
  lpm_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (!rst_n || request == acknowledge_core),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      holding <= '0;
    end else if (request == acknowledge_core) begin
      request <= !request;
      holding <= status;
    end
  end

  lpm_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_core)
  );

  // status snapshot, ring side
  lpm_sync u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (request),
    .q     (request_ring)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_ring;
    end
  end

  assign snapshot_valid = request_ring != acknowledge;
  assign snapshot = holding;

endmodule
