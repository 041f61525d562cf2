// port list and logic of kelpfish_lpm and kelpfish_lpm8, which open and end the
// module and define KELPFISH_LPM_SLICE, KELPFISH_LPM_ID and KELPFISH_LPM_THRESHOLD
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [639:0] hdr_data,
  input  logic [15:0]  hdr_tag,
  input  logic [4:0]   hdr_port,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [15:0]  res_tag,
  output logic [39:0]  res_data,

  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sof,
  output logic [15:0]  ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int STATUS_WIDTH = 121;
  localparam logic [31:0] ID_VALUE = `KELPFISH_LPM_ID;
  localparam logic [4:0] THRESHOLD_RESET = `KELPFISH_LPM_THRESHOLD;

  // clocks and resets
  logic                    core_rst_n;
  logic                    ports_open;
  logic                    ring_clock;
  logic                    ring_rst_sync_n;
  logic                    core_rst_ring_n;
  logic                    crossing_core_rst_n;
  logic                    crossing_ring_rst_n;
  logic                    core_up_ring;
  logic [3:0]              slice_clk;
  logic                    header_clk;
  logic                    collect_clk;
  logic [3:0]              slice_enable;
  logic                    header_enable;
  logic                    collect_enable;
  logic [3:0]              slice_event_ahead;
  logic [3:0]              slice_event_now;
  logic                    header_busy;
  logic                    collect_event_ahead;
  logic                    collect_busy;

  // header path
  logic                    header_valid;
  logic                    header_ready;
  logic [527:0]            header_window;
  logic [15:0]             header_tag;
  logic [4:0]              header_port;
  logic                    extract_busy;
  logic                    input_busy;
  logic                    key_valid;
  logic                    key_ready;
  logic                    key_nokey;
  logic [1:0]              key_kind;
  logic [63:0]             key_value;
  logic [15:0]             key_tag;
  logic [4:0]              key_port;

  // dispatch and collect
  logic [3:0]              dispatch_valid;
  logic [87:0]             dispatch_word;
  logic                    miss_valid;
  logic [24:0]             miss_word;
  logic [1:0]              version_busy;
  logic [3:0]              slice_idle;
  logic [3:0]              returned_key_credit;
  logic                    returned_miss_credit;
  logic [3:0]              result_valid;
  logic [3:0][52:0]        result_word;
  logic                    collect_miss_valid;
  logic [24:0]             collect_miss_word;
  logic [3:0]              result_credit;
  logic                    miss_credit;
  logic [3:0]              retire_valid;
  logic [3:0]              retire_version;
  logic                    lookup_done;

  // update and csr
  logic                    fifo_full;
  logic                    fifo_write;
  logic [3:0]              fifo_write_register;
  logic [31:0]             fifo_write_data;
  logic                    snapshot_valid;
  logic [STATUS_WIDTH-1:0] snapshot;
  logic                    head_valid;
  logic [3:0]              head_register;
  logic [31:0]             head_data;
  logic                    head_pop;
  logic [STATUS_WIDTH-1:0] status;
  logic                    upd_valid;
  logic [10:0]             upd_ptr;
  logic [63:0]             upd_data;
  logic [19:0]             upd_root;
  logic [3:0][3:0]         upd_table_valid;
  logic                    version;
  logic [3:0]              table_valid;
  logic                    csr_write;
  logic [3:0]              csr_register;
  logic [31:0]             csr_data;
  logic                    table_write;
  logic                    commit_publish;
  logic                    next_version;
  logic                    commit_flip;
  logic                    full_reload;
  logic [22:0]             commit_status;
  logic [3:0]              in_service;
  logic [3:0][1:0]         version_mask;
  logic [4:0]              threshold;
  logic [3:0]              bist_start;
  logic [3:0][3:0]         bist_inject;

  // spine to and from the slices
  logic [3:0]              slice_key_valid;
  logic [3:0][87:0]        slice_key_word;
  logic [3:0]              slice_upd_valid;
  logic [3:0][10:0]        slice_upd_ptr;
  logic [3:0][63:0]        slice_upd_data;
  logic [3:0][19:0]        slice_upd_root;
  logic [3:0][3:0]         slice_upd_table_valid;
  logic [3:0]              slice_res_credit;
  logic [3:0]              slice_bist_start;
  logic [3:0][3:0]         slice_bist_inject;
  logic [3:0]              slice_key_credit;
  logic [3:0]              slice_res_valid;
  logic [3:0][52:0]        slice_res_word;
  logic [3:0]              slice_busy;
  logic [3:0]              slice_perr;
  logic [3:0][10:0]        slice_perr_ptr;
  logic [3:0]              slice_bist_done;
  logic [3:0][3:0]         slice_bist_fail;
  logic [3:0]              busy_seen;
  logic [3:0]              perr_seen;
  logic [3:0][10:0]        perr_ptr_seen;
  logic [3:0]              bist_done_seen;
  logic [3:0][3:0]         bist_fail_seen;
  logic [3:0][1:0]         slice_scan_out;

  clock_reset u_clock_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .slice_event_ahead   (slice_event_ahead),
    .slice_busy_seen     (busy_seen),
    .header_event        (hdr_valid),
    .header_busy         (header_busy),
    .collect_event_ahead (collect_event_ahead),
    .collect_busy        (collect_busy),
    .core_rst_n          (core_rst_n),
    .ports_open          (ports_open),
    .ring_clock          (ring_clock),
    .ring_rst_sync_n     (ring_rst_sync_n),
    .core_rst_ring_n     (core_rst_ring_n),
    .crossing_core_rst_n (crossing_core_rst_n),
    .crossing_ring_rst_n (crossing_ring_rst_n),
    .slice_clk           (slice_clk),
    .header_clk          (header_clk),
    .collect_clk         (collect_clk),
    .slice_enable        (slice_enable),
    .header_enable       (header_enable),
    .collect_enable      (collect_enable)
  );

  // header path, bytes 0 to 11 and 78 to 79 of the window carry no key field
  hdr_in u_hdr_in (
    .clk        (header_clk),
    .rst_n      (core_rst_n),
    .ports_open (ports_open),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (hdr_ready),
    .hdr_window (hdr_data[543:16]),
    .hdr_tag    (hdr_tag),
    .hdr_port   (hdr_port),
    .out_valid  (header_valid),
    .out_ready  (header_ready),
    .out_window (header_window),
    .out_tag    (header_tag),
    .out_port   (header_port),
    .busy       (input_busy)
  );

  key_extract u_key_extract (
    .clk       (header_clk),
    .rst_n     (core_rst_n),
    .in_valid  (header_valid),
    .in_ready  (header_ready),
    .in_window (header_window),
    .in_tag    (header_tag),
    .in_port   (header_port),
    .out_valid (key_valid),
    .out_ready (key_ready),
    .out_nokey (key_nokey),
    .out_kind  (key_kind),
    .out_key   (key_value),
    .out_tag   (key_tag),
    .out_port  (key_port),
    .busy      (extract_busy)
  );

  assign header_busy = input_busy | extract_busy;

  dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (key_valid),
    .in_ready       (key_ready),
    .in_nokey       (key_nokey),
    .in_kind        (key_kind),
    .in_key         (key_value),
    .in_tag         (key_tag),
    .in_port        (key_port),
    .version        (version),
    .table_valid    (table_valid),
    .in_service     (in_service),
    .threshold      (threshold),
    .key_credit     (returned_key_credit),
    .miss_credit    (returned_miss_credit),
    .retire_valid   (retire_valid),
    .retire_version (retire_version),
    .key_valid      (dispatch_valid),
    .key_word       (dispatch_word),
    .miss_valid     (miss_valid),
    .miss_word      (miss_word),
    .version_busy   (version_busy),
    .slice_idle     (slice_idle)
  );

  update u_update (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .head_valid      (head_valid),
    .head_register   (head_register),
    .head_data       (head_data),
    .pop             (head_pop),
    .version_busy    (version_busy),
    .version_mask    (version_mask),
    .upd_valid       (upd_valid),
    .upd_ptr         (upd_ptr),
    .upd_data        (upd_data),
    .upd_root        (upd_root),
    .upd_table_valid (upd_table_valid),
    .version         (version),
    .table_valid     (table_valid),
    .csr_write       (csr_write),
    .csr_register    (csr_register),
    .csr_data        (csr_data),
    .table_write     (table_write),
    .commit_publish  (commit_publish),
    .next_version    (next_version),
    .commit_flip     (commit_flip),
    .full_reload     (full_reload),
    .commit_status   (commit_status)
  );

  csr #(.THRESHOLD_RESET(THRESHOLD_RESET)) u_csr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .write_valid    (csr_write),
    .write_register (csr_register),
    .write_data     (csr_data),
    .slice_idle     (slice_idle),
    .busy           (busy_seen),
    .perr           (perr_seen),
    .perr_ptr       (perr_ptr_seen),
    .bist_done      (bist_done_seen),
    .bist_fail      (bist_fail_seen),
    .lookup_done    (lookup_done),
    .table_write    (table_write),
    .commit_publish (commit_publish),
    .next_version   (next_version),
    .commit_flip    (commit_flip),
    .full_reload    (full_reload),
    .version        (version),
    .commit_status  (commit_status),
    .in_service     (in_service),
    .version_mask   (version_mask),
    .threshold      (threshold),
    .bist_start     (bist_start),
    .bist_inject    (bist_inject),
    .status         (status)
  );

  collect u_collect (
    .clk            (collect_clk),
    .rst_n          (core_rst_n),
    .ports_open     (ports_open),
    .result_valid   (result_valid),
    .result_word    (result_word),
    .miss_valid     (collect_miss_valid),
    .miss_word      (collect_miss_word),
    .result_credit  (result_credit),
    .miss_credit    (miss_credit),
    .retire_valid   (retire_valid),
    .retire_version (retire_version),
    .lookup_done    (lookup_done),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_tag        (res_tag),
    .res_data       (res_data),
    .busy           (collect_busy)
  );

  spine_pipe u_spine_pipe (
    .clk                   (clk),
    .slice_clk             (slice_clk),
    .rst_n                 (core_rst_n),
    .key_valid             (dispatch_valid),
    .key_word              (dispatch_word),
    .slice_key_valid       (slice_key_valid),
    .slice_key_word        (slice_key_word),
    .upd_valid             (upd_valid),
    .upd_ptr               (upd_ptr),
    .upd_data              (upd_data),
    .upd_root              (upd_root),
    .upd_table_valid       (upd_table_valid),
    .slice_upd_valid       (slice_upd_valid),
    .slice_upd_ptr         (slice_upd_ptr),
    .slice_upd_data        (slice_upd_data),
    .slice_upd_root        (slice_upd_root),
    .slice_upd_table_valid (slice_upd_table_valid),
    .res_credit            (result_credit),
    .bist_start            (bist_start),
    .bist_inject           (bist_inject),
    .slice_res_credit      (slice_res_credit),
    .slice_bist_start      (slice_bist_start),
    .slice_bist_inject     (slice_bist_inject),
    .slice_key_credit      (slice_key_credit),
    .slice_res_valid       (slice_res_valid),
    .slice_res_word        (slice_res_word),
    .slice_busy            (slice_busy),
    .slice_perr            (slice_perr),
    .slice_perr_ptr        (slice_perr_ptr),
    .slice_bist_done       (slice_bist_done),
    .slice_bist_fail       (slice_bist_fail),
    .key_credit            (returned_key_credit),
    .res_valid             (result_valid),
    .res_word              (result_word),
    .busy                  (busy_seen),
    .perr                  (perr_seen),
    .perr_ptr              (perr_ptr_seen),
    .bist_done             (bist_done_seen),
    .bist_fail             (bist_fail_seen),
    .miss_valid            (miss_valid),
    .miss_word             (miss_word),
    .collect_miss_valid    (collect_miss_valid),
    .collect_miss_word     (collect_miss_word),
    .miss_credit           (miss_credit),
    .dispatch_miss_credit  (returned_miss_credit),
    .slice_event_ahead     (slice_event_ahead),
    .slice_event_now       (slice_event_now),
    .collect_event_ahead   (collect_event_ahead)
  );

  // register ring
  ring_node #(.STATUS_WIDTH(STATUS_WIDTH), .ID_VALUE(ID_VALUE)) u_ring_node (
    .clk            (ring_clock),
    .rst_n          (ring_rst_sync_n),
    .crossing_rst_n (crossing_ring_rst_n),
    .core_reset_n   (core_rst_ring_n),
    .core_up        (core_up_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .write_valid    (fifo_write),
    .write_register (fifo_write_register),
    .write_data     (fifo_write_data),
    .full           (fifo_full),
    .snapshot_valid (snapshot_valid),
    .snapshot       (snapshot)
  );

  ring_cdc #(.STATUS_WIDTH(STATUS_WIDTH)) u_ring_cdc (
    .ring_clk       (ring_clock),
    .ring_rst_n     (crossing_ring_rst_n),
    .core_up_in     (rst_n),
    .core_up        (core_up_ring),
    .write_valid    (fifo_write),
    .write_register (fifo_write_register),
    .write_data     (fifo_write_data),
    .full           (fifo_full),
    .snapshot_valid (snapshot_valid),
    .snapshot       (snapshot),
    .clk            (clk),
    .rst_n          (crossing_core_rst_n),
    .ring_up_in     (ring_rst_n),
    .test_enable    (scan_en),
    .head_valid     (head_valid),
    .head_register  (head_register),
    .head_data      (head_data),
    .pop            (head_pop),
    .status         (status)
  );

  // slices
  for (genvar s = 0; s < 4; s++) begin : g_slice
    `KELPFISH_LPM_SLICE u_slice (
      .clk             (slice_clk[s]),
      .rst_n           (core_rst_n),
      .key_valid       (slice_key_valid[s]),
      .key_data        (slice_key_word[s][87:24]),
      .key_kind        (slice_key_word[s][23:22]),
      .key_tag         (slice_key_word[s][21:6]),
      .key_port        (slice_key_word[s][5:1]),
      .key_version     (slice_key_word[s][0]),
      .key_credit      (slice_key_credit[s]),
      .res_valid       (slice_res_valid[s]),
      .res_tag         (slice_res_word[s][52:37]),
      .res_result      (slice_res_word[s][36:21]),
      .res_hit         (slice_res_word[s][20]),
      .res_perr        (slice_res_word[s][19]),
      .res_kind        (slice_res_word[s][18:17]),
      .res_version     (slice_res_word[s][16]),
      .res_length      (slice_res_word[s][15:9]),
      .res_port        (slice_res_word[s][8:4]),
      .res_nodes       (slice_res_word[s][3:0]),
      .res_credit      (slice_res_credit[s]),
      .upd_valid       (slice_upd_valid[s]),
      .upd_ptr         (slice_upd_ptr[s]),
      .upd_data        (slice_upd_data[s]),
      .upd_root        (slice_upd_root[s]),
      .upd_table_valid (slice_upd_table_valid[s]),
      .stat_busy       (slice_busy[s]),
      .stat_perr       (slice_perr[s]),
      .stat_perr_ptr   (slice_perr_ptr[s]),
      .bist_start      (slice_bist_start[s]),
      .bist_inject     (slice_bist_inject[s]),
      .bist_done       (slice_bist_done[s]),
      .bist_fail       (slice_bist_fail[s]),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (scan_in[2 * s +: 2]),
      .scan_out        (slice_scan_out[s])
    );
  end

  // a slice chain ends on an ordinary flop, so its output is masked in mission mode
  for (genvar s = 0; s < 4; s++) begin : g_scan_out
    assign scan_out[2 * s +: 2] = slice_scan_out[s] & {2{test_mode}};
  end

  // the top's own chains are stitched after placement
  assign scan_out[11:8] = 4'd0;

  // clock gate checks
  for (genvar s = 0; s < 4; s++) begin : g_gate_check
    slice_event_gated : assert property (@(posedge clk) disable iff (!core_rst_n || test_mode)
      slice_event_now[s] |-> slice_enable[s]);
    slice_output_gated : assert property (@(posedge clk) disable iff (!core_rst_n || test_mode)
      (slice_key_credit[s] | slice_res_valid[s] | slice_perr[s] | slice_busy[s]) |-> slice_enable[s]);
    lane_output_gated : assert property (@(posedge clk) disable iff (!core_rst_n || test_mode)
      (returned_key_credit[s] | result_valid[s] | perr_seen[s] | busy_seen[s]) |-> slice_enable[s]);
  end

  header_output_gated : assert property (@(posedge clk) disable iff (!core_rst_n || test_mode)
    (hdr_valid | key_valid) |-> header_enable);

  collect_event_gated : assert property (@(posedge clk) disable iff (!core_rst_n || test_mode)
    (result_valid != 4'd0 || collect_miss_valid) |-> collect_enable);

  collect_output_gated : assert property (@(posedge clk) disable iff (!core_rst_n || test_mode)
    (res_valid || result_credit != 4'd0 || miss_credit || retire_valid != 4'd0 || lookup_done) |-> collect_enable);
