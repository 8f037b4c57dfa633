// Internal types and sizes of the engine pipeline.
package hle_engine_pkg;

  import hle_pkg::*;

  // SIZES
  localparam int ENTRY_W   = 5;                   // lock entry number, up to 32 entries
  localparam int COUNT_W   = 6;                   // kick count, 1 to KICK_LIMIT
  localparam int SLOT_ID_W = 6;                   // key buffer slot
  localparam int LAT_W     = 6;
  localparam int SLOTS     = CHANNELS * SLOTS_PER_BUCKET;

  // PASS KINDS
  // Ingress opcodes map onto the first four kinds unchanged.
  localparam logic [2:0] KIND_SEARCH = {1'b0, OP_SEARCH};
  localparam logic [2:0] KIND_INSERT = {1'b0, OP_INSERT};
  localparam logic [2:0] KIND_DELETE = {1'b0, OP_DELETE};
  localparam logic [2:0] KIND_ERROR  = {1'b0, OP_RESERVED};
  localparam logic [2:0] KIND_KICK   = 3'd4;

  typedef struct packed {
    logic [2:0]          kind;
    logic [KEY_W-1:0]    key;
    logic [RESULT_W-1:0] result;
    logic [TAG_W-1:0]    tag;
    logic [ENTRY_W-1:0]  entry;
    logic [COUNT_W-1:0]  count;
    logic [1:0]          source;                  // channel the victim was displaced from
  } pass_t;

  typedef struct packed {
    logic [KEY_W-1:0]    key;
    logic [ENTRY_W-1:0]  entry;
    logic [COUNT_W-1:0]  count;
    logic [1:0]          source;
  } task_t;

  typedef struct packed {
    logic [AGE_W-1:0]    age;
    logic                valid;
    logic [RESULT_W-1:0] result;
    logic [KEY_W-1:0]    key;
  } slot_t;

  typedef struct packed {
    logic [STASH_SET_W-1:0] set;
    logic [TAG_W-1:0]    tag;
    logic [KEY_W-1:0]    key;
    logic [2:0]          kind;
  } buffered_t;

  // LOWEST SET BIT
  // Written as a prefix OR, which synthesis balances into a tree. The two's complement
  // form would map to a carry chain.
  function automatic logic [31:0] lowest_one(input logic [31:0] request);
    logic [31:0] pick;
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 32; i++) begin
      pick[i] = request[i] & !seen;
      seen |= request[i];
    end
    return pick;
  endfunction

  // BITS ABOVE THE LOWEST SET BIT
  function automatic logic [31:0] bits_above(input logic [31:0] pick);
    logic [31:0] above;
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 32; i++) begin
      above[i] = seen;
      seen |= pick[i];
    end
    return above;
  endfunction

endpackage
