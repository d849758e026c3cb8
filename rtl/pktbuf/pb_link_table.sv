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

  always_ff @(posedge clk)
    if (write) next_cell[write_cell] <= write_next;

  assign read_next = next_cell[read_cell];

endmodule
