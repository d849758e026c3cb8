// Cell link table

module pb_link_table #(
  parameter int CELL_BITS = 8
) (
  input  logic                 clk,
  input  logic                 write,
  input  logic [CELL_BITS-1:0] write_cell,
  input  logic [CELL_BITS-1:0] write_next,
  input  logic [CELL_BITS-1:0] read_cell,
  output logic [CELL_BITS-1:0] read_next
);

  localparam int CELLS = 1 << CELL_BITS;

  logic [CELL_BITS-1:0] next_cell [CELLS];
  logic                 write_q;
  logic [CELL_BITS-1:0] write_cell_q;
  logic [CELL_BITS-1:0] write_next_q;

  // Register the write ahead of the table, to keep the allocator and the
  // slot decision off the table's enables
  always_ff @(posedge clk) begin
    write_q      <= write;
    write_cell_q <= write_cell;
    write_next_q <= write_next;
  end

  always_ff @(posedge clk)
    if (write_q) next_cell[write_cell_q] <= write_next_q;

  // Forward a link still in the write register
  assign read_next = (write_q & write_cell_q == read_cell) ? write_next_q : next_cell[read_cell];

endmodule
