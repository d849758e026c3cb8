// Header intake

module hp_intake #(
  parameter int HEADER_WORDS = 12,
  parameter int COUNT_BITS   = $clog2(HEADER_WORDS + 1)
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic                       in_last,
  input  logic [63:0]                in_data,

  output logic [HEADER_WORDS*64-1:0] header,
  output logic [COUNT_BITS-1:0]      header_words,
  output logic                       header_full,
  input  logic                       issue
);

  logic                  valid_q;
  logic                  last_q;
  logic [63:0]           data_q;
  logic [COUNT_BITS-1:0] count;

  // Close the port for the cycle after a last word too, because that word
  // is still in the pin register when the header is complete
  assign in_ready = ~reset & ~header_full & ~(valid_q & last_q);

  // Register the pins
  always_ff @(posedge clk)
    if (reset) valid_q <= 1'b0;
    else       valid_q <= in_valid & in_ready;

  always_ff @(posedge clk)
    if (in_valid & in_ready) begin
      last_q <= in_last;
      data_q <= in_data;
    end

  // Count the words of a header and drop those past the window
  always_ff @(posedge clk)
    if (reset) begin
      header_full <= 1'b0;
      count       <= '0;
    end else begin
      if (valid_q & last_q)                               count <= '0;
      else if (valid_q & count != COUNT_BITS'(HEADER_WORDS)) count <= count + 1'b1;
      if (valid_q & last_q) header_full <= 1'b1;
      else if (issue)       header_full <= 1'b0;
    end

  always_ff @(posedge clk)
    if (valid_q & last_q)
      header_words <= (count != COUNT_BITS'(HEADER_WORDS)) ? count + 1'b1 : count;

  // Store each word behind its own gate. The first word of a header also
  // clears the later words, so words that never arrive read as zero.
  for (genvar w = 0; w < HEADER_WORDS; w++) begin : word
    logic        word_clk;
    logic [63:0] stored;

    hp_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (valid_q & (count == COUNT_BITS'(w) | count == '0)),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) stored <= (count == COUNT_BITS'(w)) ? data_q : '0;

    assign header[(HEADER_WORDS-w)*64-1 -: 64] = stored;
  end

endmodule
