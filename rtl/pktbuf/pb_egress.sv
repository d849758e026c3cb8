// Egress cell register

module pb_egress #(
  parameter int NUM_BANKS   = 8,
  parameter int CELL_BITS   = 8,
  parameter int LENGTH_BITS = 13
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     granted,
  input  logic                     head_slot,
  input  logic                     load,
  input  logic [LENGTH_BITS-1:0]   head_length,
  input  logic [CELL_BITS-1:0]     link_next,
  input  logic [NUM_BANKS*32-1:0]  bank_words,

  output logic                     idle,
  output logic                     next_request,
  output logic [CELL_BITS-1:0]     next_cell,

  input  logic                     fifo_open,
  input  logic                     fifo_drop,
  input  logic                     fifo_full,
  output logic                     push,
  output logic [33:0]              push_data
);

  localparam int COUNT_BITS = $clog2(NUM_BANKS + 1);

  logic                   busy;
  logic                   outstanding;
  logic                   first_word;
  logic                   discard;
  logic [LENGTH_BITS-1:0] words_left;
  logic [COUNT_BITS-1:0]  cell_count;
  logic [COUNT_BITS-1:0]  load_count;
  logic [NUM_BANKS*32-1:0] words;

  logic                   drop_mode;
  logic                   pop;
  logic                   last_word;
  logic                   cell_clk;

  assign idle         = ~busy & ~outstanding;
  assign next_request = busy & ~outstanding & cell_count == '0 & words_left != '0;

  assign drop_mode = fifo_drop | discard;
  assign pop       = cell_count != '0 & (drop_mode | (fifo_open & ~fifo_full));
  assign last_word = cell_count == COUNT_BITS'(1) & words_left == '0;
  assign load_count = (words_left > LENGTH_BITS'(NUM_BANKS)) ? COUNT_BITS'(NUM_BANKS)
                                                             : COUNT_BITS'(words_left);

  // Walk the packet cell by cell
  always_ff @(posedge clk)
    if (reset) begin
      busy        <= 1'b0;
      outstanding <= 1'b0;
      first_word  <= 1'b0;
      discard     <= 1'b0;
      words_left  <= '0;
      cell_count  <= '0;
    end else begin
      if (granted) outstanding <= 1'b1;

      if (head_slot) begin
        busy       <= 1'b1;
        first_word <= 1'b1;
        words_left <= head_length;
      end

      if (load) begin
        outstanding <= 1'b0;
        cell_count  <= load_count;
        words_left  <= words_left - LENGTH_BITS'(load_count);
      end else if (pop) begin
        cell_count <= cell_count - 1'b1;
        first_word <= 1'b0;
      end

      // A packet cut by an egress flush is dropped to its end
      if (pop & last_word) begin
        busy    <= 1'b0;
        discard <= 1'b0;
      end else if (busy & fifo_drop) begin
        discard <= 1'b1;
      end
    end

  // Take the next link with the cell, a cycle after its slot
  always_ff @(posedge clk)
    if (load) next_cell <= link_next;

  // Load from the banks and shift out, behind one gate
  pb_clock_gate u_cell_gate (
    .clk       (clk),
    .enable    (load | pop),
    .gated_clk (cell_clk)
  );

  always_ff @(posedge cell_clk)
    if (load) words <= bank_words;
    else      words <= words >> 32;

  assign push      = pop & ~drop_mode;
  assign push_data = {first_word, last_word, words[31:0]};

endmodule
