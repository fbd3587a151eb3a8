// Slice testbench package

`timescale 1ns / 1ps

package l2s_tb_pkg;

  localparam logic [63:0] GOLDEN = 64'h9E37_79B9_7F4A_7C15;

  // Bench commands
  localparam logic [7:0] CMD_REQ = 8'h01;
  localparam logic [7:0] CMD_WAIT_IDLE = 8'h02;
  localparam logic [7:0] CMD_WAIT = 8'h03;
  localparam logic [7:0] CMD_AXI_WRITE = 8'h04;
  localparam logic [7:0] CMD_AXI_READ = 8'h05;
  localparam logic [7:0] CMD_POLL = 8'h06;
  localparam logic [7:0] CMD_SET_MASKS = 8'h07;
  localparam logic [7:0] CMD_RSP_READY = 8'h08;
  localparam logic [7:0] CMD_CHANNEL = 8'h09;
  localparam logic [7:0] CMD_POISON = 8'h0A;
  localparam logic [7:0] CMD_RESET_MAIN = 8'h0B;
  localparam logic [7:0] CMD_RESET_AXIL = 8'h0C;
  localparam logic [7:0] CMD_PHASE_SHIFT = 8'h0D;
  localparam logic [7:0] CMD_REC_COMPARE = 8'h0E;
  localparam logic [7:0] CMD_WINDOW_BEGIN = 8'h10;
  localparam logic [7:0] CMD_WINDOW_END = 8'h11;
  localparam logic [7:0] CMD_LABEL = 8'h12;
  localparam logic [7:0] CMD_TRACK = 8'h13;
  localparam logic [7:0] CMD_WAIT_AXI = 8'h14;
  localparam logic [7:0] CMD_ITEM = 8'h15;
  localparam logic [7:0] CMD_AXI_OFFERED = 8'h16;
  localparam logic [7:0] CMD_REPEAT = 8'h17;
  localparam logic [7:0] CMD_END = 8'hFF;

  // Response beat checks
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_SET = 4'd1;
  localparam logic [3:0] ERR_SET_ZERO = 4'd2;
  localparam logic [3:0] ERR_ANY = 4'd3;

  // Expected data sources
  localparam logic [3:0] SRC_WORDS = 4'd0;
  localparam logic [3:0] SRC_SEED = 4'd1;
  localparam logic [3:0] SRC_NONE = 4'd2;
  localparam logic [3:0] SRC_ZERO = 4'd3;

  // Status checks
  localparam logic [3:0] STS_HIT = 4'd1;
  localparam logic [3:0] STS_MISS = 4'd2;
  localparam logic [3:0] STS_ANY_WAY = 4'd4;
  localparam logic [3:0] STS_ZERO = 4'd8;

  // Register compares
  localparam logic [3:0] COMPARE_EQ = 4'd0;
  localparam logic [3:0] COMPARE_NONZERO = 4'd1;
  localparam logic [3:0] COMPARE_ANY = 4'd2;
  localparam logic [3:0] COMPARE_GE = 4'd3;
  localparam logic [3:0] RESP_EITHER = 4'hF;

  // Outputs sampled at these first edges after power-up can hold any value
  localparam int POWER_UP_CLK_EDGES = 5;
  localparam int POWER_UP_MASTER_EDGES = 3;

  localparam int CHANNEL_RD_CREDITS = 0;
  localparam int CHANNEL_WB_CREDITS = 1;
  localparam int CHANNEL_LATENCY = 2;
  localparam int CHANNEL_SHUFFLE = 3;
  localparam int CHANNEL_FILL_PERCENT = 4;
  localparam int CHANNEL_JITTER = 5;

  localparam int WINDOW_READ = 0;
  localparam int WINDOW_WRITE = 1;
  localparam int WINDOW_FILL = 2;
  localparam int WINDOW_LOOKUPS = 3;
  localparam int WINDOW_MISSES = 4;
  localparam int WINDOW_MIXED = 5;
  localparam int WINDOW_LATENCY = 6;

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] product;
    product = value * GOLDEN;
    return product ^ (product >> 29);
  endfunction

  // Expand a seed into the content of one sector
  function automatic logic [511:0] pattern(logic [63:0] seed);
    logic [511:0] data;
    for (int k = 0; k < 8; k++) begin
      data[64*k +: 64] = mix({seed[60:0], 3'(k)});
    end
    return data;
  endfunction

  function automatic logic [5:0] remap_set(logic [39:0] pa, logic [7:0] group);
    logic [1:0] top;
    top = (pa[12:11] & ~group[1:0]) | (group[5:4] & group[1:0]);
    return {top, pa[10:7]};
  endfunction

endpackage
