// Shared constants of the Parnaiba-MPC datapath.
package mpc_pkg;

  // SCHEDULE
  localparam int PERIOD_CYCLES = 240;
  localparam int STAGES = 12;
  localparam int STREAMS = 8;
  localparam int ROUND_START = 12;         // first stage issue of a period
  localparam int ROUND_CYCLES = 16;
  localparam int RECIP_OFFSET = 4;         // issue to reciprocal operand
  localparam int RECIP_LATENCY = 5;        // operand cycle to registered result
  localparam int CM_RECIP_START = 208;     // first cycle the CM unit may use the reciprocal unit
  localparam int RESULT_DEADLINE = 235;

  // ARITHMETIC
  localparam int LAMBDA_SHIFT = 8;
  localparam logic [31:0] ENERGY_FLOOR = 32'h0000_1000;
  localparam logic [31:0] ENERGY_INIT = 32'h0000_1000;
  localparam int LADDER_SHIFT = 17;
  localparam logic signed [15:0] CM_R2 = 16'sh2000;
  localparam int QUALITY_SHIFT = 4;
  localparam logic signed [15:0] W0_INIT = 16'sh4000;
  localparam logic [15:0] G_ONE = 16'h8000;

  // RING
  localparam logic [15:0] CHIP_ID = 16'h4D50;
  localparam int LOCK_STEADY_CYCLES = 3;
  localparam int HOLD_ACK_TIMEOUT = 64;

endpackage
