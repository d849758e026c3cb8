// Clock mux test block
module qskew_mux_port (
  input  wire       clk_a,
  input  wire       clk_b,
  input  wire       sel,
  input  wire       rst,
  input  wire       in_valid,
  input  wire [7:0] in_data,
  output reg        out_valid,
  output reg  [7:0] out_data
);

  // Clock mux, clk_b when sel is high
  wire sel_n;
  wire clk_mux;
  INVx1_ASAP7_75t_R u_sel_inv (.A(sel), .Y(sel_n));
  AO22x2_ASAP7_75t_R u_clk_mux (.A1(clk_a), .A2(sel_n), .B1(clk_b), .B2(sel), .Y(clk_mux));

  // Input stage
  reg       valid_q;
  reg [7:0] data_q;
  always @(posedge clk_mux) begin
    valid_q <= in_valid;
    data_q  <= in_data;
  end

  // Scrambler
  reg [7:0] lfsr;
  reg [7:0] mix_q;
  always @(posedge clk_mux) begin
    if (rst) lfsr <= 8'h5a;
    else     lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    mix_q <= data_q ^ lfsr;
  end

  // Gated history
  reg  take_q;
  wire clk_history;
  always @(posedge clk_mux) take_q <= valid_q;
  ICGx1_ASAP7_75t_R u_gate_history (.CLK(clk_mux), .ENA(take_q), .SE(1'b0), .GCLK(clk_history));

  reg [7:0] history0;
  reg [7:0] history1;
  always @(posedge clk_history) begin
    history0 <= mix_q;
    history1 <= history0 + {history0[3:0], history0[7:4]};
  end

  // Output stage
  always @(posedge clk_mux) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= take_q;
    out_data <= history1 ^ mix_q;
  end

endmodule
