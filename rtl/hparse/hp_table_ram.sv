// Table SRAM

module hp_table_ram #(
  parameter int ADDR_BITS = 10,
  parameter int DATA_BITS = 16
) (
  input  logic                 clk,
  input  logic                 read,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] address,
  input  logic [DATA_BITS-1:0] write_data,
  output logic [DATA_BITS-1:0] read_data
);

  logic                 enable;
  logic [DATA_BITS-1:0] mask;

  assign enable = read | write;
  assign mask   = '1;

  // Tie A_DLY high, as the macro's timing model assumes, and the BIST port off
  if (ADDR_BITS == 10 && DATA_BITS == 16) begin : m1024x16
    RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
      .A_CLK (clk), .A_MEN (enable), .A_WEN (write), .A_REN (read),
      .A_ADDR (address), .A_DIN (write_data), .A_DLY (1'b1), .A_DOUT (read_data), .A_BM (mask),
      .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
    );
  end else if (ADDR_BITS == 10 && DATA_BITS == 64) begin : m1024x64
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK (clk), .A_MEN (enable), .A_WEN (write), .A_REN (read),
      .A_ADDR (address), .A_DIN (write_data), .A_DLY (1'b1), .A_DOUT (read_data), .A_BM (mask),
      .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
    );
  end else if (ADDR_BITS == 9 && DATA_BITS == 64) begin : m512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK (clk), .A_MEN (enable), .A_WEN (write), .A_REN (read),
      .A_ADDR (address), .A_DIN (write_data), .A_DLY (1'b1), .A_DOUT (read_data), .A_BM (mask),
      .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
    );
  end else if (ADDR_BITS == 8 && DATA_BITS == 64) begin : m256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK (clk), .A_MEN (enable), .A_WEN (write), .A_REN (read),
      .A_ADDR (address), .A_DIN (write_data), .A_DLY (1'b1), .A_DOUT (read_data), .A_BM (mask),
      .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
    );
  end else if (ADDR_BITS == 6 && DATA_BITS == 64) begin : m64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK (clk), .A_MEN (enable), .A_WEN (write), .A_REN (read),
      .A_ADDR (address), .A_DIN (write_data), .A_DLY (1'b1), .A_DOUT (read_data), .A_BM (mask),
      .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
    );
  end else if (ADDR_BITS == 8 && DATA_BITS == 48) begin : m256x48
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK (clk), .A_MEN (enable), .A_WEN (write), .A_REN (read),
      .A_ADDR (address), .A_DIN (write_data), .A_DLY (1'b1), .A_DOUT (read_data), .A_BM (mask),
      .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
    );
  end else begin : unsupported
    $error("hp_table_ram: no SRAM macro of %0d words by %0d bits", 1 << ADDR_BITS, DATA_BITS);
  end

endmodule
