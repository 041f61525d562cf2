// port list and logic of lpm_slice and lpm_slice8, which open and end the module
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        key_valid,
  input  logic [63:0] key_data,
  input  logic [1:0]  key_kind,
  input  logic [15:0] key_tag,
  input  logic [4:0]  key_port,
  input  logic        key_version,
  output logic        key_credit,
  output logic        res_valid,
  output logic [15:0] res_tag,
  output logic [15:0] res_result,
  output logic        res_hit,
  output logic        res_perr,
  output logic [1:0]  res_kind,
  output logic        res_version,
  output logic [6:0]  res_length,
  output logic [4:0]  res_port,
  output logic [3:0]  res_nodes,
  input  logic        res_credit,
  input  logic        upd_valid,
  input  logic [10:0] upd_ptr,
  input  logic [63:0] upd_data,
  input  logic [19:0] upd_root,
  input  logic [3:0]  upd_table_valid,
  output logic        stat_busy,
  output logic        stat_perr,
  output logic [10:0] stat_perr_ptr,
  input  logic        bist_start,
  input  logic [3:0]  bist_inject,
  output logic        bist_done,
  output logic [3:0]  bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic [ENGINES-1:0][3:0]       free;
  logic [ENGINES-1:0][3:0]       done;
  logic [ENGINES-1:0][3:0]       push;
  logic [ENGINES-1:0][3:0]       load;
  logic [ENGINES-1:0][3:0][52:0] result;
  logic [ENGINES-1:0][3:0][10:0] result_ptr;
  logic [ENGINES-1:0][3:0]       offer;
  logic [ENGINES-1:0][3:0][1:0]  offer_bank;
  logic [ENGINES-1:0][3:0][8:0]  offer_row;
  logic [ENGINES-1:0][3:0]       grant;
  logic [ENGINES-1:0]            return_valid;
  logic [ENGINES-1:0][1:0]       return_slot;
  logic [ENGINES-1:0][1:0]       return_bank;
  logic [ENGINES-1:0]            engine_enable;
  logic [ENGINES-1:0]            engine_clk;

  logic        load_done;
  logic [55:0] load_key;
  logic [1:0]  load_kind;
  logic [15:0] load_tag;
  logic [4:0]  load_port;
  logic        load_version;
  logic [1:0]  load_bank;
  logic [8:0]  load_row;
  logic [1:0]  load_entry;
  logic        keys_held;
  logic        results_held;
  logic        write_pending;

  logic [3:0]       sram_men;
  logic [3:0]       sram_wen;
  logic [3:0]       sram_ren;
  logic [3:0][8:0]  sram_addr;
  logic [63:0]      sram_din;
  logic [3:0][63:0] read_data;

  logic       bist_running;
  logic       bist_enable;
  logic [8:0] bist_address;
  logic       bist_write;
  logic       bist_read;
  logic [3:0] bist_value;
  logic       bist_checkerboard;
  logic       bist_clear;
  logic [3:0] bank_fail;

  // scan chains are stitched in the layout flow
  assign scan_out = 2'b00;

  slice_in #(
    .ENGINES (ENGINES)
  ) keys (
    .clk             (clk),
    .rst_n           (rst_n),
    .key_valid       (key_valid),
    .key_data        (key_data),
    .key_kind        (key_kind),
    .key_tag         (key_tag),
    .key_port        (key_port),
    .key_version     (key_version),
    .key_credit      (key_credit),
    .upd_root        (upd_root),
    .upd_table_valid (upd_table_valid),
    .free            (free),
    .push            (push),
    .load            (load),
    .load_done       (load_done),
    .load_key        (load_key),
    .load_kind       (load_kind),
    .load_tag        (load_tag),
    .load_port       (load_port),
    .load_version    (load_version),
    .load_bank       (load_bank),
    .load_row        (load_row),
    .load_entry      (load_entry),
    .holding         (keys_held)
  );

  // engine clock gates
  // An engine's clock runs while one of its slots holds a key or takes one.
  // A read returns only to a slot in flight, and a slot leaves that state
  // only after its decode cycle, so the held slots cover the node stage. It
  // also runs during reset, so that no register keeps its power-up value
  // behind a closed gate where the reset only acts at an edge.
  for (genvar e = 0; e < ENGINES; e++) begin : engine_gate
    assign engine_enable[e] = !rst_n || load[e] != 4'd0 || free[e] != 4'hf;

    lpm_clock_gate gate (
      .clk         (clk),
      .enable      (engine_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (engine_clk[e])
    );
  end

  for (genvar e = 0; e < ENGINES; e++) begin : engine
    walk walk (
      .clk          (engine_clk[e]),
      .rst_n        (rst_n),
      .load         (load[e]),
      .load_done    (load_done),
      .load_key     (load_key),
      .load_kind    (load_kind),
      .load_tag     (load_tag),
      .load_port    (load_port),
      .load_version (load_version),
      .load_bank    (load_bank),
      .load_row     (load_row),
      .load_entry   (load_entry),
      .offer        (offer[e]),
      .offer_bank   (offer_bank[e]),
      .offer_row    (offer_row[e]),
      .grant        (grant[e]),
      .return_valid (return_valid[e]),
      .return_slot  (return_slot[e]),
      .return_bank  (return_bank[e]),
      .read_data    (read_data),
      .free         (free[e]),
      .done         (done[e]),
      .result       (result[e]),
      .result_ptr   (result_ptr[e]),
      .push         (push[e])
    );
  end

  bank_arb #(
    .ENGINES (ENGINES)
  ) arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .offer         (offer),
    .offer_bank    (offer_bank),
    .offer_row     (offer_row),
    .grant         (grant),
    .return_valid  (return_valid),
    .return_slot   (return_slot),
    .return_bank   (return_bank),
    .upd_valid     (upd_valid),
    .upd_ptr       (upd_ptr),
    .upd_data      (upd_data),
    .bist_start    (bist_start),
    .bist_running  (bist_running),
    .write_pending (write_pending),
    .sram_men      (sram_men),
    .sram_wen      (sram_wen),
    .sram_ren      (sram_ren),
    .sram_addr     (sram_addr),
    .sram_din      (sram_din)
  );

  for (genvar b = 0; b < 4; b++) begin : memory
    bank bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .men               (sram_men[b]),
      .wen               (sram_wen[b]),
      .ren               (sram_ren[b]),
      .addr              (sram_addr[b]),
      .din               (sram_din),
      .read_data         (read_data[b]),
      .bist_enable       (bist_enable),
      .bist_address      (bist_address),
      .bist_write        (bist_write),
      .bist_read         (bist_read),
      .bist_value        (bist_value[b]),
      .bist_checkerboard (bist_checkerboard),
      .bist_clear        (bist_clear),
      .bist_fail         (bank_fail[b])
    );
  end

  slice_out #(
    .ENGINES (ENGINES)
  ) results (
    .clk           (clk),
    .rst_n         (rst_n),
    .done          (done),
    .result        (result),
    .result_ptr    (result_ptr),
    .push          (push),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_result    (res_result),
    .res_hit       (res_hit),
    .res_perr      (res_perr),
    .res_kind      (res_kind),
    .res_version   (res_version),
    .res_length    (res_length),
    .res_port      (res_port),
    .res_nodes     (res_nodes),
    .res_credit    (res_credit),
    .stat_perr     (stat_perr),
    .stat_perr_ptr (stat_perr_ptr),
    .holding       (results_held)
  );

  mbist test (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_start   (bist_start),
    .bist_inject  (bist_inject),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .running      (bist_running),
    .enable       (bist_enable),
    .address      (bist_address),
    .write        (bist_write),
    .read         (bist_read),
    .value        (bist_value),
    .checkerboard (bist_checkerboard),
    .clear        (bist_clear),
    .bank_fail    (bank_fail)
  );

  // engine gate checks
  for (genvar e = 0; e < ENGINES; e++) begin : engine_check
    engine_event_gated : assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      (load[e] != 4'd0 || grant[e] != 4'd0 || return_valid[e] || push[e] != 4'd0) |-> engine_enable[e]);
    engine_output_gated : assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      (offer[e] != 4'd0 || done[e] != 4'd0) |-> engine_enable[e]);
    engine_empty_closed : assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      (rst_n === 1'b1 && load[e] == 4'd0 && free[e] == 4'hf) |-> !engine_enable[e]);
  end

  // busy flag
  // Inputs are included so that the flag rises in the cycle after a key,
  // write or BIST start arrives. Every output pulse follows a held key,
  // slot or result by one cycle, so the flag covers it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= key_valid || upd_valid || bist_start || keys_held || ~&free || results_held || write_pending || bist_running;
    end
  end
