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

  // Copy the synchronized reset onto clock edges for logic that feeds other
  // registers. The ports stay in reset until the copy releases, so both
  // release on the third edge.
  always_ff @(posedge clk) held <= ~stages[1];

  assign reset   = ~stages[1] | held;
  assign reset_q = held;

endmodule
