package dir_pkg;

  // sizes
  localparam int AGENTS = 48;
  localparam int ADDR_W = 42;
  localparam int TAG_W = 32;
  localparam int SET_W = 8;
  localparam int WAY_W = 3;
  localparam int WAYS = 8;
  localparam int AGENT_W = 6;
  localparam int TXID_W = 16;
  localparam int INDEX_W = 10;
  localparam int VECTORS = 1024;
  localparam int SLOTS = 8;
  localparam int SLOT_W = 3;
  localparam int ENTRY_W = 5;
  localparam int COUNT_W = 6;

  // scan chains per level
  localparam int BANK_CHAINS = 14;
  localparam int POOL_CHAINS = 12;
  localparam int TOP_CHAINS = 24;
  localparam int SCAN_CHAINS = 4 * BANK_CHAINS + POOL_CHAINS + TOP_CHAINS;

  // external channel widths
  localparam int REQ_W = 72;
  localparam int RSP_W = 32;
  localparam int SNP_W = 80;
  localparam int ACK_W = 16;
  localparam int MH_W = 56;

  // buffer depths behind the credits
  localparam int REQ_QUEUE_DEPTH = 8;
  localparam int ACK_CREDITS = 4;
  localparam int BANK_LATE_CREDITS = 2;
  localparam int BANK_SNP_CREDITS = 2;
  localparam int POOL_SNP_CREDITS = 2;
  localparam int PQ_CREDITS = 4;
  localparam int HINT_QUEUE_DEPTH = 8;

  // request opcodes
  localparam logic [7:0] OP_READ_SHARED = 8'h01;
  localparam logic [7:0] OP_READ_OWN = 8'h02;
  localparam logic [7:0] OP_EVICT_CLEAN = 8'h03;
  localparam logic [7:0] OP_WRITE_BACK = 8'h04;
  localparam logic [7:0] OP_CONFIG_WRITE = 8'h10;

  // configuration registers
  localparam logic [7:0] CFG_WATERMARK = 8'h00;
  localparam logic [10:0] WATERMARK_RESET = 11'd8;

  // response status
  localparam logic [3:0] ST_DONE = 4'h0;
  localparam logic [3:0] ST_SHARED_MEM = 4'h1;
  localparam logic [3:0] ST_OWN_MEM = 4'h2;
  localparam logic [3:0] ST_SHARED_FWD = 4'h3;
  localparam logic [3:0] ST_OWN_FWD = 4'h4;
  localparam logic [3:0] ST_DONE_STALE = 4'h5;
  localparam logic [3:0] ST_ERR_OPCODE = 4'h8;
  localparam logic [3:0] ST_ERR_AGENT = 4'h9;
  localparam logic [3:0] ST_ERR_CONFIG = 4'hA;
  localparam logic [3:0] ST_ERR_PARITY = 4'hB;

  // snoop kinds
  localparam logic [1:0] SNP_INVALIDATE = 2'd0;
  localparam logic [1:0] SNP_FORWARD_SHARED = 2'd1;
  localparam logic [1:0] SNP_FORWARD_OWN = 2'd2;
  localparam logic [1:0] SNP_INVALIDATE_OWNER = 2'd3;

  // acknowledgment kinds
  localparam logic [1:0] ACK_INVALIDATED = 2'd0;
  localparam logic [1:0] ACK_WITH_DATA = 2'd1;
  localparam logic [1:0] ACK_FORWARDED = 2'd2;

  // tracker unit field
  localparam logic [2:0] TRACK_POOL = 3'd4;

  // entry states
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED = 2'd1;
  localparam logic [1:0] STATE_OWNED = 2'd2;

  // pool operations
  localparam logic [2:0] PQ_ALLOC = 3'd1;
  localparam logic [2:0] PQ_ADD = 3'd2;
  localparam logic [2:0] PQ_REMOVE = 3'd3;
  localparam logic [2:0] PQ_INVALIDATE_ALL = 3'd4;
  localparam logic [2:0] PQ_FREE = 3'd5;

  // pool messages to a bank
  localparam logic [3:0] PR_GRANT = 4'd1;
  localparam logic [3:0] PR_ALLOC_RETRY = 4'd2;
  localparam logic [3:0] PR_ADD_DONE = 4'd3;
  localparam logic [3:0] PR_ADD_RETRY = 4'd4;
  localparam logic [3:0] PR_REMOVE_DONE = 4'd5;
  localparam logic [3:0] PR_REMOVE_RETRY = 4'd6;
  localparam logic [3:0] PR_INVALIDATE_DONE = 4'd7;
  localparam logic [3:0] PR_INVALIDATE_RETRY = 4'd8;
  localparam logic [3:0] PR_RECALL_BLOCK = 4'd9;
  localparam logic [3:0] PR_RECALL_DONE = 4'd10;
  localparam logic [3:0] PR_WAKE = 4'd11;

  // no agent, as the exception of an invalidate-all
  localparam logic [5:0] AGENT_NONE = 6'd63;

  typedef struct packed {
    logic [7:0] opcode;
    logic [ADDR_W-1:0] addr;
    logic [AGENT_W-1:0] agent;
    logic [TXID_W-1:0] txid;
  } request_t;

  typedef struct packed {
    logic [TXID_W-1:0] txid;
    logic [AGENT_W-1:0] agent;
    logic [3:0] status;
    logic [AGENT_W-1:0] source;
  } response_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [AGENT_W-1:0] target;
    logic [ADDR_W-1:0] addr;
    logic [AGENT_W-1:0] requester;
    logic [TXID_W-1:0] txid;
    logic [7:0] tracker;
  } snoop_t;

  typedef struct packed {
    logic [7:0] tracker;
    logic [AGENT_W-1:0] agent;
    logic [1:0] kind;
  } ack_t;

  typedef struct packed {
    logic [7:0] opcode;
    logic [ADDR_W-1:0] addr;
    logic [AGENT_W-1:0] agent;
  } hint_t;

  // one way of a bank set, 64 bits with 14 unused
  typedef struct packed {
    logic [13:0] unused;
    logic [TAG_W-1:0] tag;
    logic [1:0] state;
    logic vector_mode;
    logic [13:0] payload;
    logic parity;
  } way_t;

  // pointer-mode payload: {valid0, agent0, valid1, agent1}; vector mode: payload[9:0] is the index

  // pool word, 64 bits
  typedef struct packed {
    logic [1:0] unused;
    logic [1:0] back_bank;
    logic [SET_W-1:0] back_set;
    logic [WAY_W-1:0] back_way;
    logic [AGENTS-1:0] sharers;
    logic parity;
  } pool_word_t;

  // bank to pool operation
  typedef struct packed {
    logic [2:0] op;
    logic [ENTRY_W-1:0] entry;
    logic [INDEX_W-1:0] index;
    logic [AGENT_W-1:0] agent;
    logic [TXID_W-1:0] txid;
    logic port;
    logic respond;
    logic [ADDR_W-1:0] addr;
    logic [AGENT_W-1:0] agent_b;
    logic [AGENT_W-1:0] agent_c;
    logic [2:0] way;
  } pool_op_t;

  // pool to bank message
  typedef struct packed {
    logic [3:0] kind;
    logic [ENTRY_W-1:0] entry;
    logic [INDEX_W-1:0] index;
    logic [COUNT_W-1:0] count;
    logic [SLOT_W-1:0] slot;
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
    logic unused;
  } pool_msg_t;

  // bank answer to a recall block
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [TAG_W-1:0] tag;
  } recall_answer_t;

  // internal channel widths
  localparam int PQ_W = $bits(pool_op_t);
  localparam int PR_W = $bits(pool_msg_t);
  localparam int RCL_W = $bits(recall_answer_t);

endpackage
