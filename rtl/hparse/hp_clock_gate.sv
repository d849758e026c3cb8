// Clock gate

module hp_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  sg13g2_lgcp_1 u_icg (
    .CLK  (clk),
    .GATE (enable),
    .GCLK (gated_clk)
  );

endmodule
