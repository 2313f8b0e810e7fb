// Sizes, opcodes and status bits shared by the recurrent cell unit.
package rcu_pkg;

  // GEMV SIZING
  localparam int LANES = 16;            // MAC lanes per partition; only 16 is legal
  localparam int PARTITIONS = 4;
  localparam int UNITS = 64;
  localparam int COLUMNS = 128;         // columns of a row block, [x ; h8]
  localparam int ACC_WIDTH = 24;
  localparam int SUM_WIDTH = 27;
  localparam int ADDR_WIDTH = 9;
  localparam int TRACKS = 32;
  localparam int SCAN_CHAINS = 11;
  localparam int FIFO_DEPTH = 8;
  localparam int NL_LATENCY = 7;        // nonlinearity lane, input to result

  // LOAD SELECT
  localparam logic [1:0] SELECT_WEIGHT_A = 2'd0;
  localparam logic [1:0] SELECT_WEIGHT_B = 2'd1;
  localparam logic [1:0] SELECT_CHECKSUM = 2'd2;

  // OPCODES
  localparam logic [3:0] OP_WEIGHT_LOAD = 4'h1;
  localparam logic [3:0] OP_CHECKSUM_LOAD = 4'h2;
  localparam logic [3:0] OP_SCALE_LOAD = 4'h3;
  localparam logic [3:0] OP_CONFIG = 4'h4;
  localparam logic [3:0] OP_STATE_LOAD = 4'h5;
  localparam logic [3:0] OP_STATE_UNLOAD = 4'h6;
  localparam logic [3:0] OP_STEP = 4'h7;
  localparam logic [3:0] OP_ERROR = 4'hE;
  localparam logic [3:0] OP_TRAILER = 4'hF;

  // FIXED LENGTHS
  localparam int STEP_BEATS = 8;
  localparam int STATE_BEATS = 32;
  localparam int RESULT_BEATS = 16;

  // TRAILER STATUS BITS
  localparam int STATUS_WIDTH = 18;
  localparam int ST_CHECKSUM_PART = 0;  // [3:0]
  localparam int ST_CHECKSUM_BLOCK = 4; // [7:4]
  localparam int ST_SHADOW_BLOCK = 8;   // [11:8]
  localparam int ST_SHADOW_TANH_C = 12;
  localparam int ST_NOT_CONFIGURED = 13;
  localparam int ST_BAD_COMMAND = 14;
  localparam int ST_ABORTED = 15;
  localparam int ST_COMMITTED = 16;
  localparam int ST_ALARM = 17;

endpackage
