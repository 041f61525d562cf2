module bank_arb #(
  parameter int ENGINES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [ENGINES-1:0][3:0]      offer,
  input  logic [ENGINES-1:0][3:0][1:0] offer_bank,
  input  logic [ENGINES-1:0][3:0][8:0] offer_row,
  output logic [ENGINES-1:0][3:0]      grant,
  output logic [ENGINES-1:0]           return_valid,
  output logic [ENGINES-1:0][1:0]      return_slot,
  output logic [ENGINES-1:0][1:0]      return_bank,
  input  logic                         upd_valid,
  input  logic [10:0]                  upd_ptr,
  input  logic [63:0]                  upd_data,
  input  logic                         bist_start,
  input  logic                         bist_running,
  output logic                         write_pending,
  output logic [3:0]                   sram_men,
  output logic [3:0]                   sram_wen,
  output logic [3:0]                   sram_ren,
  output logic [3:0][8:0]              sram_addr,
  output logic [63:0]                  sram_din
);

  localparam int ENGINE_BITS = ENGINES > 1 ? $clog2(ENGINES) : 1;

  logic [1:0]                   bank_first;
  logic [ENGINE_BITS-1:0]       engine_first;
  logic [ENGINES-1:0][1:0]      slot_first;
  logic [ENGINES-1:0]           engine_mask;
  logic [ENGINES-1:0][3:0]      slot_mask;
  logic [ENGINES-1:0][3:0]      wants;
  logic [ENGINES-1:0][3:0][3:0] pick;
  logic [ENGINES-1:0][3:0][8:0] pick_row;
  logic [3:0]                   blocked;
  logic [3:0][3:0][ENGINES-1:0] order_match;
  logic [3:0][3:0]              order_reach;
  logic [3:0]                   most;
  logic [3:0]                   best_order;
  logic [3:0]                   order_mask;
  logic [3:0]                   chosen_order;
  logic [3:0][ENGINES-1:0]      match;
  logic [ENGINES-1:0][1:0]      grant_bank;
  logic [3:0]                   read;
  logic [3:0][8:0]              read_row;
  logic [10:0]                  write_ptr;
  logic [ENGINES-1:0]           issue_valid;
  logic [ENGINES-1:0][1:0]      issue_slot;
  logic [ENGINES-1:0][1:0]      issue_bank;

  function automatic logic [3:0] first_from(logic [3:0] candidates, logic [3:0] mask);
    logic [3:0] upper;
    logic [3:0] chosen;
    upper = candidates & mask;
    chosen = '0;
    for (int s = 3; s >= 0; s--) begin
      if (upper != 0 ? upper[s] : candidates[s]) begin
        chosen = 4'b1 << s;
      end
    end
    return chosen;
  endfunction

  function automatic logic [ENGINES-1:0] first_engine(logic [ENGINES-1:0] candidates, logic [ENGINES-1:0] mask);
    logic [ENGINES-1:0] upper;
    logic [ENGINES-1:0] chosen;
    upper = candidates & mask;
    chosen = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (upper != 0 ? upper[e] : candidates[e]) begin
        chosen = '0;
        chosen[e] = 1'b1;
      end
    end
    return chosen;
  endfunction

  function automatic logic [3:0] thermometer(logic [3:0] bits);
    logic [2:0] count;
    logic [3:0] levels;
    count = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
    for (int level = 0; level < 4; level++) begin
      levels[level] = count > 3'(level);
    end
    return levels;
  endfunction

  // table write register
  // A write holds its bank in the cycle after upd_valid, so it is never
  // delayed further. Writes are dropped from the cycle of bist_start on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= upd_valid && !bist_start && !bist_running;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      write_ptr <= upd_ptr;
      sram_din <= upd_data;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      blocked[b] = bist_running || (write_pending && write_ptr[10:9] == 2'(b));
    end
  end

  // banks wanted by each engine, and the slot that would take each bank
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < 4; b++) begin
        logic [3:0] candidates;
        for (int s = 0; s < 4; s++) begin
          candidates[s] = offer[e][s] && offer_bank[e][s] == 2'(b);
        end
        wants[e][b] = |candidates;
        pick[e][b] = first_from(candidates, slot_mask[e]);
      end
    end
  end

  // slot rows per engine and bank, ahead of the matching
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < 4; b++) begin
        pick_row[e][b] = 9'd0;
        for (int s = 0; s < 4; s++) begin
          pick_row[e][b] = pick_row[e][b] | ({9{pick[e][b][s]}} & offer_row[e][s]);
        end
      end
    end
  end

  // matching
  // Banks are served in turn, and each takes the first engine from a
  // rotating start that wants it and holds no grant yet. All four bank
  // orders are built side by side.
  always_comb begin
    for (int order = 0; order < 4; order++) begin
      logic [ENGINES-1:0] taken;
      taken = '0;
      for (int i = 0; i < 4; i++) begin
        logic [ENGINES-1:0] candidates;
        int b;
        b = (order + i) % 4;
        for (int e = 0; e < ENGINES; e++) begin
          candidates[e] = wants[e][b] && !taken[e] && !blocked[b];
        end
        order_match[order][b] = first_engine(candidates, engine_mask);
        taken = taken | order_match[order][b];
      end
    end
  end

  // order choice
  // The order that serves the most banks wins, and among equals the first
  // from bank_first, so that one order's early picks do not leave a bank
  // idle. The counts are compared as thermometer codes.
  always_comb begin
    for (int order = 0; order < 4; order++) begin
      logic [3:0] served;
      for (int b = 0; b < 4; b++) begin
        served[b] = order_match[order][b] != 0;
      end
      order_reach[order] = thermometer(served);
    end
    most = order_reach[0] | order_reach[1] | order_reach[2] | order_reach[3];
    for (int order = 0; order < 4; order++) begin
      best_order[order] = order_reach[order] == most;
      order_mask[order] = order >= int'(bank_first);
    end
    chosen_order = first_from(best_order, order_mask);
    match = '0;
    for (int order = 0; order < 4; order++) begin
      match = match | ({(4 * ENGINES){chosen_order[order]}} & order_match[order]);
    end
  end

  // grants to the engines
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      grant[e] = '0;
      for (int b = 0; b < 4; b++) begin
        grant[e] = grant[e] | ({4{match[b][e]}} & pick[e][b]);
      end
      grant_bank[e] = {match[3][e] || match[2][e], match[3][e] || match[1][e]};
    end
  end

  // sram pins
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read[b] = |match[b];
      read_row[b] = 9'd0;
      for (int e = 0; e < ENGINES; e++) begin
        read_row[b] = read_row[b] | ({9{match[b][e]}} & pick_row[e][b]);
      end
      sram_ren[b] = read[b];
      sram_wen[b] = write_pending && write_ptr[10:9] == 2'(b);
      sram_men[b] = read[b] || sram_wen[b];
      sram_addr[b] = sram_wen[b] ? write_ptr[8:0] : read_row[b];
    end
  end

  // rotation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_first <= 2'd0;
      engine_first <= '0;
      slot_first <= '0;
    end else begin
      if (|offer) begin
        bank_first <= bank_first + 2'd1;
        if (bank_first == 2'd3) begin
          if (int'(engine_first) == ENGINES - 1) begin
            engine_first <= '0;
          end else begin
            engine_first <= engine_first + 1'b1;
          end
        end
      end
      for (int e = 0; e < ENGINES; e++) begin
        for (int s = 0; s < 4; s++) begin
          if (grant[e][s]) begin
            slot_first[e] <= 2'(s + 1);
          end
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_mask[e] = e >= int'(engine_first);
      for (int s = 0; s < 4; s++) begin
        slot_mask[e][s] = s >= int'(slot_first[e]);
      end
    end
  end

  // read tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_slot <= '0;
      issue_bank <= '0;
      return_valid <= '0;
      return_slot <= '0;
      return_bank <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        issue_valid[e] <= |grant[e];
        issue_slot[e] <= {grant[e][3] || grant[e][2], grant[e][3] || grant[e][1]};
      end
      issue_bank <= grant_bank;
      return_valid <= issue_valid;
      return_slot <= issue_slot;
      return_bank <= issue_bank;
    end
  end

endmodule
