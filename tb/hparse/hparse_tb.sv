// Header parser testbench

`timescale 1ns/1ps

module hparse_tb;

  localparam int NUM_LANES       = 2;
  localparam int HEADER_WORDS    = 12;
  localparam bit IPV6            = 1'b1;
  localparam int DT_ADDR_BITS    = 9;
  localparam int TRAFFIC_PACKETS = 300;
  localparam int RESET_PACKETS   = 60;
  localparam int UPDATES         = 400;

  `include "hparse_bench.svh"

  hparse dut (.*);

endmodule
