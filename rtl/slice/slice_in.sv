module slice_in #(
  parameter int ENGINES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    key_valid,
  input  logic [63:0]             key_data,
  input  logic [1:0]              key_kind,
  input  logic [15:0]             key_tag,
  input  logic [4:0]              key_port,
  input  logic                    key_version,
  output logic                    key_credit,
  input  logic [19:0]             upd_root,
  input  logic [3:0]              upd_table_valid,
  input  logic [ENGINES-1:0][3:0] free,
  input  logic [ENGINES-1:0][3:0] push,
  output logic [ENGINES-1:0][3:0] load,
  output logic                    load_done,
  output logic [55:0]             load_key,
  output logic [1:0]              load_kind,
  output logic [15:0]             load_tag,
  output logic [4:0]              load_port,
  output logic                    load_version,
  output logic [1:0]              load_bank,
  output logic [8:0]              load_row,
  output logic [1:0]              load_entry,
  output logic                    holding
);

  logic [63:0] queue_key [8];
  logic [1:0]  queue_kind [8];
  logic [15:0] queue_tag [8];
  logic [4:0]  queue_port [8];
  logic        queue_version [8];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [3:0]  count;
  logic        pop;
  logic [19:0] root_base;
  logic [3:0]  table_valid;
  logic [63:0] head_key;
  logic [1:0]  table_index;
  logic [4:0]  base;

  // key queue
  // The sender holds a credit for each free entry, so a key never meets a
  // full queue.
  always_ff @(posedge clk) begin
    if (key_valid) begin
      queue_key[write_index] <= key_data;
      queue_kind[write_index] <= key_kind;
      queue_tag[write_index] <= key_tag;
      queue_port[write_index] <= key_port;
      queue_version[write_index] <= key_version;
    end
  end

  assign pop = count != 4'd0 && (free != 0 || push != 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 4'd0;
      key_credit <= 1'b0;
    end else begin
      if (key_valid) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count <= count + 4'(key_valid) - 4'(pop);
      key_credit <= pop;
    end
  end

  assign holding = count != 4'd0;

  // table registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_base <= 20'd0;
      table_valid <= 4'd0;
    end else begin
      if (upd_root != root_base) begin
        root_base <= upd_root;
      end
      if (upd_table_valid != table_valid) begin
        table_valid <= upd_table_valid;
      end
    end
  end

  // slot choice
  // A slot that hands its result over in this cycle takes the key at once.
  // Otherwise engine 0 fills first, then engine 1, so that at light load the
  // later engines stay empty and their clock gates closed.
  always_comb begin
    logic found;
    logic [ENGINES-1:0][3:0] first_free;
    found = 1'b0;
    first_free = '0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int s = 0; s < 4; s++) begin
        first_free[e][s] = free[e][s] && !found;
        found = found || free[e][s];
      end
    end
    if (count == 4'd0) begin
      load = '0;
    end else if (push != 0) begin
      load = push;
    end else begin
      load = first_free;
    end
  end

  // root read
  assign head_key = queue_key[read_index];
  assign table_index = {queue_kind[read_index][0], queue_version[read_index]};
  assign base = root_base[5 * table_index +: 5];

  assign load_done = !table_valid[table_index];
  assign load_key = head_key[55:0];
  assign load_kind = queue_kind[read_index];
  assign load_tag = queue_tag[read_index];
  assign load_port = queue_port[read_index];
  assign load_version = queue_version[read_index];
  assign load_bank = head_key[59:58];
  assign load_row = {base, head_key[63:60]};
  assign load_entry = head_key[57:56];

endmodule
