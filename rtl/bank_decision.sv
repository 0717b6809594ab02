module bank_decision
  import dir_pkg::*;
#(
  parameter int INFLIGHT = 16,
  parameter int RECORDS = 2 * SLOTS,
  parameter int DEPW = INFLIGHT + RECORDS
) (
  input  logic [1:0]                     bank_id,

  // operation in cycle 4
  input  logic                           op_valid,
  input  logic                           op_request,
  input  logic                           op_replay,
  input  logic                           op_apply,
  input  logic                           op_recall_read,
  input  logic                           op_recall_apply,
  input  logic [ENTRY_W-1:0]             op_entry,
  input  logic [SLOT_W-1:0]              op_slot,
  input  logic [7:0]                     op_opcode,
  input  logic [AGENT_W-1:0]             op_agent,
  input  logic [TXID_W-1:0]              op_txid,
  input  logic                           op_port,
  input  logic                           op_silent,
  input  logic                           op_read_shared,
  input  logic                           op_read_own,
  input  logic                           op_release,
  input  logic                           op_write_back,
  input  logic                           op_bad_agent,
  input  logic [SET_W-1:0]               op_set,
  input  logic [TAG_W-1:0]               op_tag,
  input  logic                           op_tag_parity,
  input  logic [1:0]                     op_apply_kind,
  input  logic [WAY_W-1:0]               op_way,
  input  logic [INDEX_W-1:0]             op_index,

  // set as read in cycle 3
  input  logic [3:0][127:0]              set_words,
  input  logic                           set_hit,
  input  logic [WAY_W-1:0]               set_hit_way,
  input  logic [17:1]                    set_hit_entry,
  input  logic [WAYS-1:0]                set_valid,
  input  logic                           set_parity_bad,

  // previous decision's word
  input  logic                           last_write,
  input  logic [WAY_W-1:0]               last_way,
  input  logic                           last_way_valid,
  input  logic [127:0]                   last_word,
  input  logic                           last_same_set,
  input  logic                           last_same_line,
  input  logic [INFLIGHT-1:0]            last_touch,

  // in-flight table
  input  logic [INFLIGHT-1:0]            entry_valid,
  input  logic [INFLIGHT-1:0]            entry_retire,
  input  logic [INFLIGHT-1:0]            entry_claim,
  input  logic [INFLIGHT-1:0][WAY_W-1:0] entry_way,
  input  logic [INFLIGHT-1:0]            entry_waiting,
  input  logic [INFLIGHT-1:0]            entry_add_pending,
  input  logic [INFLIGHT-1:0]            entry_remove_pending,
  input  logic [INFLIGHT-1:0]            entry_alloc_group,
  input  logic [INFLIGHT-1:0]            entry_same_line,
  input  logic [INFLIGHT-1:0]            entry_same_set,
  input  logic [ENTRY_W-1:0]             free_entry,

  // recall table
  input  logic [RECORDS-1:0]             record_valid,
  input  logic [RECORDS-1:0][SET_W-1:0]  record_set,
  input  logic [RECORDS-1:0][WAY_W-1:0]  record_way,
  input  logic                           quiet,

  input  logic [WAY_W-1:0]               victim_pointer,
  input  logic                           pool_direct_ok,

  // word write
  output logic                           write,
  output logic [WAY_W-1:0]               write_way,
  output logic                           write_way_valid,
  output logic [127:0]                   write_word,

  // messages out
  output logic                           response_valid,
  output logic [RSP_W-1:0]               response_data,
  output logic                           hint_valid,
  output logic [MH_W-1:0]                hint_data,
  output logic                           pool_valid,
  output logic [PQ_W-1:0]                pool_data,
  output logic                           recall_answer_valid,
  output logic [RCL_W-1:0]               recall_answer_data,
  output logic                           slot_answered,
  output logic                           slot_applied,

  output logic                           victim_pointer_write,
  output logic [WAY_W-1:0]               victim_pointer_next,

  // entry load
  output logic                           load,
  output logic                           load_apply_done,
  output logic [ENTRY_W-1:0]             load_entry,
  output logic                           load_wait,
  output logic                           load_wait_any,
  output logic [DEPW-1:0]                load_dep,
  output logic [1:0]                     load_snoop_todo,
  output logic [1:0]                     load_acks,
  output logic                           load_pool_todo,
  output logic                           load_pool_wait,
  output logic                           load_apply_todo,
  output logic                           load_response_todo,
  output logic                           load_response_early,
  output logic [2:0]                     load_opcode,
  output logic                           load_silent,
  output logic [WAY_W-1:0]               load_way,
  output logic                           load_claim,
  output logic                           load_evict,
  output logic [TAG_W-1:0]               load_victim_tag,
  output logic [1:0]                     load_snoop_kind,
  output logic [AGENT_W-1:0]             load_target0,
  output logic [AGENT_W-1:0]             load_target1,
  output logic [2:0]                     load_pool_op,
  output logic [INDEX_W-1:0]             load_index,
  output logic [3:0]                     load_status,
  output logic [1:0]                     load_apply_kind
);

  localparam logic [1:0] APPLY_GRANT = 2'd0;
  localparam logic [1:0] APPLY_OWN = 2'd1;
  localparam logic [1:0] APPLY_EVICT = 2'd2;
  localparam logic [1:0] APPLY_ZERO = 2'd3;

  localparam logic [1:0] TARGET_HIT = 2'd0;
  localparam logic [1:0] TARGET_FREE = 2'd1;
  localparam logic [1:0] TARGET_OP = 2'd2;

  // patch the set with the previous decision
  logic             patch;
  logic [3:0][127:0] words;
  logic [WAYS-1:0][63:0] ways;
  logic [WAYS-1:0]  valid;
  logic [17:1]      last_value;

  always_comb begin
    patch = last_write & last_same_set;
    valid = set_valid;
    for (int j = 0; j < 4; j++) begin
      if (patch && last_way[2:1] == j[1:0]) begin
        words[j] = last_word;
      end else begin
        words[j] = set_words[j];
      end
    end
    if (patch) begin
      valid[last_way] = last_way_valid;
    end
    for (int k = 0; k < WAYS; k++) begin
      ways[k] = words[k / 2][64 * (k % 2) +: 64];
    end
    last_value = last_way[0] ? last_word[81:65] : last_word[17:1];
  end

  // hit of cycle 3, patched
  logic             hit;
  logic [WAY_W-1:0] hit_way;
  logic [17:1]      hit_entry;

  always_comb begin
    hit = set_hit;
    hit_way = set_hit_way;
    hit_entry = set_hit_entry;
    if (patch && last_same_line) begin
      hit = last_way_valid;
      hit_way = last_way;
      hit_entry = last_value;
    end else if (patch && set_hit && set_hit_way == last_way) begin
      hit = 1'b0;
    end
  end

  logic [1:0]         hit_state;
  logic               hit_vector;
  logic               pointer0_valid;
  logic [AGENT_W-1:0] pointer0;
  logic               pointer1_valid;
  logic [AGENT_W-1:0] pointer1;
  logic [INDEX_W-1:0] hit_index;

  assign hit_state = hit_entry[17:16];
  assign hit_vector = hit_entry[15];
  assign pointer0_valid = hit_entry[14];
  assign pointer0 = hit_entry[13:8];
  assign pointer1_valid = hit_entry[7];
  assign pointer1 = hit_entry[6:1];
  assign hit_index = hit_entry[10:1];

  // claims and blockers
  logic [INFLIGHT-1:0] self;
  logic [INFLIGHT-1:0] same_set;
  logic [INFLIGHT-1:0] same_line;
  logic [INFLIGHT-1:0] live;
  logic [INFLIGHT-1:0] set_claimants;
  logic [INFLIGHT-1:0] blockers;
  logic [RECORDS-1:0] record_in_set;
  logic [RECORDS-1:0] record_blockers;
  logic [WAYS-1:0]     claimed;
  logic [WAYS-1:0]     active_claimed;

  always_comb begin
    claimed = '0;
    active_claimed = '0;
    for (int e = 0; e < INFLIGHT; e++) begin
      self[e] = (op_replay | op_apply) & op_entry == ENTRY_W'(e);
      same_set[e] = last_touch[e] ? last_same_set : entry_same_set[e];
      same_line[e] = last_touch[e] ? last_same_line : entry_same_line[e];
      live[e] = entry_valid[e] & ~entry_retire[e] & ~self[e];
      set_claimants[e] = live[e] & entry_claim[e] & same_set[e];
      if (set_claimants[e]) begin
        claimed[entry_way[e]] = 1'b1;
        if (!entry_waiting[e]) begin
          active_claimed[entry_way[e]] = 1'b1;
        end
      end
      blockers[e] = live[e] & (same_line[e] | (hit & set_claimants[e] & entry_way[e] == hit_way));
      if (op_replay && entry_waiting[e]) begin
        blockers[e] = 1'b0;
      end
    end
    for (int r = 0; r < RECORDS; r++) begin
      record_in_set[r] = record_valid[r] & record_set[r] == op_set;
      if (record_in_set[r]) begin
        claimed[record_way[r]] = 1'b1;
        active_claimed[record_way[r]] = 1'b1;
      end
      record_blockers[r] = hit & record_in_set[r] & record_way[r] == hit_way;
    end
  end

  logic blocked;
  logic only_adds;
  logic only_removes;
  logic only_allocations;

  assign blocked = |blockers | |record_blockers;
  assign only_adds = ~|(blockers & ~entry_add_pending) & ~|record_blockers;
  assign only_removes = ~|(blockers & ~entry_remove_pending) & ~|record_blockers;
  assign only_allocations = ~|(blockers & ~entry_alloc_group) & ~|record_blockers;

  // free way and victim
  logic [WAYS-1:0]  free_ways;
  logic             free_found;
  logic [WAY_W-1:0] free_way;
  logic [WAYS-1:0]  candidates;
  logic [2*WAYS-1:0] rotated;
  logic             victim_found;
  logic [WAY_W-1:0] victim_way;
  logic [WAY_W-1:0] victim_offset;

  always_comb begin
    // a waiting request's claim only guards its line, which an invalid way no longer holds
    free_ways = ~valid & ~active_claimed;
    free_found = |free_ways;
    free_way = '0;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (free_ways[k]) begin
        free_way = WAY_W'(k);
      end
    end
    candidates = valid & ~claimed;
    rotated = {candidates, candidates} >> victim_pointer;
    victim_found = |candidates;
    victim_offset = '0;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (rotated[k]) begin
        victim_offset = WAY_W'(k);
      end
    end
    victim_way = victim_pointer + victim_offset;
  end

  logic [17:1]        victim_entry;
  logic [1:0]         victim_state;
  logic               victim_vector;
  logic [TAG_W-1:0]   victim_tag;

  assign victim_entry = ways[victim_way][17:1];
  assign victim_state = victim_entry[17:16];
  assign victim_vector = victim_entry[15];
  assign victim_tag = ways[victim_way][49:18];

  // request classes
  logic legal_opcode;
  logic listed;
  logic other0;
  logic other1;
  logic respond;
  logic late;

  assign legal_opcode = op_read_shared | op_read_own | op_release;
  assign listed = (pointer0_valid && pointer0 == op_agent) || (pointer1_valid && pointer1 == op_agent);
  assign other0 = pointer0_valid && pointer0 != op_agent;
  assign other1 = pointer1_valid && pointer1 != op_agent;
  assign respond = ~op_silent;
  assign late = op_replay & ~op_silent;

  // a write back from anyone but the owner carries data older than memory
  logic [3:0] done_status;

  assign done_status = (op_write_back && !(hit && hit_state == STATE_OWNED && pointer0 == op_agent)) ?
                       ST_DONE_STALE : ST_DONE;

  logic [ADDR_W-1:0] line_addr;

  assign line_addr = {op_tag, op_set, bank_id};

  // new way values
  function automatic logic [63:0] make_way(input logic [TAG_W-1:0] tag, input logic tag_parity,
                                           input logic [1:0] state, input logic vector_mode,
                                           input logic [13:0] payload);
    logic [63:0] value;
    value = '0;
    value[49:18] = tag;
    value[17:16] = state;
    value[15] = vector_mode;
    value[14:1] = payload;
    value[0] = tag_parity ^ (^state) ^ vector_mode ^ (^payload);
    return value;
  endfunction

  logic [13:0] single_pointer;
  logic [13:0] added_pointer;
  logic [13:0] cleared_pointers;
  logic        pointers_left;
  logic [13:0] shared_pair;

  always_comb begin
    single_pointer = {1'b1, op_agent, 1'b0, 6'd0};
    if (!pointer0_valid) begin
      added_pointer = {1'b1, op_agent, pointer1_valid, pointer1};
    end else begin
      added_pointer = {pointer0_valid, pointer0, 1'b1, op_agent};
    end
    cleared_pointers = {pointer0_valid & ~(pointer0 == op_agent), pointer0,
                        pointer1_valid & ~(pointer1 == op_agent), pointer1};
    pointers_left = cleared_pointers[13] | cleared_pointers[6];
    shared_pair = {1'b1, pointer0, 1'b1, op_agent};
  end

  // decision
  logic        response_now;
  logic [3:0]  response_status;
  logic [63:0] way_value;
  logic        pool_direct;
  logic        after_work;
  logic [1:0]  write_target;

  always_comb begin
    write = 1'b0;
    write_target = TARGET_HIT;
    way_value = '0;
    response_now = 1'b0;
    response_status = done_status;
    hint_valid = 1'b0;
    pool_direct = 1'b0;
    recall_answer_valid = 1'b0;
    slot_answered = 1'b0;
    slot_applied = 1'b0;
    victim_pointer_write = 1'b0;
    victim_pointer_next = victim_way + 3'd1;

    load = 1'b0;
    load_apply_done = 1'b0;
    load_entry = op_request ? free_entry : op_entry;
    load_wait = 1'b0;
    load_wait_any = 1'b0;
    load_dep = '0;
    load_snoop_todo = '0;
    load_acks = '0;
    load_pool_todo = 1'b0;
    load_pool_wait = 1'b0;
    load_apply_todo = 1'b0;
    load_response_todo = 1'b0;
    after_work = 1'b0;
    load_opcode = op_opcode[2:0];
    load_silent = op_silent;
    load_way = hit_way;
    load_claim = hit;
    load_evict = 1'b0;
    load_victim_tag = victim_tag;
    load_snoop_kind = SNP_INVALIDATE;
    load_target0 = pointer0;
    load_target1 = pointer1;
    load_pool_op = PQ_ADD;
    load_index = hit_index;
    load_status = done_status;
    load_apply_kind = APPLY_ZERO;

    if (!op_valid) begin
      load_entry = op_entry;
    end else if (op_recall_read) begin
      if (quiet) begin
        recall_answer_valid = 1'b1;
        slot_answered = 1'b1;
      end
    end else if (op_recall_apply) begin
      write = 1'b1;
      write_target = TARGET_OP;
      slot_applied = 1'b1;
    end else if (op_apply) begin
      load_apply_done = 1'b1;
      write_target = TARGET_OP;
      case (op_apply_kind)
        APPLY_GRANT: begin
          write = 1'b1;
          way_value = make_way(op_tag, op_tag_parity, STATE_SHARED, 1'b1, {4'd0, op_index});
        end
        APPLY_OWN: begin
          write = 1'b1;
          way_value = make_way(op_tag, op_tag_parity, STATE_OWNED, 1'b0, single_pointer);
          load_response_todo = 1'b1;
          load_status = ST_OWN_MEM;
        end
        APPLY_EVICT: begin
          write = 1'b1;
          way_value = make_way(op_tag, op_tag_parity, op_read_own ? STATE_OWNED : STATE_SHARED,
                               1'b0, single_pointer);
        end
        default: begin
          // another request of the line keeps the empty vector alive
          if (!(|(live & same_line))) begin
            write = 1'b1;
            load_pool_todo = 1'b1;
            load_pool_op = PQ_FREE;
            load_index = op_index;
          end
        end
      endcase
    end else if (op_request && !legal_opcode) begin
      response_now = 1'b1;
      response_status = ST_ERR_OPCODE;
    end else if (op_request && op_bad_agent) begin
      response_now = 1'b1;
      response_status = ST_ERR_AGENT;
    end else begin
      load = op_replay;
      if (set_parity_bad) begin
        response_now = op_request;
        response_status = ST_ERR_PARITY;
        load_response_todo = late;
        load_status = ST_ERR_PARITY;
      end else if (blocked && op_request && op_read_shared && hit && hit_state == STATE_SHARED &&
                   !hit_vector && pointer0_valid && pointer1_valid && !listed && only_allocations) begin
        // joins the allocation in flight, answered now and added after the grant
        response_now = 1'b1;
        response_status = ST_SHARED_MEM;
        load = 1'b1;
        load_wait = 1'b1;
        load_dep = {{RECORDS{1'b0}}, blockers};
        load_silent = 1'b1;
      end else if (blocked && !(op_request && hit && hit_vector && hit_state == STATE_SHARED &&
                                ((op_read_shared && only_adds) || (op_release && only_removes)))) begin
        load = 1'b1;
        load_wait = 1'b1;
        load_dep = {record_blockers, blockers};
      end else if (!hit) begin
        if (op_release) begin
          response_now = op_request;
          load_response_todo = late;
        end else if (free_found) begin
          // a replay keeps the new line claimed until its late response has left
          write = 1'b1;
          write_target = TARGET_FREE;
          load_way = free_way;
          load_claim = 1'b1;
          way_value = make_way(op_tag, op_tag_parity, op_read_own ? STATE_OWNED : STATE_SHARED, 1'b0,
                               single_pointer);
          hint_valid = respond;
          response_now = op_request;
          response_status = op_read_own ? ST_OWN_MEM : ST_SHARED_MEM;
          load_response_todo = late;
          load_status = response_status;
        end else if (victim_found) begin
          hint_valid = respond;
          response_now = op_request;
          response_status = op_read_own ? ST_OWN_MEM : ST_SHARED_MEM;
          load_response_todo = late;
          load_status = response_status;
          victim_pointer_write = 1'b1;
          load = 1'b1;
          load_way = victim_way;
          load_claim = 1'b1;
          load_evict = 1'b1;
          load_apply_kind = APPLY_EVICT;
          load_target0 = victim_entry[13:8];
          load_target1 = victim_entry[6:1];
          if (victim_vector) begin
            load_pool_todo = 1'b1;
            load_pool_op = PQ_INVALIDATE_ALL;
            load_index = victim_entry[10:1];
          end else if (victim_state == STATE_OWNED) begin
            load_apply_todo = 1'b1;
            load_snoop_kind = SNP_INVALIDATE_OWNER;
            load_snoop_todo = 2'b01;
            load_acks = 2'd1;
          end else begin
            load_apply_todo = 1'b1;
            load_snoop_todo = {victim_entry[7], victim_entry[14]};
            load_acks = {1'b0, victim_entry[7]} + {1'b0, victim_entry[14]};
          end
        end else begin
          // every way claimed, so wait for a claimant of the set to retire
          load = 1'b1;
          load_wait = 1'b1;
          load_wait_any = 1'b1;
          load_claim = 1'b0;
          load_dep = {record_in_set, set_claimants};
        end
      end else if (hit_state == STATE_OWNED) begin
        if (pointer0 == op_agent) begin
          if (op_release) begin
            write = 1'b1;
          end
          response_now = op_request;
          load_response_todo = late;
        end else if (op_release) begin
          response_now = op_request;
          load_response_todo = late;
        end else begin
          write = 1'b1;
          if (op_read_own) begin
            way_value = make_way(op_tag, op_tag_parity, STATE_OWNED, 1'b0, single_pointer);
            load_snoop_kind = SNP_FORWARD_OWN;
            load_status = ST_OWN_FWD;
          end else begin
            way_value = make_way(op_tag, op_tag_parity, STATE_SHARED, 1'b0, shared_pair);
            load_snoop_kind = SNP_FORWARD_SHARED;
            load_status = ST_SHARED_FWD;
          end
          load = 1'b1;
          load_snoop_todo = 2'b01;
          load_acks = 2'd1;
          load_response_todo = respond;
          after_work = 1'b1;
        end
      end else if (hit_vector) begin
        load = 1'b1;
        load_index = hit_index;
        if (op_read_shared) begin
          pool_direct = pool_direct_ok;
          load_pool_todo = ~pool_direct_ok;
          load_pool_wait = pool_direct_ok;
          load_pool_op = PQ_ADD;
        end else if (op_read_own) begin
          load_pool_todo = 1'b1;
          load_pool_op = PQ_INVALIDATE_ALL;
          load_apply_kind = APPLY_OWN;
        end else begin
          load_pool_todo = 1'b1;
          load_pool_op = PQ_REMOVE;
          response_now = op_request;
          load_response_todo = late;
        end
      end else begin
        if (op_read_shared) begin
          response_now = op_request;
          response_status = ST_SHARED_MEM;
          load_response_todo = late;
          load_status = ST_SHARED_MEM;
          if (listed) begin
            write = 1'b0;
          end else if (!pointer0_valid || !pointer1_valid) begin
            write = 1'b1;
            way_value = make_way(op_tag, op_tag_parity, STATE_SHARED, 1'b0, added_pointer);
          end else begin
            load = 1'b1;
            load_pool_todo = 1'b1;
            load_pool_op = PQ_ALLOC;
            load_apply_kind = APPLY_GRANT;
          end
        end else if (op_read_own) begin
          write = 1'b1;
          way_value = make_way(op_tag, op_tag_parity, STATE_OWNED, 1'b0, single_pointer);
          if (other0 || other1) begin
            load = 1'b1;
            load_snoop_todo = {other1, other0};
            load_acks = {1'b0, other1} + {1'b0, other0};
            load_response_todo = 1'b1;
            after_work = 1'b1;
            load_status = ST_OWN_MEM;
          end else begin
            response_now = op_request;
            response_status = ST_OWN_MEM;
            load_response_todo = late;
            load_status = ST_OWN_MEM;
          end
        end else begin
          response_now = op_request;
          load_response_todo = late;
          if (listed) begin
            write = 1'b1;
            if (pointers_left) begin
              way_value = make_way(op_tag, op_tag_parity, STATE_SHARED, 1'b0, cleared_pointers);
            end
          end
        end
      end
    end
  end

  // a late response whose status is known leaves before the entry's remaining work
  assign load_response_early = ~after_work;

  // word to write, the other way as read
  logic [127:0] hit_word;
  logic [127:0] free_word;
  logic [127:0] op_word;
  logic [127:0] base_word;

  always_comb begin
    hit_word = words[hit_way[2:1]];
    free_word = words[free_way[2:1]];
    op_word = words[op_way[2:1]];
    case (write_target)
      TARGET_FREE: begin
        write_way = free_way;
        base_word = free_word;
      end
      TARGET_OP: begin
        write_way = op_way;
        base_word = op_word;
      end
      default: begin
        write_way = hit_way;
        base_word = hit_word;
      end
    endcase
    write_word = base_word;
    if (write_way[0]) begin
      write_word[127:64] = way_value;
    end else begin
      write_word[63:0] = way_value;
    end
    write_way_valid = way_value[17:16] != STATE_INVALID;
  end

  // outgoing messages
  response_t   response;
  hint_t       hint;
  pool_op_t    operation;
  recall_answer_t answer;

  always_comb begin
    response.txid = op_txid;
    response.agent = op_agent;
    response.status = response_status;
    response.source = '0;
    response_valid = op_valid & response_now;
    response_data = response;

    hint.opcode = op_opcode;
    hint.addr = line_addr;
    hint.agent = op_agent;
    hint_data = hint;

    operation = '0;
    operation.op = PQ_ADD;
    operation.entry = load_entry;
    operation.index = hit_index;
    operation.agent = op_agent;
    operation.txid = op_txid;
    operation.port = op_port;
    operation.respond = respond;
    operation.addr = line_addr;
    operation.way = hit_way;
    pool_valid = op_valid & pool_direct;
    pool_data = operation;

    answer.slot = op_slot;
    answer.tag = ways[op_way][49:18];
    recall_answer_data = answer;
  end

endmodule
