module bank_lookup
  import dir_pkg::*;
#(
  parameter int RECORD_W = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // input register
  input  logic                    in_valid,
  input  logic                    in_port,
  input  logic [REQ_W-1:0]        in_data,

  // in-flight table operations
  input  logic                    entry_op_ready,
  input  logic                    entry_op_apply,
  input  logic [ENTRY_W-1:0]      entry_op_entry,
  input  logic [7:0]              entry_op_opcode,
  input  logic [AGENT_W-1:0]      entry_op_agent,
  input  logic [TXID_W-1:0]       entry_op_txid,
  input  logic                    entry_op_port,
  input  logic                    entry_op_silent,
  input  logic [SET_W-1:0]        entry_op_set,
  input  logic [TAG_W-1:0]        entry_op_tag,
  input  logic [1:0]              entry_op_apply_kind,
  input  logic [WAY_W-1:0]        entry_op_way,
  input  logic [INDEX_W-1:0]      entry_op_index,

  // recall table operations
  input  logic                    slot_op_ready,
  input  logic                    slot_op_apply,
  input  logic [RECORD_W-1:0]     slot_op_record,
  input  logic [SLOT_W-1:0]       slot_op_slot,
  input  logic [SET_W-1:0]        slot_op_set,
  input  logic [WAY_W-1:0]        slot_op_way,

  input  logic                    internal_allowed,
  input  logic                    clearing,
  input  logic [SET_W-1:0]        clear_addr,

  output logic                    issue_entry,
  output logic [ENTRY_W-1:0]      issue_entry_id,
  output logic                    issue_slot,
  output logic [RECORD_W-1:0]     issue_record,
  output logic                    held_entry,
  output logic                    held_record,

  // write buffer
  output logic [SET_W-1:0]        lookup_set,
  input  logic [3:0]              forward_hit,
  input  logic [3:0][127:0]       forward_word,
  input  logic                    drain_valid,
  input  logic [SET_W-1:0]        drain_set,
  input  logic [1:0]              drain_sram,
  input  logic [127:0]            drain_word,
  output logic                    drain_fire,

  // srams
  output logic [3:0]              sram_enable,
  output logic [3:0]              sram_write,
  output logic [3:0][SET_W-1:0]   sram_addr,
  output logic [3:0][127:0]       sram_wdata,
  input  logic [3:0][127:0]       sram_rdata,

  // in-flight line compare
  output logic [SET_W-1:0]        match_set,
  output logic [TAG_W-1:0]        match_tag,

  // decision's word
  input  logic                    decision_write,
  input  logic [WAY_W-1:0]        decision_way,
  input  logic                    decision_way_valid,
  input  logic [127:0]            decision_word,

  // cycle 4
  output logic                    op_valid,
  output logic                    op_request,
  output logic                    op_vector_read,
  output logic                    op_replay,
  output logic                    op_apply,
  output logic                    op_recall_read,
  output logic                    op_recall_apply,
  output logic [ENTRY_W-1:0]      op_entry,
  output logic [SLOT_W-1:0]       op_slot,
  output logic [RECORD_W-1:0]     op_record,
  output logic [7:0]              op_opcode,
  output logic [AGENT_W-1:0]      op_agent,
  output logic [TXID_W-1:0]       op_txid,
  output logic                    op_port,
  output logic                    op_silent,
  output logic                    op_read_shared,
  output logic                    op_read_own,
  output logic                    op_release,
  output logic                    op_write_back,
  output logic                    op_bad_agent,
  output logic [SET_W-1:0]        op_set,
  output logic [TAG_W-1:0]        op_tag,
  output logic                    op_tag_parity,
  output logic [1:0]              op_apply_kind,
  output logic [WAY_W-1:0]        op_way,
  output logic [INDEX_W-1:0]      op_index,
  output logic [3:0][127:0]       set_words,
  output logic                    set_hit,
  output logic [WAY_W-1:0]        set_hit_way,
  output logic [17:1]             set_hit_entry,
  output logic [WAYS-1:0]         set_valid,
  output logic                    set_parity_bad,
  output logic                    last_write,
  output logic [WAY_W-1:0]        last_way,
  output logic                    last_way_valid,
  output logic [127:0]            last_word,
  output logic                    last_same_set,
  output logic                    last_same_line,

  output logic                    stage2_valid,
  output logic                    stage2_request,
  output logic                    stage3_valid,
  output logic                    stage3_request
);

  // an operation of the bank's own, picked ahead and held until a free cycle takes it
  logic                   use_internal;
  logic                   internal_valid;
  logic                   internal_replay;
  logic                   internal_apply;
  logic                   internal_recall_read;
  logic                   internal_recall_apply;
  logic [ENTRY_W-1:0]     internal_entry;
  logic [SLOT_W-1:0]      internal_slot;
  logic [RECORD_W-1:0]    internal_record;
  logic [7:0]             internal_opcode;
  logic [AGENT_W-1:0]     internal_agent;
  logic [TXID_W-1:0]      internal_txid;
  logic                   internal_port;
  logic                   internal_silent;
  logic [SET_W-1:0]       internal_set;
  logic [TAG_W-1:0]       internal_tag;
  logic [1:0]             internal_apply_kind;
  logic [WAY_W-1:0]       internal_way;
  logic [INDEX_W-1:0]     internal_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      internal_valid <= 1'b0;
      internal_replay <= 1'b0;
      internal_apply <= 1'b0;
      internal_recall_read <= 1'b0;
      internal_recall_apply <= 1'b0;
      internal_entry <= '0;
      internal_slot <= '0;
      internal_record <= '0;
      internal_opcode <= '0;
      internal_agent <= '0;
      internal_txid <= '0;
      internal_port <= 1'b0;
      internal_silent <= 1'b0;
      internal_set <= '0;
      internal_tag <= '0;
      internal_apply_kind <= '0;
      internal_way <= '0;
      internal_index <= '0;
    end else if (!internal_valid || use_internal) begin
      internal_valid <= slot_op_ready | entry_op_ready;
      internal_replay <= ~slot_op_ready & entry_op_ready & ~entry_op_apply;
      internal_apply <= ~slot_op_ready & entry_op_ready & entry_op_apply;
      internal_recall_read <= slot_op_ready & ~slot_op_apply;
      internal_recall_apply <= slot_op_ready & slot_op_apply;
      internal_entry <= entry_op_entry;
      internal_slot <= slot_op_slot;
      internal_record <= slot_op_record;
      internal_opcode <= entry_op_opcode;
      internal_agent <= entry_op_agent;
      internal_txid <= entry_op_txid;
      internal_port <= entry_op_port;
      internal_silent <= entry_op_silent;
      internal_set <= slot_op_ready ? slot_op_set : entry_op_set;
      internal_tag <= entry_op_tag;
      internal_apply_kind <= entry_op_apply_kind;
      internal_way <= slot_op_ready ? slot_op_way : entry_op_way;
      internal_index <= entry_op_index;
    end
  end

  // cycle 2
  request_t request;
  logic [SET_W-1:0] stage2_set;
  logic [TAG_W-1:0] stage2_tag;

  assign request = in_data;
  assign use_internal = ~in_valid & internal_valid & internal_allowed & ~clearing;
  assign stage2_valid = in_valid | use_internal;
  assign stage2_request = in_valid;
  assign stage2_set = in_valid ? request.addr[9:2] : internal_set;
  assign stage2_tag = in_valid ? request.addr[41:10] : internal_tag;
  assign lookup_set = stage2_set;

  assign issue_entry = use_internal & (internal_replay | internal_apply);
  assign issue_entry_id = internal_entry;
  assign issue_slot = use_internal & (internal_recall_read | internal_recall_apply);
  assign issue_record = internal_record;
  assign held_entry = internal_valid & (internal_replay | internal_apply);
  assign held_record = internal_valid & (internal_recall_read | internal_recall_apply);

  assign drain_fire = ~clearing & ~stage2_valid & drain_valid;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sram_enable[j] = clearing | stage2_valid | (drain_fire & drain_sram == 2'(j));
      sram_write[j] = clearing | (drain_fire & drain_sram == 2'(j));
      sram_wdata[j] = clearing ? '0 : drain_word;
      if (clearing) begin
        sram_addr[j] = clear_addr;
      end else if (stage2_valid) begin
        sram_addr[j] = stage2_set;
      end else begin
        sram_addr[j] = drain_set;
      end
    end
  end

  // cycle 3 registers
  logic                   p3_valid;
  logic                   p3_request;
  logic                   p3_replay;
  logic                   p3_apply;
  logic                   p3_recall_read;
  logic                   p3_recall_apply;
  logic [ENTRY_W-1:0]     p3_entry;
  logic [SLOT_W-1:0]      p3_slot;
  logic [RECORD_W-1:0]    p3_record;
  logic [7:0]             p3_opcode;
  logic [AGENT_W-1:0]     p3_agent;
  logic [TXID_W-1:0]      p3_txid;
  logic                   p3_port;
  logic                   p3_silent;
  logic [SET_W-1:0]       p3_set;
  logic [TAG_W-1:0]       p3_tag;
  logic                   p3_tag_parity;
  logic [1:0]             p3_apply_kind;
  logic [WAY_W-1:0]       p3_way;
  logic [INDEX_W-1:0]     p3_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_request <= 1'b0;
      p3_replay <= 1'b0;
      p3_apply <= 1'b0;
      p3_recall_read <= 1'b0;
      p3_recall_apply <= 1'b0;
      p3_entry <= '0;
      p3_slot <= '0;
      p3_record <= '0;
      p3_opcode <= '0;
      p3_agent <= '0;
      p3_txid <= '0;
      p3_port <= 1'b0;
      p3_silent <= 1'b0;
      p3_set <= '0;
      p3_tag <= '0;
      p3_tag_parity <= 1'b0;
      p3_apply_kind <= '0;
      p3_way <= '0;
      p3_index <= '0;
    end else begin
      p3_valid <= stage2_valid;
      p3_request <= in_valid;
      p3_replay <= use_internal & internal_replay;
      p3_apply <= use_internal & internal_apply;
      p3_recall_read <= use_internal & internal_recall_read;
      p3_recall_apply <= use_internal & internal_recall_apply;
      p3_entry <= internal_entry;
      p3_slot <= internal_slot;
      p3_record <= internal_record;
      p3_opcode <= in_valid ? request.opcode : internal_opcode;
      p3_agent <= in_valid ? request.agent : internal_agent;
      p3_txid <= in_valid ? request.txid : internal_txid;
      p3_port <= in_valid ? in_port : internal_port;
      p3_silent <= ~in_valid & internal_silent;
      p3_set <= stage2_set;
      p3_tag <= stage2_tag;
      p3_tag_parity <= ^stage2_tag;
      p3_apply_kind <= internal_apply_kind;
      p3_way <= internal_way;
      p3_index <= internal_index;
    end
  end

  assign stage3_valid = p3_valid;
  assign stage3_request = p3_request;
  assign match_set = p3_set;
  assign match_tag = p3_tag;

  // previous decision's word
  logic [SET_W-1:0] last_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      last_set <= '0;
      last_way <= '0;
      last_way_valid <= 1'b0;
      last_word <= '0;
    end else begin
      last_write <= decision_write;
      last_set <= op_set;
      last_way <= decision_way;
      last_way_valid <= decision_way_valid;
      last_word <= decision_word;
    end
  end

  // cycle 3 merge, compare and parity
  logic [3:0][127:0]    words;
  logic [WAYS-1:0][63:0] ways;
  logic [WAYS-1:0]      way_valid;
  logic [WAYS-1:0]      way_match;
  logic [WAYS-1:0]      way_parity;
  logic [WAYS-1:0]      way_vector;
  logic [WAY_W-1:0]     hit_way;
  logic [17:1]          hit_entry;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (last_write && last_set == p3_set && last_way[2:1] == 2'(j)) begin
        words[j] = last_word;
      end else if (forward_hit[j]) begin
        words[j] = forward_word[j];
      end else begin
        words[j] = sram_rdata[j];
      end
    end
    for (int k = 0; k < WAYS; k++) begin
      ways[k] = words[k / 2][64 * (k % 2) +: 64];
      way_valid[k] = ways[k][17:16] != STATE_INVALID;
      way_match[k] = way_valid[k] && ways[k][49:18] == p3_tag;
      way_parity[k] = ^ways[k];
      way_vector[k] = ways[k][15];
    end
    hit_way = '0;
    hit_entry = '0;
    for (int k = 0; k < WAYS; k++) begin
      if (way_match[k]) begin
        hit_way = WAY_W'(k);
      end
      hit_entry = hit_entry | (ways[k][17:1] & {17{way_match[k]}});
    end
  end

  // cycle 4 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_request <= 1'b0;
      op_vector_read <= 1'b0;
      op_replay <= 1'b0;
      op_apply <= 1'b0;
      op_recall_read <= 1'b0;
      op_recall_apply <= 1'b0;
      op_entry <= '0;
      op_slot <= '0;
      op_record <= '0;
      op_opcode <= '0;
      op_agent <= '0;
      op_txid <= '0;
      op_port <= 1'b0;
      op_silent <= 1'b0;
      op_read_shared <= 1'b0;
      op_read_own <= 1'b0;
      op_release <= 1'b0;
      op_write_back <= 1'b0;
      op_bad_agent <= 1'b0;
      op_set <= '0;
      op_tag <= '0;
      op_tag_parity <= 1'b0;
      op_apply_kind <= '0;
      op_way <= '0;
      op_index <= '0;
      set_words <= '0;
      set_hit <= 1'b0;
      set_hit_way <= '0;
      set_hit_entry <= '0;
      set_valid <= '0;
      set_parity_bad <= 1'b0;
      last_same_set <= 1'b0;
      last_same_line <= 1'b0;
    end else begin
      op_valid <= p3_valid;
      op_request <= p3_request;
      op_vector_read <= (p3_request | p3_replay) & p3_opcode == OP_READ_SHARED & |(way_match & way_vector);
      op_replay <= p3_replay;
      op_apply <= p3_apply;
      op_recall_read <= p3_recall_read;
      op_recall_apply <= p3_recall_apply;
      op_entry <= p3_entry;
      op_slot <= p3_slot;
      op_record <= p3_record;
      op_opcode <= p3_opcode;
      op_agent <= p3_agent;
      op_txid <= p3_txid;
      op_port <= p3_port;
      op_silent <= p3_silent;
      op_read_shared <= p3_opcode == OP_READ_SHARED;
      op_read_own <= p3_opcode == OP_READ_OWN;
      op_release <= p3_opcode == OP_EVICT_CLEAN || p3_opcode == OP_WRITE_BACK;
      op_write_back <= p3_opcode == OP_WRITE_BACK;
      op_bad_agent <= p3_agent >= AGENT_W'(AGENTS);
      op_set <= p3_set;
      op_tag <= p3_tag;
      op_tag_parity <= p3_tag_parity;
      op_apply_kind <= p3_apply_kind;
      op_way <= p3_way;
      op_index <= p3_index;
      set_words <= words;
      set_hit <= |way_match;
      set_hit_way <= hit_way;
      set_hit_entry <= hit_entry;
      set_valid <= way_valid;
      set_parity_bad <= |way_parity;
      last_same_set <= op_valid && op_set == p3_set;
      last_same_line <= op_valid && (op_request || op_replay || op_apply) && op_set == p3_set && op_tag == p3_tag;
    end
  end

endmodule
