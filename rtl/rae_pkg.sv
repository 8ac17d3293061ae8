// The lane count of the engine: 2 for the released block, 4 for the four-lane derivative. One define,
// RAE_LANES, sets it for the RTL and the bench; the tables that carry the beat rate take their depth
// from it.
`ifndef RAE_LANES
`define RAE_LANES 2
`endif

package rae_pkg;

  localparam int ENGINE_LANES = `RAE_LANES;

  // message table: one one-beat message a cycle over the whole round trip at four lanes
  localparam int MSG_ENTRIES = (ENGINE_LANES == 4) ? 64 : 32;
  // active-window table: as many windows as messages can be in flight at four lanes
  localparam int WIN_ENTRIES = (ENGINE_LANES == 4) ? 32 : 16;

  // header fields
  localparam int HDR_OP_LSB      = 0;
  localparam int HDR_CLEAN_BIT   = 4;
  localparam int HDR_BEATS_LSB   = 5;
  localparam int HDR_WINDOW_LSB  = 8;
  localparam int HDR_ORIGIN_LSB  = 16;
  localparam int HDR_EPOCH_LSB   = 32;
  localparam int HDR_TAG_LSB     = 48;
  localparam int HDR_ADDR_LSB    = 64;

  localparam int ADDR_W   = 43;
  localparam int WINDOW_W = 8;
  localparam int ORIGIN_W = 16;
  localparam int EPOCH_W  = 16;
  localparam int TAG_W    = 16;
  localparam int KEY_W    = 12;
  localparam int SLOT_W   = 7;
  localparam int MSG_W    = $clog2(MSG_ENTRIES);
  localparam int WIN_W    = $clog2(WIN_ENTRIES) + 1;
  localparam int TRACK_W  = MSG_W + 15;

  // opcodes
  typedef enum logic [3:0] {
    OP_ADD      = 4'h0,
    OP_SMIN     = 4'h1,
    OP_SMAX     = 4'h2,
    OP_UMIN     = 4'h3,
    OP_UMAX     = 4'h4,
    OP_AND      = 4'h5,
    OP_OR       = 4'h6,
    OP_XOR      = 4'h7,
    OP_REPLACE  = 4'h8,
    OP_FADD     = 4'h9,
    OP_FADD32   = 4'hA,
    OP_MUL      = 4'hB,
    OP_FMUL     = 4'hC,
    OP_FMUL32   = 4'hD,
    OP_COMPLETE = 4'hE,
    OP_RESERVED = 4'hF
  } opcode_t;

  // event kinds
  typedef enum logic [3:0] {
    EVT_DONE         = 4'h0,
    EVT_RETRY        = 4'h1,
    EVT_STALE        = 4'h2,
    EVT_CLOSED       = 4'h3,
    EVT_FIRMWARE     = 4'h4,
    EVT_WAIT_DONE    = 4'h5,
    EVT_BAD_OP       = 4'h6,
    EVT_COMPLETE_ACK = 4'h7
  } event_kind_t;

  // window table entry
  localparam int WIN_EPOCH_LSB     = 0;
  localparam int WIN_GROUP_LSB     = 16;
  localparam int WIN_REMAINING_LSB = 32;
  localparam int WIN_STATE_LSB     = 48;

  typedef enum logic [1:0] {
    WIN_UNPOSTED = 2'd0,
    WIN_OPEN     = 2'd1,
    WIN_CLOSED   = 2'd2
  } window_state_t;

  // control registers, byte addresses
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_ERRORS       = 12'h008;
  localparam logic [11:0] REG_WIN_INDEX    = 12'h010;
  localparam logic [11:0] REG_WIN_LO       = 12'h014;
  localparam logic [11:0] REG_WIN_HI       = 12'h018;
  localparam logic [11:0] REG_FW_DONE      = 12'h020;
  localparam logic [11:0] REG_FW_SELECT    = 12'h024;
  localparam logic [11:0] REG_FW_DATA      = 12'h028;
  localparam logic [11:0] REG_FW_INFO      = 12'h02C;
  localparam logic [11:0] REG_FW_ADDR_LO   = 12'h030;
  localparam logic [11:0] REG_FW_ADDR_HI   = 12'h034;
  localparam logic [11:0] REG_FW_KEEP      = 12'h038;
  localparam logic [11:0] REG_FW_ORIGIN    = 12'h03C;
  localparam logic [11:0] REG_FENCE_CLEAR  = 12'h040;
  localparam logic [11:0] REG_FENCE_STATUS = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h5241_4501;

  // line key: XOR fold of the 64-byte line number
  function automatic logic [KEY_W-1:0] line_key(input logic [41:0] line);
    line_key = line[11:0] ^ line[23:12] ^ line[35:24] ^ {6'd0, line[41:36]};
  endfunction

  function automatic logic is_firmware_op(input logic [3:0] op);
    is_firmware_op = (op == OP_FADD32) || (op == OP_MUL) || (op == OP_FMUL) || (op == OP_FMUL32);
  endfunction

endpackage
