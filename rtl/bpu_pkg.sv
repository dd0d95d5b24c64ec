package bpu_pkg;

  // addresses
  localparam int PC_BITS = 46;
  localparam int BLOCK_BITS = 43;
  localparam int SLOT_BITS = 3;

  // queue
  localparam int QUEUE_ENTRIES = 32;
  localparam int INDEX_BITS = 5;
  localparam int POINTER_BITS = 6;
  localparam int ENTRY_BITS = 92;

  // branch types
  localparam logic [2:0] TYPE_NONE = 3'd0;
  localparam logic [2:0] TYPE_COND = 3'd1;
  localparam logic [2:0] TYPE_JUMP = 3'd2;
  localparam logic [2:0] TYPE_CALL = 3'd3;
  localparam logic [2:0] TYPE_RET = 3'd4;
  localparam logic [2:0] TYPE_IJUMP = 3'd5;
  localparam logic [2:0] TYPE_ICALL = 3'd6;

  // main BTB
  localparam int BTB_WAYS = 4;
  localparam int BTB_TAG_BITS = 11;
  localparam int ROW_BITS = 8;

  // indirect tables
  localparam int IND_TABLES = 4;
  localparam int IND_TAG_BITS = 14;
  localparam int IND_INDEX_BITS = 9;

  // path history
  localparam int PATH_ENTRIES = 256;
  localparam int HEAD_BITS = 8;

  // return stack
  localparam int RAS_ENTRIES = 32;
  localparam int RAS_POINTER_BITS = 5;

  // L0 target buffer
  localparam int L0_TAG_BITS = 16;

  // event counters
  localparam int EVENTS = 8;

  function automatic logic is_indirect(input logic [2:0] kind);
    return kind == TYPE_IJUMP || kind == TYPE_ICALL;
  endfunction

  function automatic logic is_call(input logic [2:0] kind);
    return kind == TYPE_CALL || kind == TYPE_ICALL;
  endfunction

endpackage
