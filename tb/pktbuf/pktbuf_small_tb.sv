// Reduced packet buffer testbench

`timescale 1ns/1ps

module pktbuf_small_tb;

  localparam int NUM_IN          = 2;
  localparam int NUM_OUT         = 1;
  localparam int QUEUES          = 2;
  localparam int NUM_BANKS       = 1;
  localparam int CELL_BITS       = 6;
  localparam int TRAFFIC_PACKETS = 60;
  localparam int RESET_PACKETS   = 12;
  localparam int RESET_WORDS     = 12;
  localparam int RESET_VALID     = 20;
  localparam int LONG_PACKETS    = 6;
  localparam int LONG_WORDS      = 24;
  localparam int HUGE_WORDS      = 0;
  localparam int DRR_WORDS       = 0;
  localparam int DRR_PACKETS [2] = '{0, 0};
  localparam int QUANTUM [2]     = '{64, 32};

  `include "pktbuf_bench.svh"

  pktbuf_small dut (.*);

endmodule
