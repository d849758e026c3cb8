// Reduced header parser

module hparse_small (
  input  logic         clk_parse,
  input  logic         clk_table,
  input  logic         rst_parse_n,
  input  logic         rst_table_n,

  input  logic [0:0]   in_valid,
  output logic [0:0]   in_ready,
  input  logic [0:0]   in_last,
  input  logic [63:0]  in_data,

  output logic [0:0]   out_valid,
  input  logic [0:0]   out_ready,
  output logic [165:0] out_result,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [1:0]   upd_table,
  input  logic [9:0]   upd_address,
  input  logic [63:0]  upd_data
);

  hparse #(
    .NUM_LANES    (1),
    .HEADER_WORDS (6),
    .IPV6         (1'b0),
    .DT_ADDR_BITS (6),
    .RESULT_DEPTH (2),
    .UPDATE_DEPTH (4)
  ) u_hparse (
    .clk_parse   (clk_parse),
    .clk_table   (clk_table),
    .rst_parse_n (rst_parse_n),
    .rst_table_n (rst_table_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_last     (in_last),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_result  (out_result),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_table   (upd_table),
    .upd_address (upd_address),
    .upd_data    (upd_data)
  );

endmodule
