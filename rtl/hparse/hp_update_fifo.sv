// Table update crossing FIFO

module hp_update_fifo #(
  parameter int WIDTH = 76,
  parameter int DEPTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_reset,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             rd_empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [ADDR_BITS:0]     wr_pointer;
  logic [ADDR_BITS:0]     wr_gray;
  logic [ADDR_BITS:0]     rd_pointer;
  logic [ADDR_BITS:0]     rd_gray;
  logic [ADDR_BITS:0]     rd_gray_sync;
  logic [ADDR_BITS:0]     wr_gray_sync;
  logic [DEPTH*WIDTH-1:0] entries;

  function automatic logic [ADDR_BITS:0] gray(input logic [ADDR_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  hp_sync #(.WIDTH(ADDR_BITS + 1)) u_to_write (
    .clk      (wr_clk),
    .data_in  (rd_gray),
    .data_out (rd_gray_sync)
  );

  hp_sync #(.WIDTH(ADDR_BITS + 1)) u_to_read (
    .clk      (rd_clk),
    .data_in  (wr_gray),
    .data_out (wr_gray_sync)
  );

  // Both sides are reset together, from either reset pin. A pointer returns
  // to zero only while the other side is also in reset and ignores its
  // synchronizer, so a multi-bit jump is never used.
  always_ff @(posedge wr_clk)
    if (wr_reset) begin
      wr_pointer <= '0;
      wr_gray    <= '0;
    end else if (push) begin
      wr_pointer <= wr_pointer + 1'b1;
      wr_gray    <= gray(wr_pointer + 1'b1);
    end

  assign wr_full = wr_gray == {~rd_gray_sync[ADDR_BITS -: 2], rd_gray_sync[ADDR_BITS-2:0]};

  // Store one gated row per entry
  for (genvar e = 0; e < DEPTH; e++) begin : store
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    hp_clock_gate u_entry_gate (
      .clk       (wr_clk),
      .enable    (push & wr_pointer[ADDR_BITS-1:0] == ADDR_BITS'(e)),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) entry <= push_data;

    assign entries[e*WIDTH +: WIDTH] = entry;
  end

  // Release the read side one edge after its reset. The write side clears
  // its pointer on its own edge after the pin falls, so with the shortest
  // reset that cleared pointer needs the extra edge to pass u_to_read.
  logic rd_reset_held;
  logic read_reset;

  always_ff @(posedge rd_clk) rd_reset_held <= rd_reset;

  assign read_reset = rd_reset | rd_reset_held;

  always_ff @(posedge rd_clk)
    if (read_reset) begin
      rd_pointer <= '0;
      rd_gray    <= '0;
    end else if (pop) begin
      rd_pointer <= rd_pointer + 1'b1;
      rd_gray    <= gray(rd_pointer + 1'b1);
    end

  assign rd_empty = read_reset | rd_gray == wr_gray_sync;
  assign pop_data = entries[rd_pointer[ADDR_BITS-1:0]*WIDTH +: WIDTH];

endmodule
