// Cell allocator

module pb_free_map #(
  parameter int CELL_BITS = 8,
  parameter int NUM_IN    = 4
) (
  input  logic                 clk,
  input  logic                 reset,

  output logic [CELL_BITS-1:0] free_cell,
  output logic                 any_free,

  input  logic                 allocate,
  input  logic [NUM_IN-1:0]    allocate_owner,
  input  logic                 release_valid,
  input  logic [CELL_BITS-1:0] release_cell,
  input  logic [NUM_IN-1:0]    owner_commit,
  input  logic [NUM_IN-1:0]    owner_drop
);

  localparam int CELLS     = 1 << CELL_BITS;
  localparam int LOW_BITS  = CELL_BITS / 2;
  localparam int HIGH_BITS = CELL_BITS - LOW_BITS;
  localparam int GROUP     = 1 << LOW_BITS;
  localparam int GROUPS    = 1 << HIGH_BITS;

  logic [CELLS-1:0]     free;
  logic [NUM_IN-1:0][CELLS-1:0] owned;
  logic [CELLS-1:0]     taken;
  logic [CELLS-1:0]     returned;

  logic                 pick_valid;
  logic [CELL_BITS-1:0] pick;
  logic                 refill;

  logic [GROUPS-1:0]    group_any;
  logic [GROUPS-1:0]    group_lower;
  logic [CELLS-1:0]     lower;
  logic [CELLS-1:0]     lowest;
  logic [CELL_BITS-1:0] lowest_cell;

  // Hand out a cell reserved a cycle ahead, so the writers see a register
  assign free_cell = pick;
  assign any_free  = pick_valid;
  assign refill    = ~pick_valid | allocate;

  // Isolate the lowest free cell, in groups
  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      group_any[g] = |free[g*GROUP +: GROUP];

    group_lower[0] = 1'b0;
    for (int g = 1; g < GROUPS; g++)
      group_lower[g] = group_lower[g-1] | group_any[g-1];

    for (int g = 0; g < GROUPS; g++) begin
      lower[g*GROUP] = 1'b0;
      for (int c = 1; c < GROUP; c++)
        lower[g*GROUP + c] = lower[g*GROUP + c - 1] | free[g*GROUP + c - 1];
    end

    for (int i = 0; i < CELLS; i++)
      lowest[i] = free[i] & ~lower[i] & ~group_lower[i / GROUP];

    lowest_cell = '0;
    for (int i = 0; i < CELLS; i++)
      if (lowest[i]) lowest_cell = lowest_cell | CELL_BITS'(i);
  end

  // Collect cells coming back
  always_comb begin
    taken = '0;
    if (allocate) taken[pick] = 1'b1;
    returned = '0;
    if (release_valid) returned[release_cell] = 1'b1;
    for (int i = 0; i < NUM_IN; i++)
      if (owner_drop[i]) returned = returned | owned[i];
  end

  // Reserve the next cell whenever the current one is taken or missing
  always_ff @(posedge clk)
    if (reset) begin
      free       <= '1;
      pick_valid <= 1'b0;
    end else begin
      free <= (refill ? free & ~lowest : free) | returned;
      if (refill) pick_valid <= |group_any;
    end

  always_ff @(posedge clk)
    if (refill) pick <= lowest_cell;

  // Remember the cells of each packet still being written
  for (genvar i = 0; i < NUM_IN; i++) begin : owner
    always_ff @(posedge clk)
      if (reset | owner_commit[i] | owner_drop[i]) owned[i] <= '0;
      else if (allocate & allocate_owner[i])       owned[i] <= owned[i] | taken;
  end

endmodule
