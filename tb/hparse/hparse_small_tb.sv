// Reduced header parser testbench

`timescale 1ns/1ps

module hparse_small_tb;

  localparam int NUM_LANES       = 1;
  localparam int HEADER_WORDS    = 6;
  localparam bit IPV6            = 1'b0;
  localparam int DT_ADDR_BITS    = 6;
  localparam int TRAFFIC_PACKETS = 300;
  localparam int RESET_PACKETS   = 60;
  localparam int UPDATES         = 200;

  `include "hparse_bench.svh"

  hparse_small dut (.*);

endmodule
