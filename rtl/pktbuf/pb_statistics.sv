// Queue statistics

module pb_statistics #(
  parameter int QUEUES_TOTAL = 16,
  parameter int LENGTH_BITS  = 13,
  parameter int ADDR_BITS    = 6,
  parameter int COUNT_BITS   = 24
) (
  input  logic                    clk_core,
  input  logic                    core_reset,
  input  logic                    handoff,

  input  logic                    enqueue,
  input  logic [ADDR_BITS-3:0]    enqueue_index,
  input  logic [LENGTH_BITS-1:0]  enqueue_length,
  input  logic                    drop,
  input  logic [ADDR_BITS-3:0]    drop_index,
  input  logic                    dequeue,
  input  logic [ADDR_BITS-3:0]    dequeue_index,

  input  logic                    clk_stats,
  input  logic                    stats_reset,
  input  logic                    stat_req,
  input  logic [ADDR_BITS-1:0]    stat_addr,
  output logic                    stat_ack,
  output logic [31:0]             stat_data
);

  logic [QUEUES_TOTAL*4*COUNT_BITS-1:0] counters;

  for (genvar q = 0; q < QUEUES_TOTAL; q++) begin : queue
    logic                   enqueued;
    logic                   dropped;
    logic                   dequeued;
    logic [LENGTH_BITS-1:0] words;

    logic                   held_enqueued;
    logic                   held_dropped;
    logic                   held_dequeued;
    logic [LENGTH_BITS-1:0] held_words;

    logic [1:0]             handoff_enqueued;
    logic [1:0]             handoff_dropped;
    logic [1:0]             handoff_dequeued;
    logic [LENGTH_BITS:0]   handoff_words;
    logic                   handoff_any;
    logic                   bank_clk;
    logic [COUNT_BITS-1:0]  enqueued_count;
    logic [COUNT_BITS-1:0]  word_count;
    logic [COUNT_BITS-1:0]  dropped_count;
    logic [COUNT_BITS-1:0]  dequeued_count;

    assign enqueued = enqueue & enqueue_index == (ADDR_BITS-2)'(q);
    assign dropped  = drop    & drop_index    == (ADDR_BITS-2)'(q);
    assign dequeued = dequeue & dequeue_index == (ADDR_BITS-2)'(q);
    assign words    = enqueued ? enqueue_length : '0;

    // Collect two core cycles of events and hand them over on the core edge
    // between two statistics edges, so the statistics edge that follows takes
    // them one core period later with no race at the coincident edge. A core
    // reset clears the handoff registers on that edge too, because the
    // constraints' hold exception relies on it.
    always_ff @(posedge clk_core)
      if (handoff) begin
        held_enqueued <= 1'b0;
        held_dropped  <= 1'b0;
        held_dequeued <= 1'b0;
        held_words    <= '0;
        if (core_reset) begin
          handoff_enqueued <= '0;
          handoff_dropped  <= '0;
          handoff_dequeued <= '0;
          handoff_words    <= '0;
          handoff_any      <= 1'b0;
        end else begin
          handoff_enqueued <= 2'(held_enqueued) + 2'(enqueued);
          handoff_dropped  <= 2'(held_dropped) + 2'(dropped);
          handoff_dequeued <= 2'(held_dequeued) + 2'(dequeued);
          handoff_words    <= (LENGTH_BITS+1)'(held_words) + (LENGTH_BITS+1)'(words);
          handoff_any      <= held_enqueued | held_dropped | held_dequeued | enqueued | dropped | dequeued;
        end
      end else if (core_reset) begin
        held_enqueued <= 1'b0;
        held_dropped  <= 1'b0;
        held_dequeued <= 1'b0;
        held_words    <= '0;
      end else begin
        held_enqueued <= enqueued;
        held_dropped  <= dropped;
        held_dequeued <= dequeued;
        held_words    <= words;
      end

    // Check the phase that the constraints' hold exception relies on: the
    // handoff registers never change on a core edge where the statistics
    // clock rises, which is an edge with handoff low before it. This holds
    // in core reset too, because the statistics clock keeps running.
    logic [2*3+LENGTH_BITS+1:0] handoff_before;
    logic                       phase_before;

    always_ff @(posedge clk_core) begin
      handoff_before <= {handoff_enqueued, handoff_dropped, handoff_dequeued, handoff_words, handoff_any};
      phase_before   <= handoff;
    end

    always @(negedge clk_core)
      if (!phase_before)
        handoff_phase : assert ({handoff_enqueued, handoff_dropped, handoff_dequeued, handoff_words, handoff_any}
                                == handoff_before);

    // Count on the statistics clock, one gate per queue. The reset enters the
    // enable as it is asserted, which is safe because the gate clocks only
    // counters that this reset clears.
    pb_clock_gate u_bank_gate (
      .clk       (clk_stats),
      .enable    (stats_reset | handoff_any),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk)
      if (stats_reset) begin
        enqueued_count <= '0;
        word_count     <= '0;
        dropped_count  <= '0;
        dequeued_count <= '0;
      end else begin
        enqueued_count <= enqueued_count + COUNT_BITS'(handoff_enqueued);
        word_count     <= word_count + COUNT_BITS'(handoff_words);
        dropped_count  <= dropped_count + COUNT_BITS'(handoff_dropped);
        dequeued_count <= dequeued_count + COUNT_BITS'(handoff_dequeued);
      end

    assign counters[q*4*COUNT_BITS +: 4*COUNT_BITS] = {dequeued_count, dropped_count, word_count, enqueued_count};
  end

  // Answer a read on the edge after it is sampled
  logic                 request_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic                 ack_q;
  logic [31:0]          data_q;
  logic [ADDR_BITS-1:0] read_index;

  assign read_index = addr_q;

  always_ff @(posedge clk_stats) begin
    if (stats_reset) begin
      request_q <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      request_q <= stat_req;
      ack_q     <= request_q;
    end
    addr_q <= stat_addr;
    if (request_q) data_q <= (int'(read_index) < QUEUES_TOTAL * 4) ? 32'(counters[read_index*COUNT_BITS +: COUNT_BITS]) : '0;
  end

  assign stat_ack  = ack_q & ~stats_reset;
  assign stat_data = data_q;

endmodule
