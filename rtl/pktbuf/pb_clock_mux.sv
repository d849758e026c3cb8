// Egress clock mux

module pb_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // Select is static in a run, so a glitch-free mux is not needed
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_a),
    .A2 (select_n),
    .B1 (clk_b),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
