// Each side is cleared asynchronously only by the reset of its own domain (in
// the test modes, where one clock runs both, by either reset). A reset of the
// other domain reaches it as a level through a synchronizer, and it then
// empties its side of the FIFO in step with its own clock. Each side reads the
// other's Gray pointer through four stages and the other's reset through two,
// so that the jump of a pointer to 0 at the other side's reset never reaches
// its logic ahead of the reset level.
//
// Why four stages suffice: both resets reach every register within 8.0 ns, one
// core cycle (constraints, asynchronous resets), so the reset level and the
// cleared pointer reach this side's first stages at most one receiving edge
// apart. Add one edge for a first stage that settles late: the level leaves
// its second stage no later than the pointer leaves its fourth. Both then
// change at one edge, and the side stops reading at that edge. The pointer
// stays 0 until the reset level is released again, since each reset lasts at
// least 200 ns and the other side is cleared within three of its own cycles.
//
// The status snapshot crosses by a request and acknowledge handshake. The
// first snapshot that the ring side loads after either reset is taken after
// the reset, once the core side has stopped taking FIFO words, so that its
// count of received commits includes every commit that the core took.
module ring_cdc #(
  parameter int STATUS_WIDTH = 121
) (
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  // the core reset pin, sampled by the ring side
  input  logic                    core_up_in,
  output logic                    core_up,
  input  logic                    write_valid,
  input  logic [3:0]              write_register,
  input  logic [31:0]             write_data,
  output logic                    full,
  output logic                    snapshot_valid,
  output logic [STATUS_WIDTH-1:0] snapshot,

  input  logic                    clk,
  input  logic                    rst_n,
  // the ring reset pin, sampled by the core side
  input  logic                    ring_up_in,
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
  logic                      ring_up;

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
  // While the core is in reset the write side stays empty and takes no write.
  lpm_sync u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_up_in),
    .q     (core_up)
  );

  assign full = !core_up || write_gray == {~read_gray_ring[3:2], read_gray_ring[1:0]};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (!core_up) begin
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

  lpm_sync #(.WIDTH(4), .STAGES(4)) u_read_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (read_gray),
    .q     (read_gray_ring)
  );

  // read side, core domain
  // While the ring side is in reset the read side shows no word and stays
  // empty, so the update unit never sees the write pointer's jump.
  lpm_sync u_ring_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_up_in),
    .q     (ring_up)
  );

  lpm_sync #(.WIDTH(4), .STAGES(4)) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign head_valid = ring_up && read_gray != write_gray_core;
  assign head_register = entry[read_ptr[2:0]][35:32];
  assign head_data = entry[read_ptr[2:0]][31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (!ring_up) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (pop && head_valid) begin
      read_ptr <= read_ptr + 4'd1;
      read_gray <= to_gray(read_ptr + 4'd1);
    end
  end

  // status snapshot, core side
  // The snapshot clock runs only for a handshake and while the level shows the
  // ring side in reset, which the core reset also shows. Meanwhile the request
  // is held at 0, as the ring side's acknowledge is, so the first snapshot
  // after either reset is taken once the level shows the ring side up again:
  // after a ring reset long after the update unit took its last word, after a
  // core reset within three cycles of its release. The held snapshot is not cleared
  // by the core reset and changes only when the request toggles, when the ring
  // side has acknowledged the previous one and is not loading it.
  lpm_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (!ring_up || request == acknowledge_core),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (!ring_up) begin
      request <= 1'b0;
    end else if (request == acknowledge_core) begin
      request <= !request;
    end
  end

  always_ff @(posedge snapshot_clk) begin
    if (ring_up && request == acknowledge_core) begin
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
  // A ring reset clears the acknowledge. A core reset clears the request, and
  // the ring side may then load the held snapshot once more, which is the last
  // one taken before the reset. The ring side unloads the commit count when
  // its synchronized level shows the core in reset, and the core takes its
  // first snapshot after the reset when it is released.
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
