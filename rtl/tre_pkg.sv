// Parameters and codes shared by every unit of the exact-match slice.
package tre_pkg;

  // Not every constant of the specification is used by the RTL itself.
  /* verilator lint_off UNUSEDPARAM */

  // SIZES
  parameter int BANKS  = 8;  // 7 to 9 must elaborate
  parameter int TABLES = 8;
  parameter int WAYS   = 8;
  parameter int VERSIONS = 2;
  parameter int ROWS   = 256;

  parameter int PORTS = 2;
  parameter int TABLE_WIDTH = 3;
  parameter int WAY_WIDTH   = 3;
  parameter int ROW_WIDTH   = 8;
  parameter int SLOT_WIDTH  = 4;  // bank number in a descriptor slot
  parameter int KEY_WIDTH    = 96;
  parameter int ACTION_WIDTH = 24;
  parameter int DATA_WIDTH   = 120;
  parameter int CODE_WIDTH   = 128;
  parameter int SYNDROME_WIDTH = 8;  // bit 7 is the overall parity q
  parameter int MACRO_WIDTH  = 64;
  parameter int HEADER_WIDTH = 512;

  parameter logic [SLOT_WIDTH-1:0] NO_BANK = 4'hF;

  // PIPELINE
  parameter int LOOKUP_LATENCY = 7;
  parameter int WINDOW_DEPTH   = 4;
  parameter int COPY_DEPTH     = 4;
  parameter int POINTER_WIDTH  = 9;  // copy pointer, 0 to 256

  // REGISTER RING
  parameter int FLIT_WIDTH     = 16;
  parameter int REG_WIDTH      = 16;
  parameter int ADDR_WIDTH     = 6;
  parameter int HOP_WIDTH      = 7;
  parameter int FLIT_RESPONSE  = 15;
  parameter int FLIT_CODE_HIGH = 14;
  parameter int FLIT_CODE_LOW  = 13;
  parameter int FLIT_HOP_HIGH  = 12;
  parameter int FLIT_HOP_LOW   = 6;

  // request opcodes
  parameter logic [1:0] OP_READ     = 2'd0;
  parameter logic [1:0] OP_WRITE    = 2'd1;
  parameter logic [1:0] OP_FETCH    = 2'd2;
  parameter logic [1:0] OP_RESERVED = 2'd3;

  // response status
  parameter logic [1:0] STATUS_DONE      = 2'd0;
  parameter logic [1:0] STATUS_BUSY      = 2'd1;
  parameter logic [1:0] STATUS_NOT_READY = 2'd2;
  parameter logic [1:0] STATUS_ERROR     = 2'd3;

  // REGISTER ADDRESSES
  parameter logic [ADDR_WIDTH-1:0] ADDR_DESC              = 6'h00;  // 0x00 to 0x1F
  parameter logic [ADDR_WIDTH-1:0] ADDR_ACTIVE            = 6'h20;
  parameter logic [ADDR_WIDTH-1:0] ADDR_COMMAND           = 6'h21;
  parameter logic [ADDR_WIDTH-1:0] ADDR_MIG_STATUS        = 6'h22;
  parameter logic [ADDR_WIDTH-1:0] ADDR_MIG_TARGET        = 6'h23;
  parameter logic [ADDR_WIDTH-1:0] ADDR_FLAGS             = 6'h24;
  parameter logic [ADDR_WIDTH-1:0] ADDR_CLEAN             = 6'h25;
  parameter logic [ADDR_WIDTH-1:0] ADDR_OWNED             = 6'h26;
  parameter logic [ADDR_WIDTH-1:0] ADDR_CONFIG            = 6'h27;
  parameter logic [ADDR_WIDTH-1:0] ADDR_CNT_CORRECTED     = 6'h28;
  parameter logic [ADDR_WIDTH-1:0] ADDR_CNT_UNCORRECTABLE = 6'h29;
  parameter logic [ADDR_WIDTH-1:0] ADDR_CNT_CONTENTION    = 6'h2A;
  parameter logic [ADDR_WIDTH-1:0] ADDR_CNT_DROPPED       = 6'h2B;

  // register reset values
  parameter logic [REG_WIDTH-1:0] DESC_RESET       = 16'hFFFF;
  parameter logic [REG_WIDTH-1:0] MIG_TARGET_RESET = 16'h3FC0;

  // COMMANDS
  parameter logic [1:0] CMD_MIGRATE = 2'd1;
  parameter logic [1:0] CMD_FLIP    = 2'd2;

  // RESULT CODES
  parameter int RESULT_WIDTH = 4;
  parameter logic [RESULT_WIDTH-1:0] RESULT_DONE            = 4'd0;
  parameter logic [RESULT_WIDTH-1:0] RESULT_ACTIVE_VERSION  = 4'd1;
  parameter logic [RESULT_WIDTH-1:0] RESULT_TABLE_BUSY      = 4'd2;
  parameter logic [RESULT_WIDTH-1:0] RESULT_BAD_BANK        = 4'd3;
  parameter logic [RESULT_WIDTH-1:0] RESULT_BANK_TWICE      = 4'd4;
  parameter logic [RESULT_WIDTH-1:0] RESULT_BANK_OWNED      = 4'd5;
  parameter logic [RESULT_WIDTH-1:0] RESULT_BANK_NOT_CLEAN  = 4'd6;
  parameter logic [RESULT_WIDTH-1:0] RESULT_SLOT_MOVED      = 4'd7;
  parameter logic [RESULT_WIDTH-1:0] RESULT_WAY_UNUSED      = 4'd8;
  parameter logic [RESULT_WIDTH-1:0] RESULT_NO_DST          = 4'd9;
  parameter logic [RESULT_WIDTH-1:0] RESULT_VERSIONS_DIFFER = 4'd10;
  parameter logic [RESULT_WIDTH-1:0] RESULT_ENGINE_BUSY     = 4'd11;
  parameter logic [RESULT_WIDTH-1:0] RESULT_BAD_COMMAND     = 4'd12;

  // ENGINE STATES
  parameter int STATE_WIDTH = 3;
  parameter logic [STATE_WIDTH-1:0] STATE_IDLE  = 3'd0;
  parameter logic [STATE_WIDTH-1:0] STATE_WAIT  = 3'd1;
  parameter logic [STATE_WIDTH-1:0] STATE_COPY  = 3'd2;
  parameter logic [STATE_WIDTH-1:0] STATE_DRAIN = 3'd3;

  /* verilator lint_on UNUSEDPARAM */

endpackage
