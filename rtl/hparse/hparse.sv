// Header parser

module hparse #(
  parameter int NUM_LANES    = 2,
  parameter int HEADER_WORDS = 12,
  parameter bit IPV6         = 1'b1,
  parameter int DT_ADDR_BITS = 9,
  parameter int RESULT_DEPTH = 4,
  parameter int UPDATE_DEPTH = 4
) (
  input  logic                       clk_parse,
  input  logic                       clk_table,
  input  logic                       rst_parse_n,
  input  logic                       rst_table_n,

  input  logic [NUM_LANES-1:0]       in_valid,
  output logic [NUM_LANES-1:0]       in_ready,
  input  logic [NUM_LANES-1:0]       in_last,
  input  logic [NUM_LANES*64-1:0]    in_data,

  output logic [NUM_LANES-1:0]       out_valid,
  input  logic [NUM_LANES-1:0]       out_ready,
  output logic [NUM_LANES*166-1:0]   out_result,

  input  logic                       upd_valid,
  output logic                       upd_ready,
  input  logic [1:0]                 upd_table,
  input  logic [9:0]                 upd_address,
  input  logic [63:0]                upd_data
);

  localparam int UPDATE_BITS = 76;

  // Close each port as soon as its pin falls, but let all other logic see a
  // reset only from the next clock edge (reset_q). An asynchronous change
  // would reach the update slot, the table write ports and the lanes' clock
  // gates inside the cycle. A word or update taken behind a closed port at
  // that edge is cleared by the reset while its sender still holds it, and a
  // result dropped there is lost like every result not yet taken.
  logic parse_reset;
  logic parse_reset_q;
  logic update_parse_reset_q;
  logic update_table_reset;
  logic update_table_reset_q;
  logic either_reset_n;

  hp_reset_sync u_parse_reset (
    .clk     (clk_parse),
    .reset_n (rst_parse_n),
    .reset   (parse_reset),
    .reset_q (parse_reset_q)
  );

  // Reset both sides of the update FIFO from either pin, so its pointers
  // return to zero together
  assign either_reset_n = rst_parse_n & rst_table_n;

  // Leave the read side's immediate reset open, since no port is behind it
  /* verilator lint_off PINCONNECTEMPTY */
  hp_reset_sync u_update_parse_reset (
    .clk     (clk_parse),
    .reset_n (either_reset_n),
    .reset   (),
    .reset_q (update_parse_reset_q)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  hp_reset_sync u_update_table_reset (
    .clk     (clk_table),
    .reset_n (either_reset_n),
    .reset   (update_table_reset),
    .reset_q (update_table_reset_q)
  );

  // Update FIFO into the parse clock
  logic                   update_full;
  logic                   update_empty;
  logic [UPDATE_BITS-1:0] update_head;
  logic                   update_slot;
  logic                   slot_q;

  assign upd_ready = ~update_table_reset & ~update_full;

  hp_update_fifo #(
    .WIDTH (UPDATE_BITS),
    .DEPTH (UPDATE_DEPTH)
  ) u_update_fifo (
    .wr_clk    (clk_table),
    .wr_reset  (update_table_reset_q),
    .push      (upd_valid & ~update_table_reset_q & ~update_full),
    .push_data ({upd_table, upd_address, upd_data}),
    .wr_full   (update_full),
    .rd_clk    (clk_parse),
    .rd_reset  (update_parse_reset_q),
    .pop       (update_slot),
    .pop_data  (update_head),
    .rd_empty  (update_empty)
  );

  // Give every other slot at most to an update, in every lane at once
  assign update_slot = ~update_empty & ~slot_q & ~parse_reset_q;

  logic [15:0] epoch;

  always_ff @(posedge clk_parse)
    if (parse_reset_q) begin
      slot_q <= 1'b0;
      epoch  <= '0;
    end else begin
      slot_q <= update_slot;
      epoch  <= epoch + 16'(update_slot);
    end

  // Carry the update down to the stage of its table
  logic [1:0]             head_table;
  logic [3:1]             carry_valid;
  logic [UPDATE_BITS-1:0] carry [4];

  assign head_table = update_head[75:74];
  assign carry[0]   = update_head;

  always_ff @(posedge clk_parse)
    if (parse_reset_q) carry_valid <= '0;
    else               carry_valid <= {carry_valid[2:1], update_slot & head_table != 2'd0};

  for (genvar s = 1; s <= 3; s++) begin : carry_stage
    logic                   stage_clk;
    logic [UPDATE_BITS-1:0] stage;

    hp_clock_gate u_carry_gate (
      .clk       (clk_parse),
      .enable    (s == 1 ? update_slot & head_table != 2'd0 : carry_valid[s-1]),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) stage <= carry[s-1];

    assign carry[s] = stage;
  end

  logic       pt_write;
  logic [1:0] dt_write;
  logic       at_write;

  assign pt_write = update_slot & head_table == 2'd0;
  assign dt_write = {2{carry_valid[2]}} & {carry[2][75:74] == 2'd2, carry[2][75:74] == 2'd1};
  assign at_write = carry_valid[3] & carry[3][75:74] == 2'd3;

  // Lanes
  logic [NUM_LANES-1:0] lane_ready;
  logic [NUM_LANES-1:0] lane_valid;

  assign in_ready  = lane_ready & ~{NUM_LANES{parse_reset}};
  assign out_valid = lane_valid & ~{NUM_LANES{parse_reset}};

  for (genvar l = 0; l < NUM_LANES; l++) begin : lane
    hp_lane #(
      .HEADER_WORDS (HEADER_WORDS),
      .IPV6         (IPV6),
      .DT_ADDR_BITS (DT_ADDR_BITS),
      .RESULT_DEPTH (RESULT_DEPTH)
    ) u_lane (
      .clk         (clk_parse),
      .reset       (parse_reset_q),
      .in_valid    (in_valid[l]),
      .in_ready    (lane_ready[l]),
      .in_last     (in_last[l]),
      .in_data     (in_data[l*64 +: 64]),
      .out_valid   (lane_valid[l]),
      .out_ready   (out_ready[l]),
      .out_result  (out_result[l*166 +: 166]),
      .update_slot (update_slot),
      .epoch       (epoch),
      .pt_write    (pt_write),
      .pt_address  (update_head[73:64]),
      .pt_data     (update_head[15:0]),
      .dt_write    (dt_write),
      .dt_address  (carry[2][64 +: DT_ADDR_BITS]),
      .dt_data     (carry[2][63:0]),
      .at_write    (at_write),
      .at_address  (carry[3][71:64]),
      .at_data     (carry[3][47:0])
    );
  end

`ifndef SYNTHESIS
  // Parse edge checks
  // The update slot, the protocol table's write and each issue drive registers
  // and SRAM pins that no reset clears, so they may change only at a parse edge.
  realtime parse_edge;

  always @(posedge clk_parse) parse_edge <= $realtime;

  always @(update_slot or pt_write)
    slot_at_edge : assert ($realtime == parse_edge);

  for (genvar l = 0; l < NUM_LANES; l++) begin : issue_check
    always @(lane[l].u_lane.issue)
      issue_at_edge : assert ($realtime == parse_edge);
  end
`endif

endmodule
