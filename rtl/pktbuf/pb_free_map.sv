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

  logic [GROUPS-1:0]    group_any;
  logic [LOW_BITS-1:0]  group_first [GROUPS];
  logic [HIGH_BITS-1:0] group_pick;

  // Find the first free cell, in groups
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]   = |free[g*GROUP +: GROUP];
      group_first[g] = '0;
      for (int c = GROUP - 1; c >= 0; c--)
        if (free[g*GROUP + c]) group_first[g] = LOW_BITS'(c);
    end
    group_pick = '0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (group_any[g]) group_pick = HIGH_BITS'(g);
  end

  assign any_free  = |group_any;
  assign free_cell = {group_pick, group_first[group_pick]};

  // Collect cells coming back
  always_comb begin
    taken = '0;
    if (allocate) taken[free_cell] = 1'b1;
    returned = '0;
    if (release_valid) returned[release_cell] = 1'b1;
    for (int i = 0; i < NUM_IN; i++)
      if (owner_drop[i]) returned = returned | owned[i];
  end

  always_ff @(posedge clk)
    if (reset) free <= '1;
    else       free <= (free & ~taken) | returned;

  // Remember the cells of each packet still being written
  for (genvar i = 0; i < NUM_IN; i++) begin : owner
    always_ff @(posedge clk)
      if (reset | owner_commit[i] | owner_drop[i]) owned[i] <= '0;
      else if (allocate & allocate_owner[i])       owned[i] <= owned[i] | taken;
  end

endmodule
