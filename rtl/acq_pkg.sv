// Shared sizes and schedule constants of the acquisition engine
package acq_pkg;

  // sizing parameter: real multipliers per butterfly (2 to 4)
  localparam int MULTIPLIERS = 2;

  // cycles per complex product, 1 with four multipliers and 2 with two
  localparam int BUTTERFLY_CYCLES = 4 / MULTIPLIERS;

  // transform and surface sizes
  localparam int POINTS = 1024;
  localparam int LAGS = 512;
  localparam int PASS_MAX = 7;

  // pass schedule, in core cycles from pass_start at the partition pins
  // At half rate the replica stages 2 to 10 take 5,120 cycles more, and the bus word
  // rate follows the signal stage-1 butterflies.
  localparam int SMP_START = 5700 + (BUTTERFLY_CYCLES - 1) * 5120;
  localparam int SMP_WORD_CYCLES = 2 * BUTTERFLY_CYCLES;
  localparam int LEG_LATENCY = 16;
  localparam int NRG_START = 64;
  localparam int NRG_LATENCY = 10;

  // partition output register to rpt_data
  localparam int TOP_LATENCY = 9;

  // L5 carrier step = L1C step * 23/308, as a 32-bit fraction
  localparam logic [28:0] L5_SCALE = 29'd320728077;

  // partition modes
  localparam logic [1:0] MODE_L1C_DATA = 2'd0;
  localparam logic [1:0] MODE_L1C_PILOT = 2'd1;
  localparam logic [1:0] MODE_L5_I = 2'd2;
  localparam logic [1:0] MODE_L5_Q = 2'd3;

endpackage
