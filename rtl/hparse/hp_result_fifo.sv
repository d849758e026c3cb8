// Result FIFO

module hp_result_fifo #(
  parameter int WIDTH = 166,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [ADDR_BITS-1:0]   wr_pointer;
  logic [ADDR_BITS-1:0]   rd_pointer;
  logic [ADDR_BITS:0]     count;
  logic [DEPTH*WIDTH-1:0] entries;

  // No full flag is needed, because the lane issues a packet only against a
  // free entry
  always_ff @(posedge clk)
    if (reset) begin
      wr_pointer <= '0;
      rd_pointer <= '0;
      count      <= '0;
    end else begin
      if (push) wr_pointer <= wr_pointer + 1'b1;
      if (pop)  rd_pointer <= rd_pointer + 1'b1;
      count <= count + (ADDR_BITS+1)'(push) - (ADDR_BITS+1)'(pop);
    end

  assign empty    = count == '0;
  assign pop_data = entries[rd_pointer*WIDTH +: WIDTH];

  for (genvar e = 0; e < DEPTH; e++) begin : store
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    hp_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & wr_pointer == ADDR_BITS'(e)),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) entry <= push_data;

    assign entries[e*WIDTH +: WIDTH] = entry;
  end

endmodule
