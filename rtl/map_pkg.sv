// Shared sizes, field positions and codes of the map engine.
package map_pkg;

  // SIZING
  localparam int BANKS = 8;                          // banks per slice, 4 to 8
  localparam int ROWS = 128;                         // rows per SRAM
  localparam int SLICES = 8;
  localparam int REPLICA_DEPTH = (ROWS * BANKS) / 3; // D, words per per-CPU replica
  localparam int STRIPE_DEPTH = REPLICA_DEPTH;       // S, shared words per slice
  localparam int SHARED_DEPTH = SLICES * STRIPE_DEPTH;
  localparam int BANK_BITS = 3;
  localparam int ROW_BITS = 7;
  localparam int WORD_BITS = 10;                     // word within a slice, below 3 * D

  // Replica 1 of a summed read sits D words above replica 0
  localparam int REPLICA_BANK_STEP = REPLICA_DEPTH % BANKS;
  localparam int REPLICA_ROW_STEP = REPLICA_DEPTH / BANKS;

  // REQUEST WORD
  localparam int REQ_BITS = 96;
  localparam int REQ_OPCODE_HI = 95;
  localparam int REQ_OPCODE_LO = 93;
  localparam int REQ_MAP_HI = 92;
  localparam int REQ_MAP_LO = 89;
  localparam int REQ_CORE_HI = 88;
  localparam int REQ_CORE_LO = 85;
  localparam int REQ_INDEX_HI = 84;
  localparam int REQ_INDEX_LO = 73;
  localparam int REQ_TAG_HI = 72;
  localparam int REQ_TAG_LO = 64;

  // RESPONSE WORD
  localparam int RSP_BITS = 80;
  localparam int RSP_STATUS_HI = 79;
  localparam int RSP_STATUS_LO = 77;
  localparam int RSP_CORE_HI = 76;
  localparam int RSP_CORE_LO = 73;
  localparam int RSP_TAG_HI = 72;
  localparam int RSP_TAG_LO = 64;

  // DESCRIPTOR IN A CONFIG OPERAND
  localparam int CFG_BASE_HI = 11;
  localparam int CFG_BASE_LO = 0;
  localparam int CFG_LENGTH_HI = 27;
  localparam int CFG_LENGTH_LO = 16;
  localparam int CFG_PER_CPU = 32;
  localparam int CFG_VALID = 63;

  // OPCODES
  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_UPDATE = 3'd1;
  localparam logic [2:0] OP_FETCH_ADD = 3'd2;
  localparam logic [2:0] OP_SUM_LOOKUP = 3'd3;
  localparam logic [2:0] OP_CONFIG = 3'd4;

  // STATUS CODES
  localparam logic [2:0] ST_OK = 3'd0;
  localparam logic [2:0] ST_RANGE = 3'd1;
  localparam logic [2:0] ST_NO_MAP = 3'd2;
  localparam logic [2:0] ST_NOT_PERCPU = 3'd3;
  localparam logic [2:0] ST_BAD_OPCODE = 3'd4;
  localparam logic [2:0] ST_CONFIG_REJECTED = 3'd5;

  // OPERATION KINDS ON THE SPINE
  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_FETCH_ADD = 2'd2;
  localparam logic [1:0] KIND_SUM = 2'd3;

  // RESET AND LATENCY
  localparam int SWEEP_CYCLES = ROWS;
  localparam int READY_EDGE = 140;                   // ready register set at this edge after release
  localparam int SLICE_LATENCY = 6;                  // slice port in to port out

endpackage
