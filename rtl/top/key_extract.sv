module key_extract (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [527:0] in_window,
  input  logic [15:0]  in_tag,
  input  logic [4:0]   in_port,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_nokey,
  output logic [1:0]   out_kind,
  output logic [63:0]  out_key,
  output logic [15:0]  out_tag,
  output logic [4:0]   out_port,

  output logic         busy
);

  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_IPV6 = 16'h86DD;
  localparam logic [15:0] TYPE_ARP = 16'h0806;
  localparam logic [15:0] TYPE_CTAG = 16'h8100;
  localparam logic [15:0] TYPE_STAG = 16'h88A8;

  // in_window holds header bytes 12 to 77, byte 12 in the top bits
  logic [65:0][7:0] window;
  logic [15:0]      type_first;
  logic [15:0]      type_second;
  logic [15:0]      type_third;
  logic [15:0]      ether_type;
  logic [1:0]       tag_count;
  int               l3_start;
  logic [79:0]      l3_address;
  logic [63:0]      l3_target;

  logic             stage1_load;
  logic             stage2_ready;
  logic             stage2_busy;
  logic             select_nokey;
  logic [1:0]       select_kind;
  logic [63:0]      select_key;
  logic             stage1_valid;
  logic [15:0]      stage1_tag;
  logic [4:0]       stage1_port;
  logic             stage1_ipv4;
  logic             stage1_ipv6;
  logic             stage1_arp;
  logic             stage1_solicit;
  logic [79:0]      stage1_address;
  logic [63:0]      stage1_target;

  logic             ipv6_solicit;
  logic [2:0]       arp_at;
  logic [2:0]       solicit_at;
  logic             arp_ipv4;

  // tag parsing
  always_comb begin
    for (int i = 0; i < 66; i++) begin
      window[i] = in_window[527 - 8 * i -: 8];
    end
  end

  assign type_first = {window[0], window[1]};
  assign type_second = {window[4], window[5]};
  assign type_third = {window[8], window[9]};

  always_comb begin
    if (type_first != TYPE_CTAG && type_first != TYPE_STAG) begin
      tag_count = 2'd0;
      ether_type = type_first;
    end else if (type_second != TYPE_CTAG && type_second != TYPE_STAG) begin
      tag_count = 2'd1;
      ether_type = type_second;
    end else begin
      tag_count = 2'd2;
      ether_type = type_third;
    end
  end

  // align to the l3 header at byte L, window index L - 12
  always_comb begin
    case (tag_count)
      2'd0: l3_start = 2;
      2'd1: l3_start = 6;
      default: l3_start = 10;
    endcase
    for (int i = 0; i < 10; i++) begin
      l3_address[79 - 8 * i -: 8] = window[l3_start + 8 + i];
    end
    for (int i = 0; i < 8; i++) begin
      l3_target[63 - 8 * i -: 8] = window[l3_start + 48 + i];
    end
  end

  // the field tests run at all three offsets and only their results are
  // selected, which keeps them off the tag parsing path
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      arp_at[t] = {window[4 * t + 2], window[4 * t + 3]} == 16'h0001
                  && {window[4 * t + 4], window[4 * t + 5]} == TYPE_IPV4;
      solicit_at[t] = window[4 * t + 8] == 8'd58 && window[4 * t + 10 +: 16] == '0
                      && window[4 * t + 42] == 8'd135;
    end
  end

  assign arp_ipv4 = arp_at[tag_count];
  assign ipv6_solicit = solicit_at[tag_count];

  // stage 1
  assign stage1_load = !stage1_valid | stage2_ready;
  assign in_ready = stage1_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (stage1_load) begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_load && in_valid) begin
      stage1_tag <= in_tag;
      stage1_port <= in_port;
      stage1_ipv4 <= ether_type == TYPE_IPV4;
      stage1_ipv6 <= ether_type == TYPE_IPV6;
      stage1_arp <= ether_type == TYPE_ARP && arp_ipv4;
      stage1_solicit <= ipv6_solicit;
      stage1_address <= l3_address;
      stage1_target <= l3_target;
    end
  end

  // stage 2, key select
  always_comb begin
    select_nokey = 1'b0;
    select_kind = 2'd0;
    select_key = '0;
    if (stage1_ipv4) begin
      select_key = {stage1_address[47:16], 32'd0};
    end else if (stage1_ipv6 && stage1_solicit && stage1_target[63:56] != 8'hFF) begin
      select_kind = 2'd3;
      select_key = stage1_target;
    end else if (stage1_ipv6) begin
      select_kind = 2'd1;
      select_key = stage1_address[79:16];
    end else if (stage1_arp) begin
      select_kind = 2'd2;
      select_key = {stage1_address[31:0], 32'd0};
    end else begin
      select_nokey = 1'b1;
    end
  end

  // the stage 2 register is a skid buffer, so the dispatch decision does not
  // reach back into stage 1 and the header input in the same cycle
  skid_buffer #(.WIDTH(88)) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .open      (1'b1),
    .in_valid  (stage1_valid),
    .in_ready  (stage2_ready),
    .in_data   ({select_nokey, select_kind, select_key, stage1_tag, stage1_port}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_nokey, out_kind, out_key, out_tag, out_port}),
    .busy      (stage2_busy)
  );

  assign busy = stage1_valid | stage2_busy;

endmodule
