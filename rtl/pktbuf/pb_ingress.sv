// Ingress port

module pb_ingress #(
  parameter int NUM_BANKS   = 8,
  parameter int NUM_OUT     = 4,
  parameter int CELL_BITS   = 8,
  parameter int LENGTH_BITS = 13,
  parameter int PORT_BITS   = 2,
  parameter int QUEUE_BITS  = 2
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        in_valid,
  input  logic                        in_sop,
  input  logic                        in_eop,
  input  logic [31:0]                 in_data,
  output logic                        in_ready,

  output logic                        cell_request,
  output logic                        cell_last,
  output logic [NUM_BANKS*32-1:0]     cell_words,
  output logic                        first_cell,
  output logic [CELL_BITS-1:0]        head_cell,
  output logic [CELL_BITS-1:0]        tail_cell,
  output logic [PORT_BITS-1:0]        packet_port,
  output logic [QUEUE_BITS-1:0]       packet_queue,
  output logic [LENGTH_BITS-1:0]      packet_length,

  input  logic                        slot,
  input  logic                        cell_written,
  input  logic [CELL_BITS-1:0]        cell_pointer
);

  localparam int FILL_BITS = $clog2(NUM_BANKS + 1);

  logic                 valid_q;
  logic                 ready_q;
  logic                 sop_q;
  logic                 eop_q;
  logic [31:0]          data_q;

  logic                 in_packet;
  logic                 discarding;
  logic                 pending;
  logic                 pending_last;
  logic [FILL_BITS-1:0] fill;

  logic                 beat;
  logic                 framed;
  logic                 store;
  logic                 closes;
  logic [PORT_BITS-1:0] header_port;

  // Register the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      ready_q <= in_ready;
    end
    sop_q  <= in_sop;
    eop_q  <= in_eop;
    data_q <= in_data;
  end

  assign beat   = valid_q & ready_q;
  assign framed = beat & (in_packet | sop_q);
  assign store  = framed & (in_packet ? ~discarding : 1'b1);
  assign closes = store & (eop_q | fill == FILL_BITS'(NUM_BANKS - 1));

  // Hold off the next beat while a cell waits for its slot
  assign in_ready = ~reset & ~pending & ~closes;

  // Decode the header
  assign header_port = (NUM_OUT > 1) ? data_q[8 +: PORT_BITS] : '0;

  // Track framing and drops
  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet    <= 1'b0;
      discarding   <= 1'b0;
      pending      <= 1'b0;
      pending_last <= 1'b0;
      fill         <= '0;
      first_cell   <= 1'b0;
    end else begin
      if (framed) begin
        in_packet <= ~eop_q;
        if (eop_q) discarding <= 1'b0;
      end

      if (store) begin
        fill <= fill + 1'b1;
        if (closes) begin
          pending      <= 1'b1;
          pending_last <= eop_q;
        end
      end

      if (beat & ~in_packet & sop_q) first_cell <= 1'b1;

      if (slot) begin
        pending <= 1'b0;
        fill    <= '0;
        if (cell_written) first_cell <= 1'b0;
        else if (~pending_last) discarding <= 1'b1;
      end
    end
  end

  // Capture header fields and count words
  always_ff @(posedge clk) begin
    if (beat & ~in_packet & sop_q) begin
      packet_port   <= header_port;
      packet_queue  <= data_q[QUEUE_BITS-1:0];
      packet_length <= LENGTH_BITS'(1);
    end else if (store) begin
      packet_length <= packet_length + 1'b1;
    end

    if (slot & cell_written) begin
      if (first_cell) head_cell <= cell_pointer;
      tail_cell <= cell_pointer;
    end
  end

  // Stage words, one gated row per bank
  for (genvar row = 0; row < NUM_BANKS; row++) begin : stage
    logic        row_clk;
    logic [31:0] row_word;

    pb_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (store & fill == FILL_BITS'(row)),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) row_word <= data_q;

    assign cell_words[row*32 +: 32] = row_word;
  end

  assign cell_request = pending;
  assign cell_last    = pending_last;

endmodule
