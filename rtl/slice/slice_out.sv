module slice_out #(
  parameter int ENGINES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [ENGINES-1:0][3:0]        done,
  input  logic [ENGINES-1:0][3:0][52:0]  result,
  input  logic [ENGINES-1:0][3:0][10:0]  result_ptr,
  output logic [ENGINES-1:0][3:0]        push,
  output logic                           res_valid,
  output logic [15:0]                    res_tag,
  output logic [15:0]                    res_result,
  output logic                           res_hit,
  output logic                           res_perr,
  output logic [1:0]                     res_kind,
  output logic                           res_version,
  output logic [6:0]                     res_length,
  output logic [4:0]                     res_port,
  output logic [3:0]                     res_nodes,
  input  logic                           res_credit,
  output logic                           stat_perr,
  output logic [10:0]                    stat_perr_ptr,
  output logic                           holding
);

  localparam int SLOTS = 4 * ENGINES;
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [SLOTS-1:0]     done_flat;
  logic [SLOTS-1:0]     push_flat;
  logic [SLOT_BITS-1:0] first;
  logic [SLOTS-1:0]     chosen;
  logic [52:0]          pushed;
  logic [10:0]          pushed_ptr;
  logic [52:0]          queue [8];
  logic [2:0]           write_index;
  logic [2:0]           read_index;
  logic [3:0]           count;
  logic [2:0]           credits;
  logic                 accept;
  logic                 pop;
  logic [52:0]          head;
  logic                 pushed_perr;

  assign done_flat = done;
  assign push = push_flat;

  // result choice
  // Done slots are taken in a rotating order, so that no slot waits behind
  // a stream of later results while the collector holds back credits.
  always_comb begin
    logic [SLOTS-1:0] upper;
    logic [SLOTS-1:0] candidates;
    logic             found;
    for (int s = 0; s < SLOTS; s++) begin
      upper[s] = done_flat[s] && s >= int'(first);
    end
    candidates = upper != 0 ? upper : done_flat;
    found = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      chosen[s] = candidates[s] && !found;
      found = found || candidates[s];
    end
  end

  assign accept = done_flat != 0 && count != 4'd8;
  assign push_flat = accept ? chosen : '0;

  always_comb begin
    pushed = '0;
    pushed_ptr = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pushed = pushed | ({53{chosen[s]}} & result[s / 4][s % 4]);
      pushed_ptr = pushed_ptr | ({11{chosen[s]}} & result_ptr[s / 4][s % 4]);
    end
  end

  assign pushed_perr = pushed[17];

  // result queue
  always_ff @(posedge clk) begin
    if (accept) begin
      queue[write_index] <= pushed;
    end
  end

  assign head = queue[read_index];
  assign pop = count != 4'd0 && credits != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 4'd0;
      credits <= 3'd4;
    end else begin
      if (accept) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (chosen[s]) begin
            first <= s == SLOTS - 1 ? '0 : SLOT_BITS'(s + 1);
          end
        end
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count <= count + 4'(accept) - 4'(pop);
      credits <= credits + 3'(res_credit) - 3'(pop);
    end
  end

  assign holding = count != 4'd0;

  // result port
  // Result fields and the error pointer are zero outside their pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_tag <= 16'd0;
      res_nodes <= 4'd0;
      res_port <= 5'd0;
      res_length <= 7'd0;
      res_version <= 1'b0;
      res_kind <= 2'd0;
      res_perr <= 1'b0;
      res_hit <= 1'b0;
      res_result <= 16'd0;
      stat_perr <= 1'b0;
      stat_perr_ptr <= 11'd0;
    end else begin
      // fields load for a pulse and for the cycle that clears it
      res_valid <= pop;
      if (pop || res_valid) begin
        {res_tag, res_nodes, res_port, res_length, res_version, res_kind, res_perr, res_hit, res_result} <= pop ? head : 53'd0;
      end
      stat_perr <= accept && pushed_perr;
      if (accept && pushed_perr || stat_perr) begin
        stat_perr_ptr <= accept && pushed_perr ? pushed_ptr : 11'd0;
      end
    end
  end

endmodule
