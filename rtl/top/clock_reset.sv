module clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic [3:0] slice_event_ahead,
  input  logic [3:0] slice_busy_seen,
  input  logic       header_event,
  input  logic       header_busy,
  input  logic       collect_event_ahead,
  input  logic       collect_busy,

  output logic       core_rst_n,
  output logic       ports_open,
  output logic       ring_clock,
  output logic       ring_rst_sync_n,
  output logic       core_rst_ring_n,
  output logic       crossing_core_rst_n,
  output logic       crossing_ring_rst_n,

  output logic [3:0] slice_clk,
  output logic       header_clk,
  output logic       collect_clk,
  output logic [3:0] slice_enable,
  output logic       header_enable,
  output logic       collect_enable
);

  // A slice's busy flag comes back through its lane two stages late, so a
  // slice gate stays open 8 cycles after the last event or busy cycle. The
  // header path and the collector see their own busy flags at once and need
  // only the cycle that the registered enable lags.
  localparam logic [5:0][3:0] HOLD_CYCLES = {4'd1, 4'd1, 4'd8, 4'd8, 4'd8, 4'd8};

  logic       crossing_core_in_n;
  logic       crossing_ring_in_n;
  logic [2:0] open_count;
  logic [5:0] domain_active;
  logic [5:0] domain_enable;
  logic [5:0][3:0] hold_count;

  // ring domain clock
  lpm_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  // reset synchronizers
  lpm_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  lpm_reset_sync u_ring_reset (
    .clk        (ring_clock),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  lpm_reset_sync u_core_reset_ring (
    .clk        (ring_clock),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_ring_n)
  );

  // In mission mode each side of the crossing is cleared by the reset of its
  // own domain, and empties itself in step with its clock at a reset of the
  // other. In the test modes one clock runs both sides, and either reset
  // clears both, so that a reset pulsed with the clock stopped leaves them
  // alike.
  assign crossing_core_in_n = rst_n & (ring_rst_n | !test_mode);
  assign crossing_ring_in_n = ring_rst_n & (rst_n | !test_mode);

  lpm_reset_sync u_crossing_core_reset (
    .clk        (clk),
    .rst_n      (crossing_core_in_n),
    .test_mode  (test_mode),
    .rst_sync_n (crossing_core_rst_n)
  );

  lpm_reset_sync u_crossing_ring_reset (
    .clk        (ring_clock),
    .rst_n      (crossing_ring_in_n),
    .test_mode  (test_mode),
    .rst_sync_n (crossing_ring_rst_n)
  );

  // port hold-off after reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_count <= '0;
      ports_open <= 1'b0;
    end else begin
      if (open_count != 3'd7) begin
        open_count <= open_count + 3'd1;
      end
      if (open_count == 3'd7) begin
        ports_open <= 1'b1;
      end
    end
  end

  // gate enables
  assign domain_active[3:0] = slice_event_ahead | slice_busy_seen;
  assign domain_active[4] = header_event | header_busy;
  assign domain_active[5] = collect_event_ahead | collect_busy;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_count <= HOLD_CYCLES;
      domain_enable <= '1;
    end else begin
      for (int d = 0; d < 6; d++) begin
        if (domain_active[d]) begin
          hold_count[d] <= HOLD_CYCLES[d];
        end else if (hold_count[d] != 4'd0) begin
          hold_count[d] <= hold_count[d] - 4'd1;
        end
        domain_enable[d] <= domain_active[d] || hold_count[d] != 4'd0;
      end
    end
  end

  assign slice_enable = domain_enable[3:0];
  // hdr_valid is only known in the cycle it is taken, so it opens the gate directly
  assign header_enable = header_event | domain_enable[4];
  assign collect_enable = domain_enable[5];

  // clock gates
  // they open for shift only, so that capture tests their enables
  for (genvar s = 0; s < 4; s++) begin : g_slice_gate
    lpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[s])
    );
  end

  lpm_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_enable),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  lpm_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (collect_enable),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

endmodule
