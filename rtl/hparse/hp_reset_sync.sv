// Reset synchronizer

module hp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic [1:0] stages;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) stages <= 2'b00;
    else          stages <= {stages[0], 1'b1};

  assign reset = ~stages[1];

endmodule
