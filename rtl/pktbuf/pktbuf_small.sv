// Reduced packet buffer

module pktbuf_small (
  input  logic        clk_core,
  input  logic        clk_egress_a,
  input  logic        clk_egress_b,
  input  logic        egress_clock_select,
  input  logic        rst_core_n,
  input  logic        rst_egress_n,
  input  logic        rst_stats_n,

  input  logic [1:0]  in_valid,
  output logic [1:0]  in_ready,
  input  logic [1:0]  in_sop,
  input  logic [1:0]  in_eop,
  input  logic [63:0] in_data,

  output logic [0:0]  out_valid,
  input  logic [0:0]  out_ready,
  output logic [0:0]  out_sop,
  output logic [0:0]  out_eop,
  output logic [0:0]  out_error,
  output logic [31:0] out_data,

  output logic        stat_phase,
  input  logic        stat_req,
  input  logic [2:0]  stat_addr,
  output logic        stat_ack,
  output logic [31:0] stat_data
);

  pktbuf #(
    .NUM_IN     (2),
    .NUM_OUT    (1),
    .NUM_BANKS  (1),
    .QUEUES     (2),
    .CELL_BITS  (6),
    .FIFO_DEPTH (4),
    .QUANTA     ({12'd32, 12'd64})
  ) u_pktbuf (
    .clk_core            (clk_core),
    .clk_egress_a        (clk_egress_a),
    .clk_egress_b        (clk_egress_b),
    .egress_clock_select (egress_clock_select),
    .rst_core_n          (rst_core_n),
    .rst_egress_n        (rst_egress_n),
    .rst_stats_n         (rst_stats_n),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_sop              (in_sop),
    .in_eop              (in_eop),
    .in_data             (in_data),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_sop             (out_sop),
    .out_eop             (out_eop),
    .out_error           (out_error),
    .out_data            (out_data),
    .stat_phase          (stat_phase),
    .stat_req            (stat_req),
    .stat_addr           (stat_addr),
    .stat_ack            (stat_ack),
    .stat_data           (stat_data)
  );

endmodule
