module node_decode (
  input  logic [63:0] word,
  input  logic [1:0]  step,
  input  logic [1:0]  entry,
  input  logic [3:0]  depth,
  input  logic        ipv6,
  input  logic [3:0]  nibble,
  input  logic [6:0]  length,
  input  logic [12:0] best,
  input  logic        hit,
  input  logic [3:0]  nodes,
  output logic        finish,
  output logic [1:0]  next_step,
  output logic [1:0]  next_bank,
  output logic [8:0]  next_row,
  output logic [1:0]  next_entry,
  output logic [3:0]  next_depth,
  output logic [6:0]  next_length,
  output logic [15:0] next_value,
  output logic        next_hit,
  output logic        next_perr,
  output logic [3:0]  next_nodes
);

  localparam logic [1:0] ROOT = 2'd0;
  localparam logic [1:0] NODE = 2'd1;
  localparam logic [1:0] RESULT = 2'd2;

  logic [15:0] field;
  logic        root_node;
  logic [3:0]  root_code;
  logic [6:0]  root_length;

  logic [8:0]  parity_groups;
  logic        parity_error;
  logic [15:0] external;
  logic [14:0] internal;
  logic [10:0] child;
  logic [12:0] result_base;
  logic [3:0]  position_1;
  logic [3:0]  position_2;
  logic [3:0]  position_3;
  logic [3:0]  below_1;
  logic [3:0]  below_2;
  logic [3:0]  below_3;
  logic [3:0]  below;
  logic [1:0]  level;
  logic        match;
  logic [12:0] match_index;
  logic [6:0]  match_length;
  logic        deepest;
  logic        descend;
  logic [3:0]  children_below;
  logic [12:0] node_best;
  logic        node_hit;
  logic [6:0]  node_length;

  // root entry or result field
  assign field = word[16 * entry +: 16];
  assign root_node = field[15];
  assign root_code = field[14:11];
  assign root_length = root_code == 4'd0 ? 7'd0 : 7'(root_code - 4'd1);

  // node fields
  assign external = word[63:48];
  assign internal = word[47:33];
  assign child = word[32:22];
  assign result_base = word[21:9];

  // odd interleaved parity
  always_comb begin
    parity_groups = ~word[8:0];
    for (int j = 0; j < 55; j++) begin
      parity_groups[j % 9] = parity_groups[j % 9] ^ word[9 + j];
    end
  end

  assign parity_error = |parity_groups;

  // internal bitmap
  // The counts below the three candidate bits are formed side by side, and
  // the longest level picks one, to keep the add off the bit search.
  assign position_1 = 4'd1 + 4'(nibble[3]);
  assign position_2 = 4'd3 + 4'(nibble[3:2]);
  assign position_3 = 4'd7 + 4'(nibble[3:1]);

  always_comb begin
    below_1 = 4'(internal[0]);
    below_2 = 4'd0;
    below_3 = 4'd0;
    for (int i = 0; i < 14; i++) begin
      if (4'(i) < position_2) begin
        below_2 = below_2 + 4'(internal[i]);
      end
      if (4'(i) < position_3) begin
        below_3 = below_3 + 4'(internal[i]);
      end
    end
    if (nibble[3]) begin
      below_1 = below_1 + 4'(internal[1]);
    end
  end

  always_comb begin
    match = 1'b1;
    level = 2'd0;
    below = 4'd0;
    if (internal[position_3]) begin
      level = 2'd3;
      below = below_3;
    end else if (internal[position_2]) begin
      level = 2'd2;
      below = below_2;
    end else if (internal[position_1]) begin
      level = 2'd1;
      below = below_1;
    end else if (!internal[0]) begin
      match = 1'b0;
    end
  end

  assign match_index = result_base + 13'(below);

  // A level-0 match at depth 0 is the prefix that covers the root entry, and
  // its length was taken from the root entry's length code.
  assign match_length = depth == 4'd0 && level == 2'd0 ? length : 7'd8 + {1'b0, depth, 2'b00} + 7'(level);

  assign node_best = match ? match_index : best;
  assign node_hit = hit || match;
  assign node_length = match ? match_length : length;

  // external bitmap
  assign deepest = ipv6 ? depth == 4'd14 : depth == 4'd6;
  assign descend = !deepest && external[nibble];

  always_comb begin
    children_below = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (4'(i) < nibble) begin
        children_below = children_below + 4'(external[i]);
      end
    end
  end

  // next step
  always_comb begin
    finish = 1'b0;
    next_step = step;
    next_bank = 2'd0;
    next_row = 9'd0;
    next_entry = 2'd0;
    next_depth = depth;
    next_length = length;
    next_value = {3'd0, best};
    next_hit = hit;
    next_perr = 1'b0;
    next_nodes = nodes;
    case (step)
      ROOT: begin
        next_length = root_length;
        if (root_node) begin
          next_step = NODE;
          next_bank = field[10:9];
          next_row = field[8:0];
          next_depth = 4'd0;
        end else if (root_code != 4'd0) begin
          next_step = RESULT;
          next_bank = 2'd0;
          next_row = field[10:2];
          next_entry = field[1:0];
          next_value = {5'd0, field[10:0]};
          next_hit = 1'b1;
        end else begin
          finish = 1'b1;
          next_length = 7'd0;
          next_value = 16'd0;
        end
      end
      NODE: begin
        next_nodes = nodes + 4'd1;
        next_length = node_length;
        next_value = {3'd0, node_best};
        next_hit = node_hit;
        if (parity_error) begin
          finish = 1'b1;
          next_length = 7'd0;
          next_value = 16'd0;
          next_hit = 1'b0;
          next_perr = 1'b1;
        end else if (descend) begin
          next_bank = child[10:9];
          next_row = child[8:0] + 9'(children_below);
          next_depth = depth + 4'd1;
        end else if (node_hit) begin
          next_step = RESULT;
          next_bank = node_best[12:11];
          next_row = node_best[10:2];
          next_entry = node_best[1:0];
        end else begin
          finish = 1'b1;
          next_length = 7'd0;
          next_value = 16'd0;
        end
      end
      default: begin
        finish = 1'b1;
        next_value = field;
      end
    endcase
  end

endmodule
