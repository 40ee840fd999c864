// Sizes, packet codes and the records passed between units
`ifndef RRE_LANES
`define RRE_LANES 4
`endif

package rre_pkg;

  // sizing
  localparam int LANES = `RRE_LANES;
  localparam int LANE_SLOTS = 256;
  localparam int SLOTS = LANES * LANE_SLOTS;
  localparam int ADDR_W = 8;
  localparam int ELEMENTS_PER_BEAT = 8;
  localparam int PER_BEAT = (ELEMENTS_PER_BEAT + LANES - 1) / LANES;
  localparam int LANE_QUEUE_DEPTH = 2 * PER_BEAT;
  localparam int SKID_DEPTH = 3;

  // number format
  localparam int BIN_W = 61;
  localparam int TOP_W = 6;
  localparam int SLICE_W = 40;
  localparam int SUM_W = 141;

  // chunk table
  localparam int CHUNKS = 16;
  localparam int CHUNK_W = 4;
  localparam int MAX_LENGTH = 512;
  localparam int LENGTH_W = 10;
  localparam int COUNT_W = 16;

  // staging
  localparam int STAGE_BEATS = 64;
  localparam int STAGE_BEAT_W = 6;
  localparam int DEST_W = 9;

  // opcodes
  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_DATA = 8'h02;
  localparam logic [7:0] OP_RESULT = 8'h81;
  localparam logic [7:0] OP_STATUS = 8'h82;

  // STATUS codes
  localparam logic [7:0] ST_ENTRY_ACTIVE = 8'h01;
  localparam logic [7:0] ST_RANGE_OVERLAP = 8'h02;
  localparam logic [7:0] ST_FIELD_RANGE = 8'h03;
  localparam logic [7:0] ST_CHUNK_IDLE = 8'h04;
  localparam logic [7:0] ST_BAD_OPCODE = 8'h05;
  localparam logic [7:0] ST_LAST_LENGTH = 8'h06;
  localparam logic [7:0] ST_ZERO_TAG = 8'h07;

  // one element on its way to a lane
  typedef struct packed {
    logic [63:0] value;
    logic [ADDR_W-1:0] addr;
    logic first;
    logic last;
    logic [DEST_W-1:0] dest;
  } lane_op_t;

  // a slot's final bins, from a lane's last operation
  typedef struct packed {
    logic signed [BIN_W-1:0] bin0;
    logic signed [BIN_W-1:0] bin1;
    logic signed [BIN_W-1:0] bin2;
    logic [TOP_W-1:0] top;
    logic nan;
    logic pinf;
    logic ninf;
    logic [DEST_W-1:0] dest;
  } lane_sum_t;

  // one rounded result on its way to egress
  typedef struct packed {
    logic [63:0] value;
    logic [DEST_W-1:0] dest;
  } result_t;

endpackage
