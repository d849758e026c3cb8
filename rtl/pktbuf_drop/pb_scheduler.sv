// Descriptor queues, priority queue and DRR scheduler

module pb_scheduler #(
  parameter int QUEUES       = 4,
  parameter int QUEUE_BITS   = 2,
  parameter int LENGTH_BITS  = 13,
  parameter int QUANTUM_BITS = 12,
  parameter logic [QUEUES*QUANTUM_BITS-1:0] QUANTA = '0
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   enqueue,
  input  logic [QUEUE_BITS-1:0]  enqueue_queue,
  input  logic [20:0]            enqueue_descriptor,
  output logic [QUEUES-1:0]      queue_full,

  input  logic                   egress_idle,
  input  logic                   egress_open,
  input  logic                   ram_busy,
  output logic                   request,
  input  logic                   granted,
  output logic [QUEUE_BITS-1:0]  dequeue_queue,

  input  logic                   head_slot,
  input  logic [LENGTH_BITS-1:0] head_length,

  output logic                   ram_ce,
  output logic                   ram_we,
  output logic [5:0]             ram_addr,
  output logic [20:0]            ram_wd
);

  localparam int DEPTH        = 64 / QUEUES;
  localparam int INDEX_BITS   = $clog2(DEPTH);
  localparam int DEFICIT_BITS = ((LENGTH_BITS > QUANTUM_BITS) ? LENGTH_BITS : QUANTUM_BITS) + 2;
  localparam logic [QUEUE_BITS-1:0] PRIORITY  = '0;
  localparam logic [QUEUE_BITS-1:0] FIRST_DRR = QUEUE_BITS'(1);
  localparam logic [QUEUE_BITS-1:0] LAST_DRR  = QUEUE_BITS'(QUEUES - 1);

  logic [QUEUES-1:0][INDEX_BITS-1:0]   head_index;
  logic [QUEUES-1:0][INDEX_BITS-1:0]   tail_index;
  logic [QUEUES-1:0][INDEX_BITS:0]     occupancy;
  logic [QUEUES-1:0]                   nonempty;

  logic [QUEUE_BITS-1:0]               current;
  logic [QUEUE_BITS-1:0]               following;
  logic [DEFICIT_BITS-1:0]             deficit [QUEUES];
  logic                                serving_priority;
  logic                                drr_waiting;
  logic                                drr_arriving;
  logic                                credit;
  logic                                charge;
  logic                                advance;
  logic                                deficit_clk;

  // Keep queue pointers
  for (genvar q = 0; q < QUEUES; q++) begin : queue
    logic pushed;
    logic popped;

    assign pushed = enqueue & enqueue_queue == QUEUE_BITS'(q);
    assign popped = granted & dequeue_queue == QUEUE_BITS'(q);

    always_ff @(posedge clk)
      if (reset) begin
        head_index[q] <= '0;
        tail_index[q] <= '0;
        occupancy[q]  <= '0;
      end else begin
        if (pushed) tail_index[q] <= tail_index[q] + 1'b1;
        if (popped) head_index[q] <= head_index[q] + 1'b1;
        if (pushed & ~popped)      occupancy[q] <= occupancy[q] + 1'b1;
        else if (popped & ~pushed) occupancy[q] <= occupancy[q] - 1'b1;
      end

    assign nonempty[q]   = occupancy[q] != '0;
    assign queue_full[q] = occupancy[q] == (INDEX_BITS+1)'(DEPTH);
  end

  // Serve the priority queue first, then the DRR queue in its turn
  assign credit        = $signed(deficit[current]) > 0;
  assign dequeue_queue = nonempty[PRIORITY] ? PRIORITY : current;

  // Leave the reset out of the request, because its grant reaches the
  // descriptor SRAM's enable. The queues are empty from the first reset edge.
  assign request       = egress_idle & egress_open & ~ram_busy & ~head_slot
                       & (nonempty[PRIORITY] | (nonempty[current] & credit));

  // Count a descriptor being written to another DRR queue as waiting, so the
  // scheduler moves on a cycle early. One written to the visited queue is not
  // counted, because leaving that queue while it is empty would clear its counter.
  assign drr_arriving = enqueue & enqueue_queue != PRIORITY & enqueue_queue != current;
  assign drr_waiting  = |nonempty[QUEUES-1:1] | drr_arriving;

  always_ff @(posedge clk)
    if (granted) serving_priority <= nonempty[PRIORITY];

  // Charge a DRR packet in its head read cycle, straight from the descriptor
  // SRAM's read data. The queue can't advance or ask again in that cycle.
  assign charge    = head_slot & ~serving_priority;
  assign advance   = ~head_slot & drr_waiting & ~(nonempty[current] & credit);
  assign following = (current == LAST_DRR) ? FIRST_DRR : current + 1'b1;

  always_ff @(posedge clk)
    if (reset)        current <= FIRST_DRR;
    else if (advance) current <= following;

  // Update deficits behind their own gate. The reset enters the enable as it
  // is asserted; the gate clocks only deficits that this reset clears, and the
  // reset is still high at the edge after any racing one.
  pb_clock_gate u_deficit_gate (
    .clk       (clk),
    .enable    (reset | advance | charge),
    .gated_clk (deficit_clk)
  );

  assign deficit[0] = '0;

  for (genvar q = 1; q < QUEUES; q++) begin : drr
    logic [DEFICIT_BITS-1:0] quantum;

    assign quantum = DEFICIT_BITS'(QUANTA[q*QUANTUM_BITS +: QUANTUM_BITS]);

    always_ff @(posedge deficit_clk)
      if (reset)
        deficit[q] <= '0;
      else if (charge) begin
        if (current == QUEUE_BITS'(q)) deficit[q] <= deficit[q] - DEFICIT_BITS'(head_length);
      end else if (advance) begin
        if (following == QUEUE_BITS'(q))                  deficit[q] <= deficit[q] + quantum;
        else if (current == QUEUE_BITS'(q) & ~nonempty[q]) deficit[q] <= '0;
      end
  end

  // Share the descriptor RAM between enqueue and dequeue
  assign ram_ce   = enqueue | granted;
  assign ram_we   = enqueue;
  assign ram_addr = enqueue ? 6'({enqueue_queue, tail_index[enqueue_queue]})
                            : 6'({dequeue_queue, head_index[dequeue_queue]});
  assign ram_wd   = enqueue_descriptor;

endmodule
