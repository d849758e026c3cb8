// Packet buffer testbench, scheduler drop

`timescale 1ns/1ps

`define PKTBUF_DROP

module pktbuf_drop_tb;

  localparam int NUM_IN          = 4;
  localparam int NUM_OUT         = 4;
  localparam int QUEUES          = 4;
  localparam int NUM_BANKS       = 8;
  localparam int CELL_BITS       = 7;
  localparam int TRAFFIC_PACKETS = 60;
  localparam int RESET_PACKETS   = 30;
  localparam int RESET_WORDS     = 28;
  localparam int RESET_VALID     = 50;
  localparam int LONG_PACKETS    = 40;
  localparam int LONG_WORDS      = 64;
  localparam int HUGE_WORDS      = 530;
  localparam int DRR_WORDS       = 32;
  localparam int DRR_PACKETS [4] = '{6, 6, 6, 6};
  localparam int QUANTUM [4]     = '{512, 256, 128, 64};

  `include "pktbuf_bench.svh"

  pktbuf dut (.*);

endmodule
