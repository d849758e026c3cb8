// Parse lane

module hp_lane #(
  parameter int HEADER_WORDS = 12,
  parameter bit IPV6         = 1'b1,
  parameter int DT_ADDR_BITS = 9,
  parameter int RESULT_DEPTH = 4,
  parameter int RESULT_BITS  = 166
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic                    in_last,
  input  logic [63:0]             in_data,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [RESULT_BITS-1:0]  out_result,

  input  logic                    update_slot,
  input  logic [15:0]             epoch,

  input  logic                    pt_write,
  input  logic [9:0]              pt_address,
  input  logic [15:0]             pt_data,
  input  logic [1:0]              dt_write,
  input  logic [DT_ADDR_BITS-1:0] dt_address,
  input  logic [63:0]             dt_data,
  input  logic                    at_write,
  input  logic [7:0]              at_address,
  input  logic [47:0]             at_data
);

  localparam int HEADER_BYTES = HEADER_WORDS * 8;
  localparam int COUNT_BITS   = $clog2(HEADER_WORDS + 1);
  localparam int IP_BITS      = IPV6 ? 128 : 32;
  localparam int L3_BYTES     = 40;
  localparam int KEY_FIELD    = IPV6 ? 128 : 48;
  localparam int KEY_BITS     = 12 + 2 * KEY_FIELD + 32;
  localparam int L4_BYTES     = 18;
  localparam int CREDIT_BITS  = $clog2(RESULT_DEPTH + 1);

  localparam logic [31:0] POLY_A = 32'h04C1_1DB7;
  localparam logic [31:0] POLY_B = 32'h1EDC_6F41;

  // Each hash bit is the parity of a fixed set of key bits, inverted where the
  // start value reaches it. Written as a parity, it synthesizes to a balanced
  // XOR tree. The bit-serial form gave a 300-stage chain of 50 ns.
  function automatic logic [31:0][KEY_BITS:0] crc_terms(input logic [31:0] poly);
    logic [31:0][KEY_BITS:0] state;
    logic [KEY_BITS:0]       feedback;
    for (int b = 0; b < 32; b++) state[b] = {1'b1, KEY_BITS'(0)};
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback    = state[31];
      feedback[i] = ~feedback[i];
      for (int b = 31; b > 0; b--) state[b] = state[b-1] ^ (poly[b] ? feedback : '0);
      state[0] = poly[0] ? feedback : '0;
    end
    return state;
  endfunction

  // Intake
  logic [HEADER_WORDS*64-1:0] header;
  logic [COUNT_BITS-1:0]      header_words;
  logic                       header_full;
  logic                       issue;
  logic [CREDIT_BITS-1:0]     reserved;
  logic                       pop;

  hp_intake #(
    .HEADER_WORDS (HEADER_WORDS)
  ) u_intake (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_last      (in_last),
    .in_data      (in_data),
    .header       (header),
    .header_words (header_words),
    .header_full  (header_full),
    .issue        (issue)
  );

  // Issue against a free result entry, never in an update slot
  assign issue = header_full & ~update_slot & reserved != CREDIT_BITS'(RESULT_DEPTH);
  assign pop   = out_valid & out_ready;

  always_ff @(posedge clk)
    if (reset) reserved <= '0;
    else       reserved <= reserved + CREDIT_BITS'(issue) - CREDIT_BITS'(pop);

  // Split the header into bytes
  logic [7:0] bytes [HEADER_BYTES + 64];

  always_comb begin
    for (int i = 0; i < HEADER_BYTES + 64; i++)
      bytes[i] = (i < HEADER_BYTES) ? header[HEADER_BYTES*8-1-8*i -: 8] : 8'h00;
  end

  // Find the tags and the network header
  logic [15:0]         outer_type;
  logic [15:0]         inner_type;
  logic [15:0]         ether_type;
  logic [1:0]          tags;
  logic [11:0]         vlan;
  logic [7:0]          l3 [L3_BYTES];
  logic [1:0]          kind;
  logic [7:0]          selector;
  logic                fragment;
  logic [IP_BITS-1:0]  source_ip;
  logic [IP_BITS-1:0]  destination_ip;
  logic [4:0]          l4_step;
  logic [7:0]          l4 [L4_BYTES];

  always_comb begin
    outer_type = {bytes[12], bytes[13]};
    inner_type = {bytes[16], bytes[17]};
    vlan       = '0;
    tags       = 2'd0;
    ether_type = outer_type;
    if (outer_type == 16'h8100 || outer_type == 16'h88A8) begin
      vlan = {bytes[14][3:0], bytes[15]};
      if (inner_type == 16'h8100) begin
        tags       = 2'd2;
        ether_type = {bytes[20], bytes[21]};
      end else begin
        tags       = 2'd1;
        ether_type = inner_type;
      end
    end

    for (int i = 0; i < L3_BYTES; i++)
      case (tags)
        2'd0:    l3[i] = bytes[14 + i];
        2'd1:    l3[i] = bytes[18 + i];
        default: l3[i] = bytes[22 + i];
      endcase

    kind           = 2'd0;
    selector       = ether_type[7:0];
    fragment       = 1'b0;
    source_ip      = '0;
    destination_ip = '0;
    l4_step        = '0;
    if (ether_type == 16'h0800) begin
      if (l3[0][7:4] != 4'd4 || l3[0][3:0] < 4'd5) begin
        kind = 2'd3;
      end else begin
        kind           = 2'd1;
        selector       = l3[9];
        fragment       = {l3[6][4:0], l3[7]} != '0;
        source_ip      = IP_BITS'({l3[12], l3[13], l3[14], l3[15]});
        destination_ip = IP_BITS'({l3[16], l3[17], l3[18], l3[19]});
        l4_step        = 5'(tags) + 5'(l3[0][3:0]);
      end
    end else if (IPV6 && ether_type == 16'h86DD) begin
      if (l3[0][7:4] != 4'd6) begin
        kind = 2'd3;
      end else begin
        kind     = 2'd2;
        selector = l3[6];
        for (int i = 0; i < IP_BITS / 8; i++) begin
          source_ip[IP_BITS-1-8*i -: 8]      = l3[8 + i];
          destination_ip[IP_BITS-1-8*i -: 8] = l3[24 + i];
        end
        l4_step = 5'(tags) + 5'd10;
      end
    end

    // Take the transport window in four-byte steps
    for (int i = 0; i < L4_BYTES; i++) begin
      l4[i] = 8'h00;
      for (int k = 5; k <= 17; k++)
        if (l4_step == 5'(k)) l4[i] = bytes[14 + 4*k + i];
    end
  end

  // Stage 1: protocol table read
  logic                       s1_valid;
  logic                       s1_clk;
  logic [1:0]                 s1_kind;
  logic [1:0]                 s1_tags;
  logic [11:0]                s1_vlan;
  logic [7:0]                 s1_selector;
  logic                       s1_fragment;
  logic [47:0]                s1_mac;
  logic [IP_BITS-1:0]         s1_source;
  logic [IP_BITS-1:0]         s1_destination;
  logic [L4_BYTES*8-1:0]      s1_l4;
  logic [6:0]                 s1_l4_offset;
  logic [COUNT_BITS-1:0]      s1_words;
  logic [15:0]                s1_epoch;
  logic [15:0]                pt_entry;

  hp_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (issue),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_kind        <= kind;
    s1_tags        <= tags;
    s1_vlan        <= vlan;
    s1_selector    <= selector;
    s1_fragment    <= fragment;
    s1_mac         <= {bytes[0], bytes[1], bytes[2], bytes[3], bytes[4], bytes[5]};
    s1_source      <= source_ip;
    s1_destination <= destination_ip;
    for (int i = 0; i < L4_BYTES; i++) s1_l4[L4_BYTES*8-1-8*i -: 8] <= l4[i];
    s1_l4_offset   <= 7'd14 + {l4_step, 2'b00};
    s1_words       <= header_words;
    s1_epoch       <= epoch;
  end

  hp_table_ram #(
    .ADDR_BITS (10),
    .DATA_BITS (16)
  ) u_protocol_table (
    .clk        (clk),
    .read       (issue),
    .write      (pt_write),
    .address    (pt_write ? pt_address : {kind, selector}),
    .write_data (pt_data),
    .read_data  (pt_entry)
  );

  // Stage 2: ports and key
  logic                has_ports;
  logic [2:0]          port_step;
  logic [1:0]          key_mode;
  logic [31:0]         ports;
  logic                short_header;
  logic [KEY_BITS-1:0] key;
  logic                ip_header;

  assign ip_header = s1_kind == 2'd1 || s1_kind == 2'd2;
  assign has_ports = pt_entry[15] & ip_header & ~s1_fragment;
  assign port_step = pt_entry[14:12];
  assign key_mode  = pt_entry[11:10];

  always_comb begin
    ports = '0;
    if (has_ports)
      for (int p = 0; p < 8; p++)
        if (port_step == 3'(p)) ports = s1_l4[L4_BYTES*8-1-16*p -: 32];
    short_header = has_ports & ({1'b0, s1_l4_offset} + 8'({port_step, 1'b0}) + 8'd4 > 8'({s1_words, 3'b000}));

    case (key_mode)
      2'd0:    key = {key_mode, s1_kind, 8'h00, KEY_FIELD'(s1_mac), KEY_FIELD'(s1_vlan), 32'h0};
      2'd1:    key = {key_mode, s1_kind, 8'h00, KEY_FIELD'(s1_destination), KEY_FIELD'(0), 32'h0};
      2'd2:    key = {key_mode, s1_kind, s1_selector, KEY_FIELD'(s1_source), KEY_FIELD'(s1_destination), ports};
      default: key = {key_mode, s1_kind, 8'h00, KEY_FIELD'(s1_source), KEY_FIELD'(0), 32'h0};
    endcase
  end

  logic                s2_valid;
  logic                s2_clk;
  logic [KEY_BITS-1:0] s2_key;
  logic [1:0]          s2_kind;
  logic [1:0]          s2_tags;
  logic [11:0]         s2_vlan;
  logic [7:0]          s2_selector;
  logic                s2_fragment;
  logic                s2_short;
  logic [9:0]          s2_entry;
  logic [31:0]         s2_ports;
  logic [15:0]         s2_epoch;

  hp_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_key      <= key;
    s2_kind     <= s1_kind;
    s2_tags     <= s1_tags;
    s2_vlan     <= s1_vlan;
    s2_selector <= s1_selector;
    s2_fragment <= s1_fragment;
    s2_short    <= short_header;
    s2_entry    <= pt_entry[9:0];
    s2_ports    <= ports;
    s2_epoch    <= s1_epoch;
  end

  // Stage 3: hash and destination table read
  // Only the low bits index the ways and the high bits form the tag
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] hash_a;
  logic [31:0] hash_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] way_entry [2];

  localparam logic [31:0][KEY_BITS:0] TERMS_A = crc_terms(POLY_A);
  localparam logic [31:0][KEY_BITS:0] TERMS_B = crc_terms(POLY_B);

  for (genvar j = 0; j < 32; j++) begin : hash_bit
    assign hash_a[j] = TERMS_A[j][KEY_BITS] ^ (^(s2_key & TERMS_A[j][KEY_BITS-1:0]));
    assign hash_b[j] = TERMS_B[j][KEY_BITS] ^ (^(s2_key & TERMS_B[j][KEY_BITS-1:0]));
  end

  for (genvar w = 0; w < 2; w++) begin : way
    hp_table_ram #(
      .ADDR_BITS (DT_ADDR_BITS),
      .DATA_BITS (64)
    ) u_destination_table (
      .clk        (clk),
      .read       (s2_valid),
      .write      (dt_write[w]),
      .address    (dt_write[w] ? dt_address : (w == 0 ? hash_a[DT_ADDR_BITS-1:0] : hash_b[DT_ADDR_BITS-1:0])),
      .write_data (dt_data),
      .read_data  (way_entry[w])
    );
  end

  logic        s3_valid;
  logic        s3_clk;
  logic [22:0] s3_tag;
  logic [1:0]  s3_kind;
  logic [1:0]  s3_tags;
  logic [11:0] s3_vlan;
  logic [7:0]  s3_selector;
  logic        s3_fragment;
  logic        s3_short;
  logic [9:0]  s3_entry;
  logic [31:0] s3_ports;
  logic [15:0] s3_epoch;

  hp_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_tag      <= {hash_a[31:20], hash_b[31:21]};
    s3_kind     <= s2_kind;
    s3_tags     <= s2_tags;
    s3_vlan     <= s2_vlan;
    s3_selector <= s2_selector;
    s3_fragment <= s2_fragment;
    s3_short    <= s2_short;
    s3_entry    <= s2_entry;
    s3_ports    <= s2_ports;
    s3_epoch    <= s2_epoch;
  end

  // Stage 4: match and action table read
  logic        hit_0;
  logic        hit_1;
  logic [39:0] matched;
  logic [7:0]  action_address;

  assign hit_0   = way_entry[0][63] & way_entry[0][62:40] == s3_tag;
  assign hit_1   = way_entry[1][63] & way_entry[1][62:40] == s3_tag;
  assign matched = hit_0 ? way_entry[0][39:0] : way_entry[1][39:0];
  assign action_address = (hit_0 | hit_1) ? matched[39:32] : {4'h0, s3_entry[9:6]};

  logic [47:0] action;

  hp_table_ram #(
    .ADDR_BITS (8),
    .DATA_BITS (48)
  ) u_action_table (
    .clk        (clk),
    .read       (s3_valid),
    .write      (at_write),
    .address    (at_write ? at_address : action_address),
    .write_data (at_data),
    .read_data  (action)
  );

  logic        s4_valid;
  logic        s4_clk;
  logic        s4_hit;
  logic        s4_way;
  logic [31:0] s4_value;
  logic [1:0]  s4_kind;
  logic [1:0]  s4_tags;
  logic [11:0] s4_vlan;
  logic [7:0]  s4_selector;
  logic        s4_fragment;
  logic        s4_short;
  logic [9:0]  s4_entry;
  logic [31:0] s4_ports;
  logic [15:0] s4_epoch;

  hp_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .gated_clk (s4_clk)
  );

  // Load the matched value on a hit alone. A miss leaves the bank as it was,
  // and the result record masks it with s4_hit.
  logic match_clk;

  hp_clock_gate u_match_gate (
    .clk       (clk),
    .enable    (s3_valid & (hit_0 | hit_1)),
    .gated_clk (match_clk)
  );

  always_ff @(posedge match_clk)
    s4_value <= matched[31:0];

  always_ff @(posedge s4_clk) begin
    s4_hit      <= hit_0 | hit_1;
    s4_way      <= ~hit_0 & hit_1;
    s4_kind     <= s3_kind;
    s4_tags     <= s3_tags;
    s4_vlan     <= s3_vlan;
    s4_selector <= s3_selector;
    s4_fragment <= s3_fragment;
    s4_short    <= s3_short;
    s4_entry    <= s3_entry;
    s4_ports    <= s3_ports;
    s4_epoch    <= s3_epoch;
  end

  // Stage valids
  always_ff @(posedge clk)
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end

  // Stage 5: result record
  logic [RESULT_BITS-1:0] result;
  logic                   empty;

  assign result = {s4_epoch, s4_kind, s4_tags, s4_vlan, s4_selector, s4_fragment, s4_short,
                   s4_hit, s4_way, s4_entry, s4_ports, s4_hit ? s4_value : 32'h0, action};

  hp_result_fifo #(
    .WIDTH (RESULT_BITS),
    .DEPTH (RESULT_DEPTH)
  ) u_results (
    .clk       (clk),
    .reset     (reset),
    .push      (s4_valid),
    .push_data (result),
    .pop       (pop),
    .pop_data  (out_result),
    .empty     (empty)
  );

  assign out_valid = ~empty & ~reset;

endmodule
