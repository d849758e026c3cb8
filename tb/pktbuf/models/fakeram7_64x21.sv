// Behavioural model of fakeram7_64x21

module fakeram7_64x21 (
  output logic [20:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [20:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [20:0] memory [64];

  // Read the old word, then write
  always_ff @(posedge clk)
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) memory[addr_in] <= wd_in;
    end

endmodule
