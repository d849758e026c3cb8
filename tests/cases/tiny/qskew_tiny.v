// Tiny skew test block
module qskew_tiny (
  input  wire        clk,
  input  wire        clk_a,
  input  wire        clk_b,
  input  wire        sel,
  input  wire        rst,
  input  wire        in_valid,
  input  wire [7:0]  in_data,
  output reg         out_valid,
  output wire [7:0]  out_data,
  output wire [3:0]  stat_out
);

  // Egress clock mux, clk_b when sel is high
  wire sel_n;
  wire clk_egress;
  INVx1_ASAP7_75t_R u_sel_inv (.A(sel), .Y(sel_n));
  AO22x2_ASAP7_75t_R u_clk_mux (.A1(clk_a), .A2(sel_n), .B1(clk_b), .B2(sel), .Y(clk_egress));

  // Input registers
  reg       valid_q;
  reg [7:0] data_q;
  always @(posedge clk) begin
    valid_q <= in_valid;
    data_q  <= in_data;
  end

  // Write pointer and bank select
  reg [5:0] wr_ptr;
  reg [5:0] rd_ptr;
  reg [1:0] bank;
  always @(posedge clk) begin
    if (rst) begin
      wr_ptr <= 6'd0;
      rd_ptr <= 6'd32;
      bank   <= 2'd0;
    end else begin
      if (valid_q) wr_ptr <= wr_ptr + 6'd1;
      rd_ptr <= rd_ptr + 6'd1;
      if (valid_q) bank <= bank + 2'd1;
    end
  end

  // Running checksum over both lanes
  reg  [12:0] acc;
  wire [15:0] lane_hist2;
  wire [15:0] lane_hist3;
  wire [41:0] lane_read;
  always @(posedge clk) begin
    if (rst) acc <= 13'd0;
    else     acc <= {acc[11:0], acc[12]} ^ {lane_hist3[7:0] ^ lane_hist3[15:8], lane_hist2[4:0]} ^ {5'd0, data_q};
  end

  // Two lanes, each a gated history bank and a packet memory
  genvar index;
  generate
    for (index = 0; index < 2; index = index + 1) begin : lane
      reg  bank_en;
      wire clk_bank;
      always @(posedge clk) bank_en <= valid_q & (bank == 2 * index + 1);
      ICGx1_ASAP7_75t_R u_gate_bank (.CLK(clk), .ENA(bank_en), .SE(1'b0), .GCLK(clk_bank));

      reg [7:0] hist0, hist1, hist2, hist3;
      always @(posedge clk_bank) begin
        hist0 <= index ? ~data_q : data_q;
        hist1 <= hist0 ^ {data_q[3:0], data_q[7:4]};
        hist2 <= hist1 + hist0;
        hist3 <= hist2 ^ (hist1 << 1);
      end
      assign lane_hist2[8*index +: 8] = hist2;
      assign lane_hist3[8*index +: 8] = hist3;

      wire [20:0] ram_q;
      fakeram7_64x21 u_ram (
        .clk     (clk),
        .ce_in   (1'b1),
        .we_in   (valid_q & (bank[1] == index)),
        .addr_in (valid_q ? wr_ptr : rd_ptr),
        .wd_in   ({data_q + hist3, acc}),
        .rd_out  (ram_q)
      );

      reg [20:0] read_q;
      always @(posedge clk) read_q <= ram_q;
      assign lane_read[21*index +: 21] = read_q;
    end
  endgenerate

  reg [7:0] mix_q;
  reg       mix_valid;
  always @(posedge clk) begin
    mix_q     <= lane_read[20:13] ^ lane_read[7:0] ^ {lane_read[12:9], lane_read[3:0]}
               ^ lane_read[41:34] ^ lane_read[28:21];
    mix_valid <= ~valid_q;
  end

  // Statistics clock, the core clock divided by two
  reg  div_q;
  wire clk_stats;
  always @(posedge clk) div_q <= rst ? 1'b0 : ~div_q;
  BUFx4_ASAP7_75t_R u_div_buf (.A(div_q), .Y(clk_stats));

  reg [7:0] stat_count;
  always @(posedge clk_stats) begin
    if (rst) stat_count <= 8'd0;
    else if (mix_valid) stat_count <= stat_count + {4'd0, mix_q[3:0]};
  end
  assign stat_out = stat_count[7:4] ^ stat_count[3:0];

  // Core to egress crossing, two flops on the toggle
  reg       toggle;
  reg [7:0] hold_q;
  always @(posedge clk) begin
    if (rst) toggle <= 1'b0;
    else if (mix_valid) begin
      toggle <= ~toggle;
      hold_q <= mix_q;
    end
  end

  reg [2:0] toggle_sync;
  always @(posedge clk_egress) toggle_sync <= {toggle_sync[1:0], toggle};
  wire take = toggle_sync[2] ^ toggle_sync[1];

  reg take_q;
  always @(posedge clk_egress) take_q <= take;

  reg [7:0] stage_q;
  always @(posedge clk_egress) if (take) stage_q <= hold_q;

  // Gated egress stage, one gate for each half of the output
  wire [1:0] clk_out;
  generate
    for (index = 0; index < 2; index = index + 1) begin : half
      ICGx1_ASAP7_75t_R u_gate_out (.CLK(clk_egress), .ENA(take_q), .SE(1'b0), .GCLK(clk_out[index]));

      reg [3:0] data;
      always @(posedge clk_out[index]) data <= stage_q[4*index +: 4] ^ {stage_q[4*(1-index)], stage_q[4*(1-index)+1 +: 3]};
      assign out_data[4*index +: 4] = data;
    end
  endgenerate

  always @(posedge clk_out[0]) out_valid <= ~out_valid;

endmodule
