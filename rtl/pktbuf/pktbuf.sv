// Shared-memory packet buffer

module pktbuf #(
  parameter int NUM_IN       = 4,
  parameter int NUM_OUT      = 4,
  parameter int NUM_BANKS    = 8,
  parameter int QUEUES       = 4,
  parameter int CELL_BITS    = 7,
  parameter int FIFO_DEPTH   = 8,
  parameter int QUANTUM_BITS = 12,
  parameter logic [QUEUES*QUANTUM_BITS-1:0] QUANTA = {12'd64, 12'd128, 12'd256, 12'd512}
) (
  input  logic                              clk_core,
  input  logic                              clk_egress_a,
  input  logic                              clk_egress_b,
  input  logic                              egress_clock_select,
  input  logic                              rst_core_n,
  input  logic                              rst_egress_n,
  input  logic                              rst_stats_n,

  input  logic [NUM_IN-1:0]                 in_valid,
  output logic [NUM_IN-1:0]                 in_ready,
  input  logic [NUM_IN-1:0]                 in_sop,
  input  logic [NUM_IN-1:0]                 in_eop,
  input  logic [NUM_IN*32-1:0]              in_data,

  output logic [NUM_OUT-1:0]                out_valid,
  input  logic [NUM_OUT-1:0]                out_ready,
  output logic [NUM_OUT-1:0]                out_sop,
  output logic [NUM_OUT-1:0]                out_eop,
  output logic [NUM_OUT-1:0]                out_error,
  output logic [NUM_OUT*32-1:0]             out_data,

  output logic                              stat_phase,
  input  logic                              stat_req,
  input  logic [$clog2(NUM_OUT*QUEUES)+1:0] stat_addr,
  output logic                              stat_ack,
  output logic [31:0]                       stat_data
);

  localparam int LENGTH_BITS = 21 - CELL_BITS;
  localparam int PORT_BITS   = (NUM_OUT > 1) ? $clog2(NUM_OUT) : 1;
  localparam int QUEUE_BITS  = $clog2(QUEUES);
  localparam int STAT_BITS   = $clog2(NUM_OUT * QUEUES) + 2;
  localparam int REQUESTERS  = NUM_IN + NUM_OUT;

  // Clocks
  logic clk_egress;
  logic clk_stats;
  logic stats_divider;

  pb_clock_mux u_egress_clock_mux (
    .clk_a   (clk_egress_a),
    .clk_b   (clk_egress_b),
    .select  (egress_clock_select),
    .clk_out (clk_egress)
  );

  // Leave the divider without a reset, so a core reset does not stop the
  // statistics clock. It settles from any start value.
  always_ff @(posedge clk_core) stats_divider <= ~stats_divider;

  BUFx4_ASAP7_75t_R u_stats_clock_buffer (
    .A (stats_divider),
    .Y (clk_stats)
  );

  // Resets
  logic core_reset;
  logic egress_reset;
  logic stats_reset;

  pb_reset_sync u_core_reset (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .reset   (core_reset)
  );

  pb_reset_sync u_egress_reset (
    .clk     (clk_egress),
    .reset_n (rst_egress_n),
    .reset   (egress_reset)
  );

  pb_reset_sync u_stats_reset (
    .clk     (clk_stats),
    .reset_n (rst_stats_n),
    .reset   (stats_reset)
  );

  // Clear the phase output in reset so that synthesis keeps it apart from the
  // divider register; a shared register puts the clock source on a port path,
  // which crashes timing-driven placement.
  always_ff @(posedge clk_core)
    if (core_reset) stat_phase <= 1'b0;
    else            stat_phase <= ~stats_divider;

  // Ingress ports
  logic [NUM_IN-1:0]                   write_request;
  logic [NUM_IN-1:0]                   write_last;
  logic [NUM_IN-1:0]                   write_first;
  logic [NUM_IN-1:0][NUM_BANKS*32-1:0] write_words;
  logic [NUM_IN-1:0][CELL_BITS-1:0]    write_head;
  logic [NUM_IN-1:0][CELL_BITS-1:0]    write_tail;
  logic [NUM_IN-1:0][PORT_BITS-1:0]    write_port;
  logic [NUM_IN-1:0][QUEUE_BITS-1:0]   write_queue;
  logic [NUM_IN-1:0][LENGTH_BITS-1:0]  write_length;

  logic                                slot_write;
  logic [NUM_IN-1:0]                   slot_writer;
  logic                                slot_read;
  logic [NUM_OUT-1:0]                  slot_reader;
  logic                                slot_head;
  logic                                load;
  logic [NUM_OUT-1:0]                  load_reader;

  logic [CELL_BITS-1:0]                free_cell;
  logic                                any_free;
  logic                                writing;
  logic                                enqueue;
  logic                                dropping;

  for (genvar i = 0; i < NUM_IN; i++) begin : ingress
    pb_ingress #(
      .NUM_BANKS   (NUM_BANKS),
      .NUM_OUT     (NUM_OUT),
      .CELL_BITS   (CELL_BITS),
      .LENGTH_BITS (LENGTH_BITS),
      .PORT_BITS   (PORT_BITS),
      .QUEUE_BITS  (QUEUE_BITS)
    ) u_ingress (
      .clk           (clk_core),
      .reset         (core_reset),
      .in_valid      (in_valid[i]),
      .in_sop        (in_sop[i]),
      .in_eop        (in_eop[i]),
      .in_data       (in_data[i*32 +: 32]),
      .in_ready      (in_ready[i]),
      .cell_request  (write_request[i]),
      .cell_last     (write_last[i]),
      .cell_words    (write_words[i]),
      .first_cell    (write_first[i]),
      .head_cell     (write_head[i]),
      .tail_cell     (write_tail[i]),
      .packet_port   (write_port[i]),
      .packet_queue  (write_queue[i]),
      .packet_length (write_length[i]),
      .slot          (slot_write & slot_writer[i]),
      .cell_written  (writing),
      .cell_pointer  (free_cell)
    );
  end

  // Select the writer of this slot
  logic [REQUESTERS-1:0]              requests;
  logic [REQUESTERS-1:0]              masked;
  logic [REQUESTERS-1:0]              candidates;
  logic [REQUESTERS-1:0]              grant;
  logic [REQUESTERS-1:0]              arbiter_mask;
  logic [NUM_BANKS*32-1:0]            writer_words;
  logic                               writer_last;
  logic                               writer_first;
  logic [CELL_BITS-1:0]               writer_head;
  logic [CELL_BITS-1:0]               writer_tail;
  logic [PORT_BITS-1:0]               writer_port;
  logic [QUEUE_BITS-1:0]              writer_queue;
  logic [LENGTH_BITS-1:0]             writer_length;
  logic                               writer_full;
  logic [NUM_OUT-1:0][QUEUES-1:0]     queue_full;

  always_comb begin
    writer_words = '0;
    for (int i = 0; i < NUM_IN; i++)
      if (slot_writer[i]) writer_words = writer_words | write_words[i];
  end

  // Take the writer's packet fields at its grant. They hold still until its
  // slot, because a writer with a cell pending takes no beat.
  always_ff @(posedge clk_core)
    if (grant[NUM_IN-1:0] != '0) begin
      writer_last   <= 1'b0;
      writer_first  <= 1'b0;
      writer_head   <= '0;
      writer_tail   <= '0;
      writer_port   <= '0;
      writer_queue  <= '0;
      writer_length <= '0;
      for (int i = 0; i < NUM_IN; i++)
        if (grant[i]) begin
          writer_last   <= write_last[i];
          writer_first  <= write_first[i];
          writer_head   <= write_head[i];
          writer_tail   <= write_tail[i];
          writer_port   <= write_port[i];
          writer_queue  <= write_queue[i];
          writer_length <= write_length[i];
        end
    end

  assign writer_full = queue_full[writer_port][writer_queue];

  // Write the cell unless the buffer or the queue is full
  assign writing  = slot_write & any_free & ~(writer_last & writer_full);
  assign enqueue  = writing & writer_last;
  assign dropping = slot_write & ~writing;

  // Cell allocator and link table
  logic [CELL_BITS-1:0]                bank_cell;
  logic [CELL_BITS-1:0]                read_cell;
  logic [CELL_BITS-1:0]                link_next;

  // Look up the link and free the cell a cycle after its read, from a
  // registered address, to keep the SRAM read data off the link table's mux
  always_ff @(posedge clk_core) read_cell <= bank_cell;

  pb_free_map #(
    .CELL_BITS (CELL_BITS),
    .NUM_IN    (NUM_IN)
  ) u_free_map (
    .clk            (clk_core),
    .reset          (core_reset),
    .free_cell      (free_cell),
    .any_free       (any_free),
    .allocate       (writing),
    .allocate_owner (slot_writer),
    .release_valid  (load),
    .release_cell   (read_cell),
    .owner_commit   (enqueue ? slot_writer : '0),
    .owner_drop     (dropping ? slot_writer : '0)
  );

  pb_link_table #(
    .CELL_BITS (CELL_BITS)
  ) u_link_table (
    .clk        (clk_core),
    .write      (writing & ~writer_first),
    .write_cell (writer_tail),
    .write_next (free_cell),
    .read_cell  (read_cell),
    .read_next  (link_next)
  );

  // Egress ports
  logic [NUM_OUT-1:0]                  head_request;
  logic [NUM_OUT-1:0]                  next_request;
  logic [NUM_OUT-1:0][CELL_BITS-1:0]   next_cell;
  logic [NUM_OUT-1:0][20:0]            descriptor;
  logic [NUM_OUT-1:0][QUEUE_BITS-1:0]  dequeue_queue;
  logic [NUM_OUT-1:0]                  egress_grant;
  logic [NUM_BANKS*32-1:0]             bank_words;

  for (genvar e = 0; e < NUM_OUT; e++) begin : egress
    logic        ram_ce;
    logic        ram_we;
    logic [5:0]  ram_addr;
    logic [20:0] ram_wd;
    logic        idle;
    logic        fifo_open;
    logic        fifo_drop;
    logic        fifo_full;
    logic        push;
    logic [33:0] push_data;
    logic [33:0] pop_data;
    logic        pop;
    logic        fifo_empty;
    logic        fifo_hold;

    pb_scheduler #(
      .QUEUES       (QUEUES),
      .QUEUE_BITS   (QUEUE_BITS),
      .LENGTH_BITS  (LENGTH_BITS),
      .QUANTUM_BITS (QUANTUM_BITS),
      .QUANTA       (QUANTA)
    ) u_scheduler (
      .clk                (clk_core),
      .reset              (core_reset),
      .enqueue            (enqueue & writer_port == PORT_BITS'(e)),
      .enqueue_queue      (writer_queue),
      .enqueue_descriptor ({writer_first ? free_cell : writer_head, writer_length}),
      .queue_full         (queue_full[e]),
      .egress_idle        (idle),
      .egress_open        (fifo_open | fifo_drop),
      .ram_busy           (slot_write & writer_last & writer_port == PORT_BITS'(e)),
      .request            (head_request[e]),
      .granted            (egress_grant[e] & ~next_request[e]),
      .dequeue_queue      (dequeue_queue[e]),
      .head_slot          (slot_read & slot_head & slot_reader[e]),
      .head_length        (descriptor[e][LENGTH_BITS-1:0]),
      .ram_ce             (ram_ce),
      .ram_we             (ram_we),
      .ram_addr           (ram_addr),
      .ram_wd             (ram_wd)
    );

    fakeram7_64x21 u_descriptor_ram (
      .clk     (clk_core),
      .ce_in   (ram_ce),
      .we_in   (ram_we),
      .addr_in (ram_addr),
      .wd_in   (ram_wd),
      .rd_out  (descriptor[e])
    );

    pb_egress #(
      .NUM_BANKS   (NUM_BANKS),
      .CELL_BITS   (CELL_BITS),
      .LENGTH_BITS (LENGTH_BITS)
    ) u_cell (
      .clk          (clk_core),
      .reset        (core_reset),
      .granted      (egress_grant[e]),
      .head_slot    (slot_read & slot_head & slot_reader[e]),
      .load         (load & load_reader[e]),
      .head_length  (descriptor[e][LENGTH_BITS-1:0]),
      .link_next    (link_next),
      .bank_words   (bank_words),
      .idle         (idle),
      .next_request (next_request[e]),
      .next_cell    (next_cell[e]),
      .fifo_open    (fifo_open),
      .fifo_drop    (fifo_drop),
      .fifo_full    (fifo_full),
      .push         (push),
      .push_data    (push_data)
    );

    pb_async_fifo #(
      .WIDTH (34),
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .wr_clk    (clk_core),
      .wr_reset  (core_reset),
      .push      (push),
      .push_data (push_data),
      .wr_full   (fifo_full),
      .wr_open   (fifo_open),
      .wr_drop   (fifo_drop),
      .rd_clk    (clk_egress),
      .rd_reset  (egress_reset),
      .pop       (pop),
      .pop_data  (pop_data),
      .rd_empty  (fifo_empty),
      .rd_hold   (fifo_hold)
    );

    pb_egress_output u_output (
      .clk        (clk_egress),
      .reset      (egress_reset),
      .fifo_data  (pop_data),
      .fifo_empty (fifo_empty),
      .fifo_hold  (fifo_hold),
      .fifo_pop   (pop),
      .out_valid  (out_valid[e]),
      .out_ready  (out_ready[e]),
      .out_sop    (out_sop[e]),
      .out_eop    (out_eop[e]),
      .out_error  (out_error[e]),
      .out_data   (out_data[e*32 +: 32])
    );
  end

  // Grant one bank slot per cycle, round robin over writers and readers

  assign requests     = {head_request | next_request,
                         write_request & ~(slot_write ? slot_writer : '0)};
  assign masked       = requests & arbiter_mask;
  assign candidates   = (masked != '0) ? masked : requests;
  assign grant        = candidates & (~candidates + 1'b1);
  assign egress_grant = grant[REQUESTERS-1:NUM_IN];

  always_ff @(posedge clk_core)
    if (core_reset) begin
      arbiter_mask <= '1;
      slot_write   <= 1'b0;
      slot_writer  <= '0;
      slot_read    <= 1'b0;
      slot_reader  <= '0;
      slot_head    <= 1'b0;
      load         <= 1'b0;
      load_reader  <= '0;
    end else begin
      if (grant != '0) arbiter_mask <= ~(grant | (grant - 1'b1));
      slot_write  <= grant[NUM_IN-1:0] != '0;
      slot_writer <= grant[NUM_IN-1:0];
      slot_read   <= egress_grant != '0;
      slot_reader <= egress_grant;
      slot_head   <= (egress_grant & ~next_request) != '0;
      load        <= slot_read;
      load_reader <= slot_reader;
    end

  // Address the banks from a free cell, a descriptor or a link
  logic [CELL_BITS-1:0] reader_head;
  logic [CELL_BITS-1:0] reader_next;

  always_comb begin
    reader_head = '0;
    reader_next = '0;
    for (int e = 0; e < NUM_OUT; e++)
      if (slot_reader[e]) begin
        reader_head = reader_head | descriptor[e][20 -: CELL_BITS];
        reader_next = reader_next | next_cell[e];
      end
  end

  assign bank_cell = slot_write ? free_cell : slot_head ? reader_head : reader_next;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : bank
    fakeram7_256x32 u_data_bank (
      .clk     (clk_core),
      .ce_in   (writing | slot_read),
      .we_in   (writing),
      .addr_in (8'(bank_cell)),
      .wd_in   (writer_words[b*32 +: 32]),
      .rd_out  (bank_words[b*32 +: 32])
    );
  end

  // Statistics
  logic                  dequeue;
  logic [STAT_BITS-3:0]  dequeue_index;

  always_comb begin
    dequeue       = 1'b0;
    dequeue_index = '0;
    for (int e = 0; e < NUM_OUT; e++)
      if (egress_grant[e] & ~next_request[e]) begin
        dequeue       = 1'b1;
        dequeue_index = (STAT_BITS-2)'(e * QUEUES + int'(dequeue_queue[e]));
      end
  end

  // Register the events before they are counted, to keep the allocator and
  // the arbiter's decisions off the counters' adders
  logic                   event_enqueue;
  logic                   event_drop;
  logic                   event_dequeue;
  logic [STAT_BITS-3:0]   event_index;
  logic [STAT_BITS-3:0]   event_dequeue_index;
  logic [LENGTH_BITS-1:0] event_length;

  always_ff @(posedge clk_core)
    if (core_reset) begin
      event_enqueue <= 1'b0;
      event_drop    <= 1'b0;
      event_dequeue <= 1'b0;
    end else begin
      event_enqueue <= enqueue;
      event_drop    <= dropping;
      event_dequeue <= dequeue;
    end

  always_ff @(posedge clk_core) begin
    event_index         <= (STAT_BITS-2)'({writer_port, writer_queue});
    event_dequeue_index <= dequeue_index;
    event_length        <= writer_length;
  end

  pb_statistics #(
    .QUEUES_TOTAL (NUM_OUT * QUEUES),
    .LENGTH_BITS  (LENGTH_BITS),
    .ADDR_BITS    (STAT_BITS)
  ) u_statistics (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .handoff        (stats_divider),
    .enqueue        (event_enqueue),
    .enqueue_index  (event_index),
    .enqueue_length (event_length),
    .drop           (event_drop),
    .drop_index     (event_index),
    .dequeue        (event_dequeue),
    .dequeue_index  (event_dequeue_index),
    .clk_stats      (clk_stats),
    .stats_reset    (stats_reset),
    .stat_req       (stat_req),
    .stat_addr      (stat_addr),
    .stat_ack       (stat_ack),
    .stat_data      (stat_data)
  );

endmodule
