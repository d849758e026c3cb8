// Reset synchronizer

module hp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic reset_q
);

  logic [1:0] stages;
  logic       held;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) stages <= 2'b00;
    else          stages <= {stages[0], 1'b1};

  assign reset = ~stages[1];

  // Copy the reset onto clock edges for logic that feeds other registers.
  // The copy samples the first stage, so it is released on the same edge
  // as reset and only its assertion comes an edge later. A pin falling at
  // an edge can leave it metastable, but it has most of a cycle to settle
  // and every user then sees the one value.
  always_ff @(posedge clk) held <= ~stages[0];

  assign reset_q = held;

endmodule
