// Header parser testbench body

  localparam int HEADER_BYTES = HEADER_WORDS * 8;
  localparam int DT_ENTRIES   = 1 << DT_ADDR_BITS;
  localparam int KEY_FIELD    = IPV6 ? 128 : 48;
  localparam int KEY_BITS     = 12 + 2 * KEY_FIELD + 32;

  // Pins
  logic                      clk_parse = 1'b0;
  logic                      clk_table = 1'b0;
  logic                      rst_parse_n = 1'b0;
  logic                      rst_table_n = 1'b0;

  logic [NUM_LANES-1:0]      in_valid = '0;
  logic [NUM_LANES-1:0]      in_ready;
  logic [NUM_LANES-1:0]      in_last = '0;
  logic [NUM_LANES*64-1:0]   in_data = '0;

  logic [NUM_LANES-1:0]      out_valid;
  logic [NUM_LANES-1:0]      out_ready = '0;
  logic [NUM_LANES*166-1:0]  out_result;

  logic                      upd_valid = 1'b0;
  logic                      upd_ready;
  logic [1:0]                upd_table = '0;
  logic [9:0]                upd_address = '0;
  logic [63:0]               upd_data = '0;

  // Settings
  real   parse_ns    = 10.0;
  real   table_ns    = 13.0;
  real   parse_scale = 1.0;
  real   table_scale = 1.0;
  bit    drifting    = 1'b0;
  bit    steady      = 1'b0;
  int    seed        = 1;
  int    errors      = 0;

  initial begin
    void'($value$plusargs("parse_ns=%f", parse_ns));
    void'($value$plusargs("table_ns=%f", table_ns));
    void'($value$plusargs("seed=%d", seed));
    steady = $test$plusargs("steady");
    void'($urandom(seed));
  end

  initial forever #(parse_ns * parse_scale / 2.0) clk_parse = ~clk_parse;
  initial forever #(table_ns * table_scale / 2.0) clk_table = ~clk_table;

  // Let both periods wander, the table clock from a third to three times its own
  always @(posedge clk_parse) begin
    if (drifting && $urandom_range(63) == 0) begin
      table_scale = table_scale * (0.8 + 0.4 * $urandom_range(1000) / 1000.0);
      if (table_scale < 0.25) table_scale = 0.25;
      if (table_scale > 3.0)  table_scale = 3.0;
      parse_scale = 0.9 + 0.2 * $urandom_range(1000) / 1000.0;
    end
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t ns: %s", $time, text);
    if (errors > 10) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  // Table model. Every accepted update is kept in order. A reset of either
  // domain may lose any tail of the updates not yet written, so the model
  // then keeps the old list and every written count that the results still
  // allow, until the lost tail has been sent again and written.
  typedef struct {
    int          table_id;
    int          address;
    logic [63:0] data;
  } update_t;

  logic [15:0] pt_base [1024];
  logic [63:0] dt_base [2][DT_ENTRIES];
  logic [47:0] at_base [256];

  update_t history [$];
  update_t old_list [$];
  int      epoch_zero    = 0;
  bit      ambiguous     = 1'b0;
  bit      epoch_kept    = 1'b0;
  bit      candidate [int];
  int      written_seen  = 0;

  function automatic int base_width(input int table_id);
    return table_id == 0 ? 16 : table_id == 3 ? 48 : 64;
  endfunction

  function automatic int entries_of(input int table_id);
    return table_id == 0 ? 1024 : table_id == 3 ? 256 : DT_ENTRIES;
  endfunction

  function automatic logic [63:0] base_entry(input int table_id, input int address);
    case (table_id)
      0:       return 64'(pt_base[address]);
      1:       return dt_base[0][address];
      2:       return dt_base[1][address];
      default: return 64'(at_base[address]);
    endcase
  endfunction

  function automatic void apply_base(input update_t u);
    int a;
    a = u.address % entries_of(u.table_id);
    case (u.table_id)
      0:       pt_base[a]    = u.data[15:0];
      1:       dt_base[0][a] = u.data;
      2:       dt_base[1][a] = u.data;
      default: at_base[a]    = u.data[47:0];
    endcase
  endfunction

  // Updates written before a result with this epoch, under candidate j
  function automatic int written_count(input int epoch, input int j);
    if (ambiguous && !epoch_kept) return j + epoch;
    return epoch - epoch_zero;
  endfunction

  function automatic update_t sequence_at(input int index, input int j);
    if (ambiguous && index < j) return old_list[index];
    return history[index - (ambiguous ? j : 0)];
  endfunction

  function automatic logic [63:0] table_entry(input int table_id, input int address, input int count, input int j);
    update_t u;
    for (int i = count - 1; i >= 0; i--) begin
      u = sequence_at(i, j);
      if (u.table_id == table_id && u.address % entries_of(table_id) == address) return u.data;
    end
    return base_entry(table_id, address);
  endfunction

  // Reference hash, the CRC of the key taken most significant bit first
  function automatic logic [31:0] reference_crc(input logic [KEY_BITS-1:0] key, input logic [31:0] poly);
    logic [31:0] value;
    logic        feedback;
    value = 32'hFFFF_FFFF;
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = value[31] ^ key[i];
      value    = {value[30:0], 1'b0};
      if (feedback) value = value ^ poly;
    end
    return value;
  endfunction

  // Reference parse of one packet
  typedef struct {
    logic [1:0]          kind;
    logic [1:0]          tags;
    logic [11:0]         vlan;
    logic [7:0]          selector;
    logic                fragment;
    logic [47:0]         mac;
    logic [127:0]        source;
    logic [127:0]        destination;
    int                  l4_offset;
  } fields_t;

  // Packets are kept by number for the whole run, as byte runs in one pool
  logic [7:0] pool [$];
  int         packet_start [$];
  int         packet_size [$];

  function automatic logic [7:0] header_byte(input int packet, input int index);
    if (index >= HEADER_BYTES || index >= packet_size[packet]) return 8'h00;
    return pool[packet_start[packet] + index];
  endfunction

  function automatic fields_t parse(input int packet);
    fields_t f;
    int      l3;
    int      type_at;
    logic [15:0] ether_type;
    f = '{default: '0};
    type_at = 12;
    ether_type = {header_byte(packet, 12), header_byte(packet, 13)};
    if (ether_type == 16'h8100 || ether_type == 16'h88A8) begin
      f.tags = 1;
      f.vlan = {header_byte(packet, 14)[3:0], header_byte(packet, 15)};
      type_at = 16;
      if ({header_byte(packet, 16), header_byte(packet, 17)} == 16'h8100) begin
        f.tags = 2;
        type_at = 20;
      end
    end
    ether_type = {header_byte(packet, type_at), header_byte(packet, type_at + 1)};
    l3 = type_at + 2;
    f.selector = ether_type[7:0];
    if (ether_type == 16'h0800) begin
      if (header_byte(packet, l3)[7:4] != 4 || header_byte(packet, l3)[3:0] < 5) f.kind = 3;
      else begin
        f.kind        = 1;
        f.selector    = header_byte(packet, l3 + 9);
        f.fragment    = {header_byte(packet, l3 + 6)[4:0], header_byte(packet, l3 + 7)} != 0;
        for (int i = 0; i < 4; i++) begin
          f.source      = {f.source[119:0], header_byte(packet, l3 + 12 + i)};
          f.destination = {f.destination[119:0], header_byte(packet, l3 + 16 + i)};
        end
        f.l4_offset = l3 + 4 * int'(header_byte(packet, l3)[3:0]);
      end
    end else if (IPV6 && ether_type == 16'h86DD) begin
      if (header_byte(packet, l3)[7:4] != 6) f.kind = 3;
      else begin
        f.kind     = 2;
        f.selector = header_byte(packet, l3 + 6);
        for (int i = 0; i < 16; i++) begin
          f.source      = {f.source[119:0], header_byte(packet, l3 + 8 + i)};
          f.destination = {f.destination[119:0], header_byte(packet, l3 + 24 + i)};
        end
        f.l4_offset = l3 + 40;
      end
    end
    for (int i = 0; i < 6; i++) f.mac = {f.mac[39:0], header_byte(packet, i)};
    return f;
  endfunction

  function automatic logic [KEY_BITS-1:0] make_key(input fields_t f, input logic [15:0] pt, input logic [31:0] ports);
    logic [KEY_FIELD-1:0] source;
    logic [KEY_FIELD-1:0] destination;
    source      = KEY_FIELD'(f.source);
    destination = KEY_FIELD'(f.destination);
    case (pt[11:10])
      2'd0:    return {pt[11:10], f.kind, 8'h00, KEY_FIELD'(f.mac), KEY_FIELD'(f.vlan), 32'h0};
      2'd1:    return {pt[11:10], f.kind, 8'h00, destination, KEY_FIELD'(0), 32'h0};
      2'd2:    return {pt[11:10], f.kind, f.selector, source, destination, ports};
      default: return {pt[11:10], f.kind, 8'h00, source, KEY_FIELD'(0), 32'h0};
    endcase
  endfunction

  function automatic logic [31:0] ports_of(input int packet, input fields_t f, input logic [15:0] pt,
                                           output bit short_header);
    logic [31:0] ports;
    int          at;
    bit          used;
    used  = pt[15] && (f.kind == 1 || f.kind == 2) && !f.fragment;
    ports = '0;
    short_header = 1'b0;
    if (used) begin
      at = f.l4_offset + 2 * int'(pt[14:12]);
      for (int i = 0; i < 4; i++) ports = {ports[23:0], header_byte(packet, at + i)};
      short_header = at + 4 > 8 * ((packet_size[packet] / 8 < HEADER_WORDS) ? packet_size[packet] / 8 : HEADER_WORDS);
    end
    return ports;
  endfunction

  function automatic logic [165:0] expected_result(input int packet, input int epoch, input int j);
    fields_t     f;
    logic [15:0] pt;
    logic [31:0] ports;
    logic [31:0] hash_a;
    logic [31:0] hash_b;
    logic [63:0] way [2];
    logic [22:0] tag;
    logic [47:0] action;
    bit          short_header;
    bit          hit_0;
    bit          hit_1;
    int          count;
    int          action_address;
    count  = written_count(epoch, j);
    f      = parse(packet);
    pt     = table_entry(0, {f.kind, f.selector}, count, j)[15:0];
    ports  = ports_of(packet, f, pt, short_header);
    hash_a = reference_crc(make_key(f, pt, ports), 32'h04C1_1DB7);
    hash_b = reference_crc(make_key(f, pt, ports), 32'h1EDC_6F41);
    tag    = {hash_a[31:20], hash_b[31:21]};
    way[0] = table_entry(1, int'(hash_a) & (DT_ENTRIES - 1), count, j);
    way[1] = table_entry(2, int'(hash_b) & (DT_ENTRIES - 1), count, j);
    hit_0  = way[0][63] && way[0][62:40] == tag;
    hit_1  = way[1][63] && way[1][62:40] == tag;
    if (hit_0)      action_address = int'(way[0][39:32]);
    else if (hit_1) action_address = int'(way[1][39:32]);
    else            action_address = int'(pt[9:6]);
    action = table_entry(3, action_address, count, j)[47:0];
    return {16'(epoch), f.kind, f.tags, f.vlan, f.selector, f.fragment, short_header, hit_0 | hit_1,
            !hit_0 && hit_1, pt[9:0], ports, hit_0 ? way[0][31:0] : hit_1 ? way[1][31:0] : 32'h0, action};
  endfunction

  // Packet generator, with a small pool of addresses so that flows repeat
  logic [127:0] address_pool [8];
  logic [47:0]  mac_pool [4];
  logic [15:0]  port_pool [6];

  initial begin
    for (int i = 0; i < 8; i++) address_pool[i] = {$urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < 4; i++) mac_pool[i] = {$urandom, $urandom} & 48'hFEFF_FFFF_FFFF;
    port_pool = '{16'd80, 16'd443, 16'd53, 16'd4789, 16'd1234, 16'd65535};
  end

  function automatic void push_bytes(input logic [127:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) pool.push_back(value[8*i +: 8]);
  endfunction

  function automatic int make_packet();
    int          choice;
    int          ihl;
    int          length;
    int          start;
    logic [7:0]  protocols [5];
    protocols = '{8'd6, 8'd17, 8'd1, 8'd132, 8'd58};
    start = pool.size();
    push_bytes($urandom_range(3) == 0 ? {$urandom, $urandom} : mac_pool[$urandom_range(3)], 6);
    push_bytes({$urandom, $urandom}, 6);
    choice = $urandom_range(9);
    if (choice < 3) begin
      push_bytes(choice == 0 ? 16'h88A8 : 16'h8100, 2);
      push_bytes(16'($urandom_range(3)) | 16'($urandom) & 16'hF000, 2);
      if (choice == 0) begin
        push_bytes(16'h8100, 2);
        push_bytes($urandom, 2);
      end
    end
    choice = $urandom_range(19);
    if (choice < 10 || (!IPV6 && choice < 15)) begin
      push_bytes(16'h0800, 2);
      ihl = $urandom_range(3) == 0 ? $urandom_range(15, 5) : 5;
      if ($urandom_range(19) == 0) push_bytes(8'($urandom_range(15)) | 8'h30, 1);
      else                         push_bytes(8'h40 | 8'(ihl), 1);
      push_bytes($urandom, 5);
      push_bytes($urandom_range(7) == 0 ? 16'($urandom) : 16'h4000, 2);
      push_bytes($urandom, 1);
      push_bytes($urandom_range(4) == 0 ? 8'($urandom) : protocols[$urandom_range(4)], 1);
      push_bytes($urandom, 2);
      push_bytes(address_pool[$urandom_range(7)], 4);
      push_bytes($urandom_range(3) == 0 ? 32'($urandom) : address_pool[$urandom_range(7)][31:0], 4);
      for (int i = 5; i < ihl; i++) push_bytes($urandom, 4);
    end else if (IPV6 && choice < 15) begin
      push_bytes(16'h86DD, 2);
      push_bytes($urandom_range(15) == 0 ? 32'($urandom) : 32'h6000_0000 | 32'($urandom) & 32'h0FFF_FFFF, 4);
      push_bytes($urandom, 2);
      push_bytes($urandom_range(4) == 0 ? 8'($urandom) : protocols[$urandom_range(4)], 1);
      push_bytes($urandom, 1);
      push_bytes(address_pool[$urandom_range(7)], 16);
      push_bytes($urandom_range(3) == 0 ? {$urandom, $urandom, $urandom, $urandom} : address_pool[$urandom_range(7)], 16);
    end else begin
      push_bytes(choice < 18 ? 16'h0806 : 16'($urandom), 2);
    end
    push_bytes({port_pool[$urandom_range(5)], port_pool[$urandom_range(5)]}, 4);
    push_bytes({$urandom, $urandom, $urandom, $urandom}, 16);

    // Cut some packets short, pad the rest, and fill the last word
    length = pool.size() - start;
    if ($urandom_range(9) == 0)      length = $urandom_range(length, 1);
    else if ($urandom_range(3) == 0) length = length + $urandom_range(40);
    while (pool.size() - start > length) void'(pool.pop_back());
    while (pool.size() - start < length || (pool.size() - start) % 8 != 0) pool.push_back(8'($urandom));
    packet_start.push_back(start);
    packet_size.push_back(pool.size() - start);
    return packet_size.size() - 1;
  endfunction

  // Lane drivers: drive on the falling edge, look at the last cycle's handshake
  // Per-lane lists of packet numbers, kept as runs in one associative array
  // because Verilator mishandles arrays of queues here
  localparam int LIST_SPAN = 1 << 24;

  int          list_entry [int];
  int          list_head [2 * NUM_LANES];
  int          list_tail [2 * NUM_LANES];

  function automatic int list_size(input int list);
    return list_tail[list] - list_head[list];
  endfunction

  function automatic int list_front(input int list);
    return list_entry[list * LIST_SPAN + list_head[list]];
  endfunction

  function automatic void list_push(input int list, input int value);
    list_entry[list * LIST_SPAN + list_tail[list]] = value;
    list_tail[list]++;
  endfunction

  function automatic int list_pop(input int list);
    int value;
    value = list_entry[list * LIST_SPAN + list_head[list]];
    list_head[list]++;
    return value;
  endfunction

  function automatic int sending(input int lane);
    return lane;
  endfunction

  function automatic int waiting(input int lane);
    return NUM_LANES + lane;
  endfunction
  int          word_index [NUM_LANES];
  bit          fire       [NUM_LANES];
  int          valid_percent = 70;
  int          ready_percent = 70;
  bit          hold_first    = 1'b0;
  bit          by_hand       = 1'b0;
  int          sent          = 0;
  int          checked       = 0;
  int          lost          = 0;
  int          hits          = 0;
  int          shorts        = 0;
  int          kinds [4]     = '{0, 0, 0, 0};
  int          last_epoch [NUM_LANES];

  for (genvar l = 0; l < NUM_LANES; l++) begin : driver
    always @(negedge clk_parse) begin
      int packet;
      int id;

      if (!rst_parse_n) begin
        lost += list_size(waiting(l));
        list_head[waiting(l)] = list_tail[waiting(l)];
        if (word_index[l] != 0) begin
          id = list_pop(sending(l));
          word_index[l] = 0;
        end
        fire[l] = 1'b0;
      end

      // Leave the pins to the test sequence while it drives them itself
      if (!by_hand) begin
        if (fire[l]) begin
          word_index[l]++;
          if (word_index[l] * 8 == packet_size[list_front(sending(l))]) begin
            id = list_pop(sending(l));
            list_push(waiting(l), id);
            word_index[l] = 0;
            sent++;
          end
        end

        if (list_size(sending(l)) > 0 && (hold_first || $urandom_range(99) < valid_percent)) begin
          packet = list_front(sending(l));
          in_valid[l] = 1'b1;
          in_last[l]  = (word_index[l] + 1) * 8 == packet_size[packet];
          for (int b = 0; b < 8; b++) in_data[l*64 + 63 - 8*b -: 8] = pool[packet_start[packet] + word_index[l] * 8 + b];
        end else begin
          in_valid[l]        = 1'b0;
          in_last[l]         = 1'($urandom_range(1));
          in_data[l*64 +: 64] = {$urandom, $urandom};
        end

        fire[l] = in_valid[l] & in_ready[l];
      end
    end
  end

  // Result monitors: each result matches the oldest packet of its lane. The
  // ready is drawn first, and a result seen with it is taken at the next edge.
  task automatic check_result(input int lane, input int packet, input logic [165:0] result);
    int             epoch;
    bit             matched;
    bit             any;
    int             count;
    epoch  = int'(result[165:150]);
    if (epoch < last_epoch[lane]) fail($sformatf("lane %0d: epoch went back from %0d to %0d", lane, last_epoch[lane], epoch));
    last_epoch[lane] = epoch;
    any = 1'b0;
    if (ambiguous) begin
      foreach (candidate[j]) begin
        if (!candidate[j]) continue;
        count = written_count(epoch, j);
        matched = count >= 0 && count <= j + history.size() && expected_result(packet, epoch, j) == result;
        if (!matched) candidate[j] = 1'b0;
        any |= matched;
      end
    end else begin
      count = written_count(epoch, 0);
      any = count >= 0 && count <= history.size() && expected_result(packet, epoch, 0) == result;
      if (count > written_seen) written_seen = count;
    end
    if (!any) begin
      fail($sformatf("lane %0d: result %h for packet %0d, epoch %0d", lane, result, checked, epoch));
      if (!ambiguous && count >= 0 && count <= history.size())
        $display("        expected %h", expected_result(packet, epoch, 0));
      else $display("        the epoch does not fit the %0d updates sent", history.size());
    end
    checked++;
    hits   += result[123];
    shorts += result[124];
    kinds[result[149:148]]++;
  endtask

  for (genvar l = 0; l < NUM_LANES; l++) begin : monitor
    always @(negedge clk_parse) begin
      int packet;
      out_ready[l] = $urandom_range(99) < ready_percent;
      if (rst_parse_n && out_valid[l] && out_ready[l]) begin
        if (list_size(waiting(l)) == 0) fail($sformatf("lane %0d: result with no packet outstanding", l));
        else begin
          packet = list_pop(waiting(l));
          check_result(l, packet, out_result[l*166 +: 166]);
        end
      end
    end
  end

  // Update driver on the table clock. An offered update stays offered until
  // it is taken, through a reset too.
  update_t to_update [$];
  update_t offered;
  bit      offered_valid  = 1'b0;
  int      accepted       = 0;
  bit      update_fire    = 1'b0;
  int      update_percent = 60;

  always @(negedge clk_table)
    if (!by_hand) begin
      if (update_fire) begin
        history.push_back(offered);
        offered_valid = 1'b0;
        accepted++;
      end
      if (!offered_valid && to_update.size() > 0) begin
        offered       = to_update.pop_front();
        offered_valid = 1'b1;
      end
      if (offered_valid && (hold_first || $urandom_range(99) < update_percent)) begin
        upd_valid   = 1'b1;
        upd_table   = 2'(offered.table_id);
        upd_address = 10'(offered.address);
        upd_data    = offered.data;
      end else begin
        upd_valid   = 1'b0;
        upd_table   = 2'($urandom);
        upd_address = 10'($urandom);
        upd_data    = {$urandom, $urandom};
      end
      update_fire = upd_valid & upd_ready;
    end

  // Table contents that give the traffic a mix of outcomes
  function automatic logic [15:0] protocol_entry(input int address);
    int          kind;
    int          selector;
    logic [15:0] entry;
    kind     = address >> 8;
    selector = address & 255;
    entry    = 16'($urandom);
    entry[15] = (kind == 1 || kind == 2) && (selector == 6 || selector == 17 || selector == 132 || $urandom_range(3) == 0);
    if (selector == 6 || selector == 17) entry[14:12] = 3'd0;
    return entry;
  endfunction

  function automatic logic [63:0] destination_for(input int packet, output int way, output int index);
    fields_t     f;
    logic [15:0] pt;
    logic [31:0] ports;
    logic [31:0] hash [2];
    bit          short_header;
    f       = parse(packet);
    pt      = pt_base[{f.kind, f.selector}];
    ports   = ports_of(packet, f, pt, short_header);
    hash[0] = reference_crc(make_key(f, pt, ports), 32'h04C1_1DB7);
    hash[1] = reference_crc(make_key(f, pt, ports), 32'h1EDC_6F41);
    way     = $urandom_range(1);
    index   = int'(hash[way]) & (DT_ENTRIES - 1);
    return {1'b1, hash[0][31:20], hash[1][31:21], 8'($urandom), $urandom};
  endfunction

  task automatic queue_update(input int table_id, input int address, input logic [63:0] data);
    update_t u;
    u.table_id = table_id;
    u.address  = address;
    u.data     = data;
    to_update.push_back(u);
  endtask

  // Mostly entries that the traffic will hit, then misses, protocol and action rewrites
  task automatic random_updates(input int count);
    int          packet;
    int          way;
    int          index;
    logic [63:0] entry;
    for (int n = 0; n < count; n++) begin
      case ($urandom_range(7))
        0, 1, 2, 3: begin
          packet = make_packet();
          entry  = destination_for(packet, way, index);
          queue_update(1 + way, index, entry);
        end
        4:       queue_update(1 + $urandom_range(1), $urandom_range(DT_ENTRIES - 1), {1'b0, 63'($urandom)});
        5:       begin index = $urandom_range(1023); queue_update(0, index, 64'(protocol_entry(index))); end
        default: queue_update(3, $urandom_range(255), {$urandom, $urandom});
      endcase
    end
  endtask

  task automatic wait_parse(input int cycles);
    repeat (cycles) @(negedge clk_parse);
  endtask

  // Hold a reset pin low for a number of cycles of each clock. The pin must
  // stay low for two cycles of the slower clock, so that both sides of the
  // update FIFO are in reset together.
  task automatic hold_reset(input int cycles);
    wait_parse(cycles);
    repeat (cycles) @(posedge clk_table);
  endtask

  function automatic bit lanes_busy();
    for (int l = 0; l < NUM_LANES; l++)
      if (list_size(sending(l)) != 0 || list_size(waiting(l)) != 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic traffic(input int packets);
    int packet;
    for (int n = 0; n < packets; n++)
      for (int l = 0; l < NUM_LANES; l++) begin
        packet = make_packet();
        list_push(sending(l), packet);
      end
  endtask

  // Wait until every update is written and every packet is answered, then
  // send one packet per lane so that its epoch shows the final count
  task automatic drain(input string label);
    int waited;
    int epoch;
    waited = 0;
    while ((lanes_busy() || to_update.size() != 0 || offered_valid) && waited < 400_000) begin
      wait_parse(16);
      waited += 16;
    end
    wait_parse(40);
    repeat (8) @(negedge clk_table);
    traffic(1);
    waited = 0;
    while (lanes_busy() && waited < 4000) begin
      wait_parse(4);
      waited += 4;
    end
    if (lanes_busy()) begin
      fail($sformatf("%s: traffic did not drain", label));
      return;
    end
    epoch = last_epoch[0];

    // Settle the written count, then fold every update into the base tables
    if (ambiguous) begin
      int found;
      found = -1;
      if (epoch_kept) begin
        found = epoch - epoch_zero - history.size();
        if (!candidate.exists(found) || !candidate[found])
          fail($sformatf("%s: epoch %0d implies %0d old updates written, which the results exclude", label, epoch, found));
      end else begin
        foreach (candidate[j]) if (candidate[j] && found < 0) found = j;
        if (found < 0) fail($sformatf("%s: no written count fits the results", label));
        if (epoch != history.size())
          fail($sformatf("%s: epoch %0d after %0d updates since the reset", label, epoch, history.size()));
      end
      foreach (old_list[i]) apply_base(old_list[i]);
      epoch_zero = epoch_kept ? epoch : history.size();
      $display("%0t ns: %s: %0d of %0d updates open at the reset were written before it", $time, label,
               found, old_list.size());
    end else begin
      if (epoch - epoch_zero != history.size())
        fail($sformatf("%s: epoch %0d, expected %0d", label, epoch, epoch_zero + history.size()));
      epoch_zero = epoch;
    end
    foreach (history[i]) apply_base(history[i]);
    history.delete();
    old_list.delete();
    candidate.delete();
    ambiguous   = 1'b0;
    epoch_kept  = 1'b0;
    written_seen = 0;
    for (int l = 0; l < NUM_LANES; l++) last_epoch[l] = epoch_zero;
    $display("%0t ns: %s drained, %0d results checked, %0d hits, %0d lost to resets", $time, label, checked, hits, lost);
  endtask

  // Keep the updates open at a reset, and send again those that may be lost
  task automatic open_reset(input bit table_reset);
    int low;
    low = written_seen;
    old_list = history;
    history.delete();
    ambiguous  = 1'b1;
    epoch_kept = table_reset;
    for (int j = low; j <= old_list.size(); j++) candidate[j] = 1'b1;
    for (int i = old_list.size() - 1; i >= low; i--) to_update.push_front(old_list[i]);
    if (!table_reset) for (int l = 0; l < NUM_LANES; l++) last_epoch[l] = 0;
  endtask

  // Ports stay closed while the logic behind them is in reset
  bit watching = 1'b0;

  always @(negedge clk_parse) begin
    if (watching && !rst_parse_n && in_ready != '0)  fail("in_ready high during parse reset");
    if (watching && !rst_parse_n && out_valid != '0) fail("out_valid high during parse reset");
  end

  always @(negedge clk_table)
    if (watching && (!rst_table_n || !rst_parse_n) && upd_ready) fail("upd_ready high during a reset");

  // Update slot stimulus. The test sequence drives the pins itself: one
  // protocol table update is taken at a table edge in the middle of a parse
  // cycle, and the last word of a header in every lane is taken at the next
  // parse edge. The update reaches the parse side through the FIFO's two-flop
  // synchronizer, so its slot is the cycle after that edge, in which every
  // lane holds its complete header.
  realtime parse_rise = 0.0;
  int      slot_packet [NUM_LANES];

  always @(posedge clk_parse) parse_rise = $realtime;

  task automatic drive_word(input int lane, input int packet, input int index);
    in_valid[lane] = 1'b1;
    in_last[lane]  = (index + 1) * 8 == packet_size[packet];
    for (int b = 0; b < 8; b++) in_data[lane*64 + 63 - 8*b -: 8] = pool[packet_start[packet] + index * 8 + b];
  endtask

  task automatic meet_slot(input string label);
    update_t u;
    int      words [NUM_LANES];
    int      most;
    int      tries;
    realtime period;
    realtime phase;

    // Send all but the last word of a new packet on every lane
    most = 0;
    for (int l = 0; l < NUM_LANES; l++) begin
      slot_packet[l] = make_packet();
      words[l]       = packet_size[slot_packet[l]] / 8;
      if (words[l] > most) most = words[l];
    end
    for (int w = 0; w < most; w++) begin
      @(negedge clk_parse);
      for (int l = 0; l < NUM_LANES; l++) begin
        if (w < words[l] - 1) begin
          if (!in_ready[l]) fail($sformatf("%s: lane %0d is not ready for word %0d", label, l, w));
          drive_word(l, slot_packet[l], w);
        end else in_valid[l] = 1'b0;
      end
    end

    // Offer the update where its table edge falls mid-cycle of the parse clock
    u.table_id = 0;
    u.address  = $urandom_range(1023);
    u.data     = 64'(protocol_entry(u.address));
    period     = parse_ns * parse_scale;
    tries      = 0;
    do begin
      @(negedge clk_table);
      phase = $realtime + table_ns * table_scale / 2.0 - parse_rise;
      phase = phase - period * $floor(phase / period);
      tries++;
    end while ((phase < 0.3 * period || phase > 0.7 * period || !upd_ready) && tries < 1000);
    if (tries == 1000) begin
      fail($sformatf("%s: no table edge fell in the middle of a parse cycle", label));
      return;
    end
    upd_valid   = 1'b1;
    upd_table   = 2'(u.table_id);
    upd_address = 10'(u.address);
    upd_data    = u.data;

    // Take the update, then the last words at the next parse edge
    @(posedge clk_table);
    history.push_back(u);
    accepted++;
    for (int l = 0; l < NUM_LANES; l++) drive_word(l, slot_packet[l], words[l] - 1);
    fork
      begin
        @(negedge clk_table);
        upd_valid = 1'b0;
      end
    join_none
    @(posedge clk_parse);
    for (int l = 0; l < NUM_LANES; l++) begin
      list_push(waiting(l), slot_packet[l]);
      sent++;
    end
    @(negedge clk_parse);
    in_valid = '0;

    // Return in the slot's cycle
    @(posedge clk_parse);
  endtask

  // Check that the slot is where the stimulus expects it. A header that is
  // complete in an update slot issues one cycle later, so in_ready stays low
  // one cycle longer than after a header that met no slot.
  task automatic probe_slot();
    bit waited [NUM_LANES];
    by_hand = 1'b1;
    meet_slot("update slot probe");
    @(negedge clk_parse);
    @(negedge clk_parse);
    for (int l = 0; l < NUM_LANES; l++) waited[l] = !in_ready[l];
    @(negedge clk_parse);
    for (int l = 0; l < NUM_LANES; l++) begin
      if (!waited[l]) fail($sformatf("update slot probe: lane %0d took its header with no wait, so it met no update slot", l));
      else if (!in_ready[l]) fail($sformatf("update slot probe: lane %0d still holds its header a cycle after the update slot", l));
    end
    $display("%0t ns: the header in every lane waited out the update slot", $time);
    by_hand = 1'b0;
    drain("update slot probe");
  endtask

  // Lower reset pins in the middle of the update slot, hold them, then release
  task automatic reset_in_slot(input bit parse_pin, input bit table_pin, input string label);
    $display("%0t ns: %s", $time, label);
    by_hand = 1'b1;
    meet_slot(label);

    // Lower the pins three quarters into the slot's cycle
    @(negedge clk_parse);
    #(parse_ns * parse_scale / 4.0);
    if (parse_pin) rst_parse_n = 1'b0;
    if (table_pin) rst_table_n = 1'b0;
    @(negedge clk_table); #0.1;
    open_reset(!parse_pin);

    // Hold for six cycles of each clock, then release
    hold_reset(6);
    #0.1;
    rst_table_n = 1'b1;
    @(posedge clk_parse); #0.1;
    rst_parse_n = 1'b1;
    by_hand = 1'b0;
    drain(label);
  endtask

  // Watchdog
  initial begin
    #1;
    #(2_000_000 * parse_ns);
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // Test sequence
  initial begin
    int waited;
    int epoch_before;

    for (int l = 0; l < NUM_LANES; l++) begin
      word_index[l] = 0;
      fire[l]       = 1'b0;
      last_epoch[l] = 0;
    end
    $timeformat(-9, 0, "", 0);
    #1;
    $display("hparse bench: %0d lanes, parse %0.2f ns, table %0.2f ns, seed %0d", NUM_LANES, parse_ns, table_ns, seed);

    // Bring both domains out of reset
    wait_parse(2);
    watching = 1'b1;
    hold_reset(6);
    @(posedge clk_parse); #0.1;
    rst_parse_n = 1'b1;
    rst_table_n = 1'b1;
    wait_parse(10);

    // Fill every table through the update port
    $display("%0t ns: filling the tables", $time);
    for (int a = 0; a < 1024; a++) queue_update(0, a, 64'(protocol_entry(a)));
    for (int w = 0; w < 2; w++)
      for (int a = 0; a < DT_ENTRIES; a++) queue_update(1 + w, a, {1'b0, 63'($urandom)});
    for (int a = 0; a < 256; a++) queue_update(3, a, {$urandom, $urandom});
    update_percent = 100;
    drain("table fill");
    random_updates(4 * DT_ENTRIES);
    drain("destination entries");

    // Random traffic with stalls on both sides
    $display("%0t ns: random traffic", $time);
    update_percent = 60;
    traffic(TRAFFIC_PACKETS);
    drain("random traffic");
    if (hits == 0) fail("no packet hit the destination table");

    // Updates during traffic, with drifting clocks unless the run keeps both
    // periods, as the power workload must
    $display("%0t ns: updates during traffic, %s clocks", $time, steady ? "steady" : "drifting");
    drifting = !steady;
    epoch_before = epoch_zero;
    traffic(TRAFFIC_PACKETS);
    random_updates(UPDATES);
    drain("updates during traffic");
    if (epoch_zero == epoch_before) fail("no update was written during traffic");

    // Parse reset alone, mid-traffic, with a word and an update offered through it
    $display("%0t ns: parse reset", $time);
    traffic(RESET_PACKETS);
    random_updates(UPDATES / 2);
    wait_parse(60);
    @(posedge clk_parse); #0.1;
    rst_parse_n = 1'b0;
    @(negedge clk_table); #0.1;
    open_reset(1'b0);
    hold_first = 1'b1;
    traffic(1);
    hold_reset(6);
    @(posedge clk_parse); #0.1;
    rst_parse_n = 1'b1;
    waited = 0;
    while (in_ready[0] !== 1'b1 && waited < 4) begin
      @(posedge clk_parse); #0.1;
      waited++;
    end
    @(negedge clk_parse); #0.1;
    if (!fire[0]) fail($sformatf("lane 0 took no word in the first cycle after the parse reset (valid %b, ready %b, %0d cycles)",
                                 in_valid[0], in_ready[0], waited));
    else $display("%0t ns: first word after the parse reset taken %0d cycles after the pin", $time, waited + 1);
    hold_first = 1'b0;
    drain("parse reset");

    // Table reset alone, mid-traffic, with an update offered through it
    $display("%0t ns: table reset", $time);
    traffic(RESET_PACKETS);
    random_updates(UPDATES / 2);
    wait_parse(60);
    @(posedge clk_table); #0.1;
    rst_table_n = 1'b0;
    @(negedge clk_table); #0.1;
    open_reset(1'b1);
    hold_first = 1'b1;
    hold_reset(6);
    @(posedge clk_table); #0.1;
    rst_table_n = 1'b1;
    waited = 0;
    while (upd_ready !== 1'b1 && waited < 4) begin
      @(posedge clk_table); #0.1;
      waited++;
    end
    @(negedge clk_table); #0.1;
    if (!update_fire) fail("the update port took nothing in the first cycle after the table reset");
    else $display("%0t ns: first update after the table reset taken %0d cycles after the pin", $time, waited + 1);
    hold_first = 1'b0;
    drain("table reset");

    // Both resets overlapping, then traffic again
    $display("%0t ns: overlapping resets", $time);
    traffic(RESET_PACKETS);
    random_updates(UPDATES / 2);
    wait_parse(40);
    @(posedge clk_table); #0.1;
    rst_table_n = 1'b0;
    wait_parse(3);
    @(posedge clk_parse); #0.1;
    rst_parse_n = 1'b0;
    @(negedge clk_table); #0.1;
    open_reset(1'b0);
    hold_reset(5);
    @(posedge clk_table); #0.1;
    rst_table_n = 1'b1;
    hold_reset(5);
    @(posedge clk_parse); #0.1;
    rst_parse_n = 1'b1;
    drain("overlapping resets");

    // Each reset pin lowered in the middle of an update slot, with steady clocks
    $display("%0t ns: resets in an update slot", $time);
    drifting = 1'b0;
    wait_parse(4);
    probe_slot();
    reset_in_slot(1'b0, 1'b1, "table reset in an update slot");
    reset_in_slot(1'b1, 1'b0, "parse reset in an update slot");
    reset_in_slot(1'b1, 1'b1, "both resets in an update slot");
    drifting = !steady;

    $display("%0t ns: final traffic", $time);
    traffic(TRAFFIC_PACKETS);
    random_updates(UPDATES);
    drain("final traffic");

    $display("%0d packets sent, %0d results checked, %0d lost to resets, %0d updates accepted", sent, checked, lost, accepted);
    $display("kinds: %0d other, %0d IPv4, %0d IPv6, %0d bad; %0d hits, %0d short", kinds[0], kinds[1], kinds[2], kinds[3], hits, shorts);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end
