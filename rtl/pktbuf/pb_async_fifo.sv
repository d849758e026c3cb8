// Egress clock-crossing FIFO

module pb_async_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             wr_full,
  output logic             wr_open,
  output logic             wr_drop,

  input  logic             rd_clk,
  input  logic             rd_reset,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             rd_empty,
  output logic             rd_hold
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [ADDR_BITS:0] wr_pointer;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_pointer;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_sync;
  logic [ADDR_BITS:0] wr_gray_sync;

  logic               flush;
  logic               opened;
  logic               need_flush;
  logic               flush_ack;
  logic               hold;
  logic               need_sync;
  logic               ack_sync;
  logic               flush_sync;
  logic [DEPTH*WIDTH-1:0] entries;

  // Keep each Gray pointer in its own register, so only one bit changes at a
  // synchronizer's first stage per edge
  function automatic logic [ADDR_BITS:0] gray(input logic [ADDR_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  pb_sync #(.WIDTH(ADDR_BITS + 3)) u_to_write (
    .clk      (wr_clk),
    .data_in  ({rd_gray, need_flush, flush_ack}),
    .data_out ({rd_gray_sync, need_sync, ack_sync})
  );

  pb_sync #(.WIDTH(ADDR_BITS + 2)) u_to_read (
    .clk      (rd_clk),
    .data_in  ({wr_gray, flush}),
    .data_out ({wr_gray_sync, flush_sync})
  );

  // Flush the write side on a core reset or on a request from the read side.
  // Return the pointer to zero only once the read side has stopped, so a
  // multi-bit jump never reaches a synchronizer while it is being used.
  always_ff @(posedge wr_clk) begin
    if (wr_reset | need_sync)                  flush <= 1'b1;
    else if (flush & ack_sync & wr_pointer == '0) flush <= 1'b0;

    if (wr_reset | flush)                              opened <= 1'b0;
    else if (~ack_sync & rd_gray_sync == wr_gray)      opened <= 1'b1;

    if (flush & ack_sync) begin
      wr_pointer <= '0;
      wr_gray    <= '0;
    end else if (push) begin
      wr_pointer <= wr_pointer + 1'b1;
      wr_gray    <= gray(wr_pointer + 1'b1);
    end
  end
  assign wr_full = wr_gray == {~rd_gray_sync[ADDR_BITS -: 2], rd_gray_sync[ADDR_BITS-2:0]};
  assign wr_open = opened;
  assign wr_drop = need_sync;

  // Store one gated row per entry
  for (genvar e = 0; e < DEPTH; e++) begin : store
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    pb_clock_gate u_entry_gate (
      .clk       (wr_clk),
      .enable    (push & wr_pointer[ADDR_BITS-1:0] == ADDR_BITS'(e)),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) entry <= push_data;

    assign entries[e*WIDTH +: WIDTH] = entry;
  end

  // Hold the read side at zero while either side flushes
  always_ff @(posedge rd_clk) begin
    if (rd_reset)        need_flush <= 1'b1;
    else if (flush_sync) need_flush <= 1'b0;

    if (rd_reset) flush_ack <= 1'b0;
    else          flush_ack <= flush_sync | (hold & wr_gray_sync != '0);

    if (rd_reset | flush_sync | need_flush) hold <= 1'b1;
    else if (wr_gray_sync == '0)            hold <= 1'b0;

    if (hold) begin
      rd_pointer <= '0;
      rd_gray    <= '0;
    end else if (pop) begin
      rd_pointer <= rd_pointer + 1'b1;
      rd_gray    <= gray(rd_pointer + 1'b1);
    end
  end
  assign rd_empty = hold | rd_gray == wr_gray_sync;
  assign rd_hold  = hold;
  assign pop_data = entries[rd_pointer[ADDR_BITS-1:0]*WIDTH +: WIDTH];

endmodule
