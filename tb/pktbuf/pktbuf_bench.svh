// Packet buffer testbench body

  localparam int PORT_BITS    = (NUM_OUT > 1) ? $clog2(NUM_OUT) : 1;
  localparam int QUEUE_BITS   = $clog2(QUEUES);
  localparam int STAT_BITS    = $clog2(NUM_OUT * QUEUES) + 2;
  localparam int DESC_DEPTH   = 64 / QUEUES;
  localparam int SOURCE_SHIFT = 14;

  // Strict-priority queue of the scheduler drop, -1 for none
`ifdef PKTBUF_DROP
  localparam int PRIORITY_QUEUE = 0;
`else
  localparam int PRIORITY_QUEUE = -1;
`endif

  // Pins
  logic                   clk_core = 1'b0;
  logic                   clk_egress_a = 1'b0;
  logic                   clk_egress_b = 1'b0;
  logic                   egress_clock_select = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic                   rst_egress_n = 1'b0;
  logic                   rst_stats_n = 1'b0;

  logic [NUM_IN-1:0]      in_valid = '0;
  logic [NUM_IN-1:0]      in_ready;
  logic [NUM_IN-1:0]      in_sop = '0;
  logic [NUM_IN-1:0]      in_eop = '0;
  logic [NUM_IN*32-1:0]   in_data = '0;

  logic [NUM_OUT-1:0]     out_valid;
  logic [NUM_OUT-1:0]     out_ready = '0;
  logic [NUM_OUT-1:0]     out_sop;
  logic [NUM_OUT-1:0]     out_eop;
  logic [NUM_OUT-1:0]     out_error;
  logic [NUM_OUT*32-1:0]  out_data;

  logic                   stat_phase;
  logic                   stat_req = 1'b0;
  logic [STAT_BITS-1:0]   stat_addr = '0;
  logic                   stat_ack;
  logic [31:0]            stat_data;

  logic                   clk_egress;

  assign clk_egress = egress_clock_select ? clk_egress_b : clk_egress_a;

  // Settings
  real    core_ns     = 0.5;
  real    egress_a_ns = 1.1;
  real    egress_b_ns = 1.4;
  int     seed        = 1;
  string  mode        = "func";
  int     errors      = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_ns));
    void'($value$plusargs("egress_a_ns=%f", egress_a_ns));
    void'($value$plusargs("egress_b_ns=%f", egress_b_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mode=%s", mode));
    egress_clock_select = (mode == "alt");
    void'($urandom(seed));
  end

  always #(core_ns / 2.0)     clk_core     = ~clk_core;
  always #(egress_a_ns / 2.0) clk_egress_a = ~clk_egress_a;
  always #(egress_b_ns / 2.0) clk_egress_b = ~clk_egress_b;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t ns: %s", $time, text);
    if (errors > 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Reference CRC, the Ethernet CRC-32 of the words taken low byte first
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 32; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

  // Packet contents follow from the packet number
  function automatic logic [31:0] packet_word(input int id, input int dest, input int queue, input int index);
    if (index == 0) return {id[15:0], dest[7:0], queue[7:0]};
    return {id[15:0], index[15:0]} ^ (32'h9E37_79B9 * (index + id));
  endfunction

  // Scoreboard: one list per source, egress port and queue, in send order.
  // An entry packs the packet number, its length and whether a reset may lose it.
  logic [47:0] expected [NUM_IN*NUM_OUT*QUEUES][$];

  function automatic int list_of(input int source, input int dest, input int queue);
    return (source * NUM_OUT + dest) * QUEUES + queue;
  endfunction

  int  received    [NUM_OUT][QUEUES];
  int  words_seen  [NUM_OUT][QUEUES];
  int  skipped     [NUM_OUT][QUEUES];
  int  lost        = 0;
  int  cut         = 0;
  int  delivered   = 0;
  bit  drops_allowed = 1'b0;
  bit  lossy       = 1'b0;
  bit  cut_allowed = 1'b0;

  task automatic clear_counts();
    for (int d = 0; d < NUM_OUT; d++)
      for (int q = 0; q < QUEUES; q++) begin
        received[d][q]   = 0;
        words_seen[d][q] = 0;
        skipped[d][q]    = 0;
      end
  endtask

  task automatic mark_lossable();
    for (int l = 0; l < NUM_IN * NUM_OUT * QUEUES; l++)
      foreach (expected[l][k]) expected[l][k][47] = 1'b1;
  endtask

  // Take entries off the front until the packet is found
  function automatic bit match_entry(input int source, input int dest, input int queue, input int id,
                                     output int length, input bit quiet);
    logic [47:0] entry;
    int          list;
    list = list_of(source, dest, queue);
    while (expected[list].size() > 0) begin
      entry = expected[list].pop_front();
      if (entry[15:0] == id[15:0]) begin
        length = int'(entry[46:16]);
        return 1'b1;
      end
      if (entry[47])          lost++;
      else if (drops_allowed) skipped[dest][queue]++;
      else if (!quiet) begin
        errors++;
        $display("ERROR at %0t ns: packet %0h for port %0d queue %0d was lost", $time, entry[15:0], dest, queue);
      end
    end
    return 1'b0;
  endfunction

  // Packets to send, one list per ingress port
  logic [63:0] to_send [NUM_IN][$];
  int          sequence_number [NUM_IN];
  int          sent = 0;

  task automatic queue_packet(input int source, input int dest, input int queue, input int length);
    int id;
    id = (source << SOURCE_SHIFT) | (sequence_number[source] & ((1 << SOURCE_SHIFT) - 1));
    sequence_number[source]++;
    to_send[source].push_back({8'(dest), 8'(queue), 32'(length), 16'(id)});
  endtask

  // Ingress drivers: drive on the falling edge, look at the last cycle's handshake
  int  valid_percent = 80;
  bit  hold_first    = 1'b0;
  int  word_index    [NUM_IN];
  bit  fire          [NUM_IN];

  for (genvar s = 0; s < NUM_IN; s++) begin : driver
    always @(negedge clk_core) begin
      logic [63:0] packet;
      int          id;
      int          dest;
      int          queue;
      int          length;

      if (!rst_core_n) begin
        if (word_index[s] != 0) begin
          void'(to_send[s].pop_front());
          word_index[s] = 0;
        end
        fire[s] = 1'b0;
      end

      if (fire[s]) begin
        packet = to_send[s][0];
        id     = int'(packet[15:0]);
        length = int'(packet[47:16]);
        queue  = int'(packet[55:48]);
        dest   = int'(packet[63:56]);
        if (word_index[s] == 0) begin
          expected[list_of(s, dest, queue)].push_back({lossy, 31'(length), 16'(id)});
          sent++;
        end
        word_index[s]++;
        if (word_index[s] == length) begin
          void'(to_send[s].pop_front());
          word_index[s] = 0;
        end
      end

      if (to_send[s].size() > 0 && (hold_first || $urandom_range(99) < valid_percent)) begin
        packet = to_send[s][0];
        id     = int'(packet[15:0]);
        length = int'(packet[47:16]);
        queue  = int'(packet[55:48]);
        dest   = int'(packet[63:56]);
        in_valid[s]          = 1'b1;
        in_sop[s]            = word_index[s] == 0;
        in_eop[s]            = word_index[s] == length - 1;
        in_data[s*32 +: 32]  = packet_word(id, dest, queue, word_index[s]);
      end else begin
        in_valid[s]          = 1'b0;
        in_sop[s]            = 1'($urandom_range(1));
        in_eop[s]            = 1'($urandom_range(1));
        in_data[s*32 +: 32]  = $urandom;
      end

      fire[s] = in_valid[s] & in_ready[s];
    end
  end

  // Service runs of one port while every queue is backlogged
  bit  drr_active = 1'b0;
  int  drr_port   = 0;
  int  drr_remaining [QUEUES];
  int  drr_served = 0;
  int  run_queue  = -1;
  int  run_length = 0;
  int  longest_run = 0;

  function automatic int run_bound(input int queue);
    return (QUANTUM[queue] + DRR_WORDS - 1) / DRR_WORDS;
  endfunction

  task automatic record_service(input int queue);
    bit backlogged;

    // Check the priority queue goes first. The first packet out may have
    // started before the priority queue had any.
    if (PRIORITY_QUEUE >= 0 && queue != PRIORITY_QUEUE && drr_served > 0 && drr_remaining[PRIORITY_QUEUE] > 0)
      fail($sformatf("queue %0d served while priority queue %0d held %0d packets", queue, PRIORITY_QUEUE,
                     drr_remaining[PRIORITY_QUEUE]));
    drr_served++;

    backlogged = queue != PRIORITY_QUEUE;
    for (int q = 0; q < QUEUES; q++)
      if (q != queue && q != PRIORITY_QUEUE && drr_remaining[q] < 3) backlogged = 1'b0;
    if (queue == run_queue) run_length++;
    else begin
      run_queue  = queue;
      run_length = 1;
    end
    if (backlogged) begin
      if (run_length > run_bound(queue))
        fail($sformatf("queue %0d served %0d packets in a row, its quantum allows %0d", queue, run_length, run_bound(queue)));
      if (run_length > longest_run) longest_run = run_length;
    end
    drr_remaining[queue]--;
  endtask

  // Egress receivers
  int          ready_percent = 85;
  bit [NUM_OUT-1:0] blocked = '0;
  int          stall_after [NUM_OUT];
  int          cut_length  [NUM_OUT];
  logic [31:0] packet_words [NUM_OUT][$];
  int          last_output_time = 0;

  task automatic check_packet(input int dest, input bit error);
    logic [31:0] crc;
    int          count;
    int          id;
    int          source;
    int          queue;
    int          length;

    count  = packet_words[dest].size();
    id     = int'(packet_words[dest][0][31:16]);
    source = id >> SOURCE_SHIFT;
    queue  = int'(packet_words[dest][0][QUEUE_BITS-1:0]);
    crc    = 32'hFFFF_FFFF;
    for (int k = 0; k < count - 1; k++) crc = crc_step(crc, packet_words[dest][k]);

    if (count < 2 || source >= NUM_IN) begin
      fail($sformatf("port %0d: malformed packet of %0d words", dest, count));
      return;
    end

    if (error) begin
      if (!cut_allowed) fail($sformatf("port %0d: packet %0h cut with no reset", dest, id));
      if (packet_words[dest][count-1] != crc)
        fail($sformatf("port %0d: cut packet %0h closes with %0h, expected %0h", dest, id, packet_words[dest][count-1], crc));
      if (cut_length[dest] >= 0 && count - 1 != cut_length[dest])
        fail($sformatf("port %0d: cut packet %0h closes after %0d words, expected %0d", dest, id, count - 1,
                       cut_length[dest]));
      for (int k = 1; k < count - 1; k++)
        if (packet_words[dest][k] != packet_word(id, dest, queue, k)) begin
          fail($sformatf("port %0d: cut packet %0h word %0d is %0h", dest, id, k, packet_words[dest][k]));
          break;
        end
      void'(match_entry(source, dest, queue, id, length, 1'b1));
      cut++;
      return;
    end

    if (packet_words[dest][count-1] != ~crc)
      fail($sformatf("port %0d: packet %0h CRC %0h, expected %0h", dest, id, packet_words[dest][count-1], ~crc));
    if (int'(packet_words[dest][0][8 +: PORT_BITS]) % NUM_OUT != dest)
      fail($sformatf("port %0d: packet %0h belongs to another port", dest, id));
    if (!match_entry(source, dest, queue, id, length, 1'b0)) begin
      fail($sformatf("port %0d: unexpected packet %0h", dest, id));
      return;
    end
    if (length != count - 1)
      fail($sformatf("port %0d: packet %0h has %0d words, expected %0d", dest, id, count - 1, length));
    for (int k = 1; k < count - 1 && k < length; k++)
      if (packet_words[dest][k] != packet_word(id, dest, queue, k)) begin
        fail($sformatf("port %0d: packet %0h word %0d is %0h", dest, id, k, packet_words[dest][k]));
        break;
      end
    received[dest][queue]++;
    words_seen[dest][queue] += count - 1;
    delivered++;
    if (drr_active && dest == drr_port) record_service(queue);
  endtask

  for (genvar d = 0; d < NUM_OUT; d++) begin : receiver
    always @(negedge clk_egress) begin
      if (!rst_egress_n) begin
        packet_words[d].delete();
        out_ready[d] = 1'b1;
      end else begin
        out_ready[d] = !blocked[d] && !(stall_after[d] >= 0 && packet_words[d].size() >= stall_after[d]) &&
                       $urandom_range(99) < ready_percent;
        if (out_valid[d] && out_ready[d]) begin
          last_output_time = int'($time);

          // Drop a partial packet on a new start, so one fault is reported once
          if (out_sop[d] && packet_words[d].size() != 0) begin
            fail($sformatf("port %0d: start inside a packet", d));
            packet_words[d].delete();
          end
          if (!out_sop[d] && packet_words[d].size() == 0) fail($sformatf("port %0d: word outside a packet", d));
          if (!out_sop[d] || packet_words[d].size() == 0) begin
            packet_words[d].push_back(out_data[d*32 +: 32]);
            if (out_eop[d]) begin
              check_packet(d, out_error[d]);
              packet_words[d].delete();
            end else if (out_error[d]) begin
              fail($sformatf("port %0d: error flag without end of packet", d));
            end
          end
        end
      end
    end
  end

  // Ports stay closed while their logic is in reset, judged once the
  // power-on reset has acted
  bit watching = 1'b0;

  always @(negedge clk_core) begin
    if (watching && !rst_core_n && in_ready != '0) fail("in_ready high during core reset");
    if (watching && !rst_stats_n && stat_ack) fail("stat_ack high during statistics reset");
  end

  always @(negedge clk_egress)
    if (watching && !rst_egress_n && out_valid != '0) fail("out_valid high during egress reset");

  // Statistics port, driven just after each statistics edge
  task automatic stats_edge();
    do @(negedge clk_core); while (!stat_phase);
  endtask

  task automatic stat_read(input int queue_index, input int counter, output logic [31:0] value);
    int waited;
    stats_edge();
    stat_req  = 1'b1;
    stat_addr = STAT_BITS'(queue_index * 4 + counter);
    stats_edge();
    stat_req = 1'b0;
    waited = 0;
    while (!stat_ack && waited < 6) begin
      stats_edge();
      waited++;
    end
    if (!stat_ack) begin
      fail($sformatf("no answer to statistics read %0d", queue_index * 4 + counter));
      value = '0;
      return;
    end
    value = stat_data;
    stats_edge();
    if (stat_ack) fail("second answer to one statistics read");
  endtask

  task automatic check_statistics(input string label);
    logic [31:0] value;
    int          want [4];
    string       names [4];
    names = '{"enqueued", "words", "dropped", "dequeued"};
    for (int d = 0; d < NUM_OUT; d++)
      for (int q = 0; q < QUEUES; q++) begin
        want = '{received[d][q], words_seen[d][q], skipped[d][q], received[d][q]};
        for (int c = 0; c < 4; c++) begin
          stat_read(d * QUEUES + q, c, value);
          if (value != 32'(want[c]))
            fail($sformatf("%s: port %0d queue %0d %s counter is %0d, expected %0d", label, d, q, names[c], value, want[c]));
        end
      end
    $display("%0t ns: %s statistics checked", $time, label);
  endtask

  // Stall an egress output with a word of a packet on it, then reset the core.
  // The packet closes with an error word after that word, before the next one.
  task automatic stalled_cut(input int dest, input int taken);
    int cut_before;
    int waited;
    int id;

    $display("%0t ns: port %0d stalled after %0d words", $time, dest, taken);
    cut_before        = cut;
    stall_after[dest] = taken;
    cut_length[dest]  = taken + 1;
    id = sequence_number[0] & ((1 << SOURCE_SHIFT) - 1);
    queue_packet(0, dest, 0, 5);

    // Wait for word `taken` to stand on the stalled output, and let the last
    // transfer's edge pass
    waited = 0;
    while ((packet_words[dest].size() < taken || !out_valid[dest]) && waited < 2000) begin
      wait_core(1);
      waited++;
    end
    wait_core(8);
    if (packet_words[dest].size() != taken || !out_valid[dest] ||
        out_data[dest*32 +: 32] != packet_word(id, dest, 0, taken) || out_sop[dest] != (taken == 0))
      fail($sformatf("port %0d: output did not stall on word %0d of packet %0h", dest, taken, id));

    // Reset the core for three cycles
    @(posedge clk_core); #0.1;
    lossy = 1'b1; cut_allowed = 1'b1;
    mark_lossable();
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    lossy = 1'b0;

    // Send the next packet and release the output thirty cycles later
    queue_packet(0, dest, 0, 2);
    wait_core(30);
    stall_after[dest] = -1;
    drain("stalled output");
    cut_allowed      = 1'b0;
    cut_length[dest] = -1;
    if (cut != cut_before + 1)
      fail($sformatf("port %0d: packet %0h cut after %0d words taken was not closed", dest, id, taken));
    if (packet_words[dest].size() != 0)
      fail($sformatf("port %0d: packet left open after %0d words", dest, packet_words[dest].size()));
  endtask

  // Traffic helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic random_traffic(input int packets, input int longest);
    for (int n = 0; n < packets; n++)
      for (int s = 0; s < NUM_IN; s++)
        queue_packet(s, $urandom_range(NUM_OUT - 1), $urandom_range(QUEUES - 1), 1 + $urandom_range(longest - 1));
  endtask

  task automatic fixed_traffic(input int packets, input int length);
    for (int n = 0; n < packets; n++)
      for (int s = 0; s < NUM_IN; s++)
        queue_packet(s, $urandom_range(NUM_OUT - 1), $urandom_range(QUEUES - 1), length);
  endtask

  // Wait until some egress port is early in a packet
  task automatic wait_partial();
    bit found;
    found = 1'b0;
    for (int n = 0; n < 4000 && !found; n++) begin
      @(negedge clk_core);
      for (int d = 0; d < NUM_OUT; d++)
        if (packet_words[d].size() >= 1 && packet_words[d].size() <= 3) found = 1'b1;
    end
    if (!found) fail("no packet was in flight when a reset was due");
  endtask

  function automatic bit sending();
    for (int s = 0; s < NUM_IN; s++)
      if (to_send[s].size() != 0) return 1'b1;
    return 1'b0;
  endfunction

  // Wait for the last packet out, then settle what never arrived
  task automatic drain(input string label);
    while (sending()) wait_core(16);
    last_output_time = int'($time);
    while (int'($time) - last_output_time < 150 * int'(core_ns + egress_a_ns + egress_b_ns + 1.0)) wait_core(32);
    for (int s = 0; s < NUM_IN; s++)
      for (int d = 0; d < NUM_OUT; d++)
        for (int q = 0; q < QUEUES; q++)
          while (expected[list_of(s, d, q)].size() > 0) begin
            logic [47:0] entry;
            entry = expected[list_of(s, d, q)].pop_front();
            if (entry[47])          lost++;
            else if (drops_allowed) skipped[d][q]++;
            else fail($sformatf("%s: packet %0h for port %0d queue %0d never arrived", label, entry[15:0], d, q));
          end
    $display("%0t ns: %s drained, %0d delivered, %0d lost to resets, %0d cut", $time, label, delivered, lost, cut);
  endtask

  function automatic int skipped_total();
    int total = 0;
    for (int d = 0; d < NUM_OUT; d++)
      for (int q = 0; q < QUEUES; q++) total += skipped[d][q];
    return total;
  endfunction

  // Watchdog, far beyond the longest passing run
  initial begin
    #1;
    #(200_000 * core_ns);
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Test sequence
  initial begin
    int          drops_before;
    int          release_time;
    int          waited;
    logic [31:0] value;

    clear_counts();
    for (int d = 0; d < NUM_OUT; d++) begin
      stall_after[d] = -1;
      cut_length[d]  = -1;
    end
    for (int s = 0; s < NUM_IN; s++) begin
      sequence_number[s] = 0;
      word_index[s] = 0;
      fire[s] = 1'b0;
    end
    $timeformat(-9, 0, "", 0);
    #1;
    $display("pktbuf bench: mode %s, core %0.3f ns, egress %0.3f ns, seed %0d", mode,
             core_ns, egress_clock_select ? egress_b_ns : egress_a_ns, seed);
    if (PRIORITY_QUEUE >= 0) $display("pktbuf bench: queue %0d has strict priority", PRIORITY_QUEUE);

    // Bring every domain out of reset
    wait_core(2);
    watching = 1'b1;
    wait_core(6);
    @(posedge clk_core); #0.1;
    rst_core_n = 1'b1; rst_egress_n = 1'b1; rst_stats_n = 1'b1;
    if (crc_step(crc_step(32'hFFFF_FFFF, 32'h3433_3231), 32'h3837_3635) != ~32'h9AE0_DAAF)
      fail("reference CRC does not give the known value for \"12345678\"");
    wait_core(20);

    // Random traffic with backpressure
    $display("%0t ns: random traffic", $time);
    drops_allowed = 1'b1;
    random_traffic(TRAFFIC_PACKETS, 3 * NUM_BANKS + 2);
    drain("random traffic");

    // Queue-full drops: short packets into one blocked queue
    $display("%0t ns: queue-full drops", $time);
    drops_before = skipped_total();
    blocked[0] = 1'b1;
    for (int n = 0; n < DESC_DEPTH + 12; n++) queue_packet(n % NUM_IN, 0, 1, 1);
    while (sending()) wait_core(16);
    wait_core(200);
    blocked[0] = 1'b0;
    drain("queue-full drops");
    if (skipped_total() == drops_before) fail("no packet was dropped on a full queue");

    // Buffer-full drops: long packets, fewer per queue than a queue holds
    $display("%0t ns: buffer-full drops", $time);
    drops_before = skipped_total();
    blocked[0] = 1'b1;
    for (int n = 0; n < LONG_PACKETS; n++) queue_packet(n % NUM_IN, 0, n % QUEUES, LONG_WORDS);
    while (sending()) wait_core(16);
    wait_core(200);
    blocked[0] = 1'b0;
    drain("buffer-full drops");
    if (skipped_total() == drops_before) fail("no packet was dropped on a full buffer");

    // Deficit round robin: runs of one queue stay within its quantum
    for (int p = 0; p < NUM_OUT && DRR_WORDS > 0; p++) begin
      $display("%0t ns: scheduling on port %0d", $time, p);
      drr_port    = p;
      drr_served  = 0;
      run_queue   = -1;
      run_length  = 0;
      longest_run = 0;
      blocked[p]  = 1'b1;
      for (int q = 0; q < QUEUES; q++) begin
        drr_remaining[q] = DRR_PACKETS[q];
        for (int n = 0; n < DRR_PACKETS[q]; n++) queue_packet($urandom_range(NUM_IN - 1), p, q, DRR_WORDS);
      end
      while (sending()) wait_core(16);
      wait_core(300);
      drr_active = 1'b1;
      blocked[p] = 1'b0;
      drain("scheduling");
      drr_active = 1'b0;
      if (longest_run < 2) fail("no queue was served for more than one packet in a visit");
      else $display("%0t ns: longest run %0d packets", $time, longest_run);
    end

    // Packets longer than half the buffer, one to each port
    if (HUGE_WORDS > 0) begin
      $display("%0t ns: long packets", $time);
      for (int d = 0; d < NUM_OUT; d++) queue_packet(0, d, d % QUEUES, HUGE_WORDS);
      drain("long packets");
    end
    check_statistics("after drops");

    // Core reset alone, mid-traffic, with a packet offered through the reset
    $display("%0t ns: core reset", $time);
    drops_allowed = 1'b0;
    valid_percent = RESET_VALID;
    drops_before  = cut;
    fixed_traffic(RESET_PACKETS / 4, RESET_WORDS);
    wait_core(100);
    wait_partial();
    @(posedge clk_core); #0.1;
    lossy = 1'b1; cut_allowed = 1'b1;
    mark_lossable();
    rst_core_n = 1'b0;
    wait_core(2);
    hold_first = 1'b1;
    queue_packet(0, NUM_OUT - 1, QUEUES - 1, 3);
    to_send[0].push_front(to_send[0][to_send[0].size() - 1]);
    void'(to_send[0].pop_back());
    wait_core(6);
    @(posedge clk_core); #0.1;
    rst_core_n = 1'b1;
    lossy = 1'b0;
    release_time = int'($time);
    waited = 0;
    while (!fire[0] && waited < 4) begin
      @(negedge clk_core);
      waited++;
    end
    hold_first = 1'b0;
    if (!fire[0]) fail("ingress port 0 took no transfer in the cycles after core reset");
    else $display("%0t ns: first transfer after core reset in cycle %0d", $time, waited);
    drain("core reset");
    cut_allowed = 1'b0;
    if (cut == drops_before) fail("no packet was cut by the core reset");

    // Core reset with an egress output stalled after 0 to 3 words
    $display("%0t ns: core reset with a stalled output", $time);
    valid_percent = 100;
    ready_percent = 100;
    for (int taken = 0; taken < 4; taken++) stalled_cut(taken % NUM_OUT, taken);
    ready_percent = 85;

    // Core reset just after a statistics hand-off, three times in dense traffic,
    // so the hand-over registers hold counts at the statistics edge in reset
    $display("%0t ns: core reset after a statistics hand-off", $time);
    fixed_traffic(2 * RESET_PACKETS, 1);
    for (int n = 0; n < 3; n++) begin
      wait_core(30);

      // Lower the reset just after the core edge that follows a statistics
      // rising edge, which is the hand-off edge
      stats_edge();
      @(posedge clk_core); #0.1;
      lossy = 1'b1; cut_allowed = 1'b1;
      mark_lossable();
      rst_core_n = 1'b0;
      repeat (3) @(posedge clk_core);
      #0.1;
      rst_core_n = 1'b1;
      lossy = 1'b0;
    end
    drain("core reset after a hand-off");
    cut_allowed   = 1'b0;
    valid_percent = RESET_VALID;

    // Egress reset alone, mid-traffic, three times while queues are backlogged
    $display("%0t ns: egress reset", $time);
    random_traffic(RESET_PACKETS, RESET_WORDS);
    for (int n = 0; n < 3; n++) begin
      wait_core(150);
      if (n == 0) wait_partial();
      @(posedge clk_egress); #0.1;
      lossy = 1'b1;
      mark_lossable();
      rst_egress_n = 1'b0;
      repeat (4 + 2 * n) @(posedge clk_egress);
      #0.1;
      rst_egress_n = 1'b1;
      repeat (4) @(posedge clk_egress);
      wait_core(60);
      lossy = 1'b0;
    end
    drain("egress reset");

    // Statistics reset alone, mid-traffic, with a read held through it
    $display("%0t ns: statistics reset", $time);
    stat_read(1, 2, value);
    if (value == 0) fail("the dropped counter read zero before the statistics reset");
    random_traffic(RESET_PACKETS, 2 * NUM_BANKS);
    wait_core(150);
    stats_edge();
    stat_req  = 1'b1;
    stat_addr = STAT_BITS'(1 * 4 + 2);
    stats_edge();
    stats_edge();
    if (!stat_ack) fail("no answer to the read before the statistics reset");
    #0.1;
    rst_stats_n = 1'b0;
    repeat (6) stats_edge();
    @(posedge clk_core); #0.1;
    rst_stats_n = 1'b1;
    waited = 0;
    while (!stat_ack && waited < 6) begin
      stats_edge();
      waited++;
    end
    stat_req = 1'b0;
    if (!stat_ack) fail("no answer to the read held through the statistics reset");
    else if (stat_data != 0) fail($sformatf("dropped counter reads %0d after the statistics reset", stat_data));
    else $display("%0t ns: first read after statistics reset answered after %0d statistics cycles", $time, waited);
    drain("statistics reset");

    // Fresh counts from a quiet statistics reset
    $display("%0t ns: counts after a quiet statistics reset", $time);
    @(posedge clk_core); #0.1;
    rst_stats_n = 1'b0;
    wait_core(8);
    @(posedge clk_core); #0.1;
    rst_stats_n = 1'b1;
    wait_core(8);
    clear_counts();
    drops_allowed = 1'b1;
    valid_percent = 80;
    random_traffic(RESET_PACKETS, 3 * NUM_BANKS + 2);
    drain("final traffic");
    check_statistics("final");

    $display("FIGURE cycles %0d", int'($time / core_ns));
    $display("%0d packets sent, %0d delivered, %0d dropped, %0d lost to resets, %0d cut", sent, delivered,
             skipped_total(), lost, cut);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end
