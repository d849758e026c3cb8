// Tiny IHP SG13G2 skew test block
module qskew_tiny_ihp (
  input  wire        clk,
  input  wire        rst,
  input  wire        in_valid,
  input  wire [7:0]  in_data,
  output wire [7:0]  out_sum,
  output wire        out_flag
);

  // Input registers
  reg       valid_q;
  reg [7:0] data_q;
  always @(posedge clk) begin
    valid_q <= in_valid;
    data_q  <= in_data;
  end

  // Running sum, whose parity enables the banks
  reg [11:0] acc;
  always @(posedge clk) begin
    if (rst) acc <= 12'd0;
    else     acc <= acc + {4'd0, data_q} + {acc[3:0], acc[11:4]};
  end

  // Two gated banks, each a clock gate from Liberty and eight registers
  wire [15:0] bank_q;
  genvar index;
  generate
    for (index = 0; index < 2; index = index + 1) begin : bank
      reg        enable;
      wire       gated_clk;
      reg  [7:0] hold_q;
      always @(posedge clk) begin
        enable <= valid_q & (^acc[index * 6 +: 6]);
      end
      sg13g2_lgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable ^ acc[index]),
        .GCLK (gated_clk)
      );
      always @(posedge gated_clk) begin
        hold_q <= acc[index * 4 +: 8] ^ data_q;
      end
      assign bank_q[index * 8 +: 8] = hold_q;
    end
  endgenerate

  // Outputs
  reg [7:0] sum_q;
  always @(posedge clk) begin
    sum_q <= bank_q[7:0] + bank_q[15:8];
  end
  assign out_sum  = sum_q;
  assign out_flag = ^sum_q;

endmodule
