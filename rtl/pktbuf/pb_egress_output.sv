// Egress output and CRC

module pb_egress_output (
  input  logic        clk,
  input  logic        reset,

  input  logic [33:0] fifo_data,
  input  logic        fifo_empty,
  input  logic        fifo_hold,
  output logic        fifo_pop,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_sop,
  output logic        out_eop,
  output logic        out_error,
  output logic [31:0] out_data
);

  // Ethernet CRC-32, reflected, low byte of a word first
  function automatic [31:0] crc32_word(input [31:0] crc, input [31:0] data);
    reg [31:0] next;
    integer    i;
    begin
      next = crc;
      for (i = 0; i < 32; i = i + 1)
        next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
      crc32_word = next;
    end
  endfunction

  logic        valid_q;
  logic        sop_q;
  logic        eop_q;
  logic        error_q;
  logic [31:0] data_q;
  logic [31:0] crc;
  logic        in_packet;
  logic        crc_due;
  logic        cut_pending;

  logic        advance;
  logic        cut;
  logic        word_sop;
  logic        word_eop;
  logic [31:0] word;

  assign {word_sop, word_eop, word} = fifo_data;

  // Keep a cut pending until a stalled output advances, because the flush
  // holds the FIFO for only a few cycles. Leave the reset out of the pop,
  // which moves the FIFO's read pointer, so the pointer sees it only at an edge.
  assign advance  = ~valid_q | out_ready;
  assign cut      = cut_pending | (in_packet & fifo_hold & ~crc_due);
  assign fifo_pop = advance & ~crc_due & ~cut & ~fifo_empty;

  always_ff @(posedge clk)
    if (reset) cut_pending <= 1'b0;
    else       cut_pending <= cut & ~advance;

  always_ff @(posedge clk)
    if (reset) begin
      valid_q   <= 1'b0;
      in_packet <= 1'b0;
      crc_due   <= 1'b0;
    end else if (advance) begin
      valid_q <= crc_due | cut | ~fifo_empty;
      if (crc_due | cut) in_packet <= 1'b0;
      else if (fifo_pop) in_packet <= 1'b1;
      if (crc_due)       crc_due <= 1'b0;
      else if (fifo_pop) crc_due <= word_eop;
    end

  // Append the CRC word, or close a cut packet with the CRC left uninverted
  always_ff @(posedge clk)
    if (advance) begin
      sop_q   <= fifo_pop & word_sop;
      eop_q   <= crc_due | cut;
      error_q <= cut;
      if (crc_due)       data_q <= ~crc;
      else if (cut)      data_q <= crc;
      else               data_q <= word;
      if (fifo_pop)      crc <= crc32_word(word_sop ? 32'hFFFF_FFFF : crc, word);
    end

  assign out_valid = valid_q & ~reset;
  assign out_sop   = sop_q;
  assign out_eop   = eop_q;
  assign out_error = error_q;
  assign out_data  = data_q;

endmodule
