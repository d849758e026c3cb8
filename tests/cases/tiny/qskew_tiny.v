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
  output reg  [7:0]  out_data,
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

  // Gated history bank
  reg  bank_en;
  wire clk_bank;
  always @(posedge clk) bank_en <= valid_q & (bank == 2'd3);
  ICGx1_ASAP7_75t_R u_gate_bank (.CLK(clk), .ENA(bank_en), .SE(1'b0), .GCLK(clk_bank));

  reg [7:0] hist0, hist1, hist2, hist3;
  always @(posedge clk_bank) begin
    hist0 <= data_q;
    hist1 <= hist0 ^ {data_q[3:0], data_q[7:4]};
    hist2 <= hist1 + hist0;
    hist3 <= hist2 ^ (hist1 << 1);
  end

  // Running checksum
  reg [12:0] acc;
  always @(posedge clk) begin
    if (rst) acc <= 13'd0;
    else     acc <= {acc[11:0], acc[12]} ^ {hist3, hist2[4:0]} ^ {5'd0, data_q};
  end

  // Packet memory
  wire [20:0] ram_q;
  fakeram7_64x21 u_ram (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (valid_q),
    .addr_in (valid_q ? wr_ptr : rd_ptr),
    .wd_in   ({data_q + hist3, acc}),
    .rd_out  (ram_q)
  );

  reg [20:0] read_q;
  always @(posedge clk) read_q <= ram_q;

  reg [7:0] mix_q;
  reg       mix_valid;
  always @(posedge clk) begin
    mix_q     <= read_q[20:13] ^ read_q[7:0] ^ {read_q[12:9], read_q[3:0]};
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

  // Gated egress stage
  reg  take_q;
  wire clk_out;
  always @(posedge clk_egress) take_q <= take;
  ICGx1_ASAP7_75t_R u_gate_out (.CLK(clk_egress), .ENA(take_q), .SE(1'b0), .GCLK(clk_out));

  reg [7:0] stage_q;
  always @(posedge clk_egress) if (take) stage_q <= hold_q;

  always @(posedge clk_out) begin
    out_data  <= stage_q ^ {stage_q[0], stage_q[7:1]};
    out_valid <= ~out_valid;
  end

endmodule
