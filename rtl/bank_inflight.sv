module bank_inflight
  import dir_pkg::*;
#(
  parameter int INFLIGHT = 16,
  parameter int RECORDS = 2 * SLOTS,
  parameter int RECORD_W = $clog2(RECORDS),
  parameter int DEPW = INFLIGHT + RECORDS
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [1:0]                     bank_id,

  // decision
  input  logic                           load,
  input  logic                           load_apply_done,
  input  logic [ENTRY_W-1:0]             load_entry,
  input  logic                           load_wait,
  input  logic                           load_wait_any,
  input  logic [DEPW-1:0]                load_dep,
  input  logic [1:0]                     load_snoop_todo,
  input  logic [1:0]                     load_acks,
  input  logic                           load_pool_todo,
  input  logic                           load_pool_wait,
  input  logic                           load_apply_todo,
  input  logic                           load_response_todo,
  input  logic                           load_response_early,
  input  logic [2:0]                     load_opcode,
  input  logic [AGENT_W-1:0]             load_agent,
  input  logic [TXID_W-1:0]              load_txid,
  input  logic                           load_port,
  input  logic                           load_silent,
  input  logic [SET_W-1:0]               load_set,
  input  logic [TAG_W-1:0]               load_tag,
  input  logic [WAY_W-1:0]               load_way,
  input  logic                           load_claim,
  input  logic                           load_evict,
  input  logic [TAG_W-1:0]               load_victim_tag,
  input  logic [1:0]                     load_snoop_kind,
  input  logic [AGENT_W-1:0]             load_target0,
  input  logic [AGENT_W-1:0]             load_target1,
  input  logic [2:0]                     load_pool_op,
  input  logic [INDEX_W-1:0]             load_index,
  input  logic [3:0]                     load_status,
  input  logic [1:0]                     load_apply_kind,

  // entry held for and taken into the pipeline
  input  logic                           held,
  input  logic                           issue,
  input  logic [ENTRY_W-1:0]             issue_entry,

  // line compare in cycle 3
  input  logic [SET_W-1:0]               match_set,
  input  logic [TAG_W-1:0]               match_tag,
  output logic [INFLIGHT-1:0]            entry_same_set,
  output logic [INFLIGHT-1:0]            entry_same_line,
  output logic [INFLIGHT-1:0]            last_touch,

  // state seen by the decision
  output logic [INFLIGHT-1:0]            entry_valid,
  output logic [INFLIGHT-1:0]            entry_retire,
  output logic [INFLIGHT-1:0]            entry_claim,
  output logic [INFLIGHT-1:0][WAY_W-1:0] entry_way,
  output logic [INFLIGHT-1:0]            entry_waiting,
  output logic [INFLIGHT-1:0]            entry_add_pending,
  output logic [INFLIGHT-1:0]            entry_remove_pending,
  output logic [INFLIGHT-1:0]            entry_alloc_group,
  output logic [ENTRY_W-1:0]             free_entry,
  output logic [ENTRY_W:0]               used_count,
  input  logic [RECORD_W-1:0]            quiet_record,
  output logic                           quiet,
  output logic                           held_busy,

  // acknowledgments and pool messages
  input  logic                           ack_valid,
  input  logic [ENTRY_W-1:0]             ack_entry,
  input  logic                           message_valid,
  input  logic [3:0]                     message_kind,
  input  logic [ENTRY_W-1:0]             message_entry,
  input  logic [INDEX_W-1:0]             message_index,
  input  logic [COUNT_W-1:0]             message_count,
  input  logic                           block_valid,
  input  logic [RECORD_W-1:0]            block_record,
  input  logic [SET_W-1:0]               block_set,
  input  logic [WAY_W-1:0]               block_way,
  input  logic [RECORDS-1:0]             record_retire,

  // outgoing message requests
  output logic                           snoop_request,
  output logic [SNP_W-1:0]               snoop_data,
  input  logic                           snoop_grant,
  output logic                           pool_request,
  output logic [PQ_W-1:0]                pool_data,
  input  logic                           pool_grant,
  output logic                           late_request,
  output logic                           late_port,
  output logic [RSP_W-1:0]               late_data,
  input  logic                           late_grant,

  // next replay or apply
  output logic                           op_ready,
  output logic                           op_apply,
  output logic [ENTRY_W-1:0]             op_entry,
  output logic [7:0]                     op_opcode,
  output logic [AGENT_W-1:0]             op_agent,
  output logic [TXID_W-1:0]              op_txid,
  output logic                           op_port,
  output logic                           op_silent,
  output logic [SET_W-1:0]               op_set,
  output logic [TAG_W-1:0]               op_tag,
  output logic [1:0]                     op_apply_kind,
  output logic [WAY_W-1:0]               op_way,
  output logic [INDEX_W-1:0]             op_index,
  output logic [1:0]                     ready_count
);

  localparam logic [1:0] ACT_REPLAY = 2'd0;
  localparam logic [1:0] ACT_APPLY = 2'd1;
  localparam logic [1:0] ACT_RESEND = 2'd2;

  // control
  logic [INFLIGHT-1:0]            valid;
  logic [INFLIGHT-1:0]            waiting;
  logic [INFLIGHT-1:0]            wait_any;
  logic [INFLIGHT-1:0]            wait_wake;
  logic [INFLIGHT-1:0][1:0]       act;
  logic [INFLIGHT-1:0][DEPW-1:0]  dep;
  logic [INFLIGHT-1:0]            replay_todo;
  logic [INFLIGHT-1:0]            apply_todo;
  logic [INFLIGHT-1:0]            pool_todo;
  logic [INFLIGHT-1:0]            pool_wait;
  logic [INFLIGHT-1:0][1:0]       snoop_todo;
  logic [INFLIGHT-1:0][1:0]       acks;
  logic [INFLIGHT-1:0]            response_todo;
  logic [INFLIGHT-1:0]            response_early;
  logic [INFLIGHT-1:0]            inpipe;
  logic [INFLIGHT-1:0]            hold;
  logic [INFLIGHT-1:0][RECORD_W-1:0] hold_record;

  // payload
  logic [INFLIGHT-1:0][2:0]         opcode;
  logic [INFLIGHT-1:0][AGENT_W-1:0] agent;
  logic [INFLIGHT-1:0][TXID_W-1:0]  txid;
  logic [INFLIGHT-1:0]              port;
  logic [INFLIGHT-1:0]              silent;
  logic [INFLIGHT-1:0][SET_W-1:0]   set;
  logic [INFLIGHT-1:0][TAG_W-1:0]   tag;
  logic [INFLIGHT-1:0][WAY_W-1:0]   way;
  logic [INFLIGHT-1:0]              claim;
  logic [INFLIGHT-1:0]              evict;
  logic [INFLIGHT-1:0][TAG_W-1:0]   victim_tag;
  logic [INFLIGHT-1:0][1:0]         snoop_kind;
  logic [INFLIGHT-1:0][AGENT_W-1:0] target0;
  logic [INFLIGHT-1:0][AGENT_W-1:0] target1;
  logic [INFLIGHT-1:0][2:0]         pool_op;
  logic [INFLIGHT-1:0][INDEX_W-1:0] index;
  logic [INFLIGHT-1:0][3:0]         status;
  logic [INFLIGHT-1:0][1:0]         apply_kind;

  // events per entry
  logic [INFLIGHT-1:0] loaded;
  logic [INFLIGHT-1:0] applied;
  logic [INFLIGHT-1:0] issued;
  logic [INFLIGHT-1:0] acked;
  logic [INFLIGHT-1:0] messaged;
  logic [INFLIGHT-1:0] retire;
  logic [INFLIGHT-1:0] snoop_pick;
  logic [INFLIGHT-1:0] pool_pick;
  logic [INFLIGHT-1:0] late_pick;
  logic [INFLIGHT-1:0] op_pick;
  logic [DEPW-1:0]     gone;
  logic                wake;
  logic [INFLIGHT-1:0] busy;
  logic [INFLIGHT-1:0] vector_op;

  assign wake = message_valid && message_kind == PR_WAKE;
  assign gone = {record_retire, retire};

  always_comb begin
    for (int e = 0; e < INFLIGHT; e++) begin
      loaded[e] = load && load_entry == ENTRY_W'(e);
      applied[e] = load_apply_done && load_entry == ENTRY_W'(e);
      issued[e] = issue && issue_entry == ENTRY_W'(e);
      acked[e] = ack_valid && ack_entry == ENTRY_W'(e);
      messaged[e] = message_valid && message_kind != PR_WAKE && message_kind != PR_RECALL_BLOCK &&
                    message_kind != PR_RECALL_DONE && message_entry == ENTRY_W'(e);
      retire[e] = valid[e] & ~waiting[e] & ~replay_todo[e] & ~apply_todo[e] & ~pool_todo[e] &
                  ~pool_wait[e] & ~|snoop_todo[e] & acks[e] == 2'd0 & ~response_todo[e] & ~inpipe[e];
      vector_op[e] = pool_op[e] == PQ_ADD || pool_op[e] == PQ_REMOVE || pool_op[e] == PQ_INVALIDATE_ALL;
      // a response still in the bank must leave before the recall's invalidates
      busy[e] = pool_wait[e] | response_todo[e] | (pool_op[e] == PQ_ALLOC & (apply_todo[e] | inpipe[e]));
    end
  end

  // entries
  for (genvar e = 0; e < INFLIGHT; e++) begin : g_entry
    logic gated_clk;
    logic payload_enable;
    logic grant_message;
    logic [DEPW-1:0] dep_next;
    logic fire;
    logic block_hit;
    logic [DEPW-1:0] slot_dep;

    assign grant_message = messaged[e] && message_kind == PR_GRANT;
    assign payload_enable = loaded[e] | applied[e] | grant_message | ~rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (payload_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // payload
    logic [2:0] opcode_q;
    logic [AGENT_W-1:0] agent_q;
    logic [TXID_W-1:0] txid_q;
    logic port_q;
    logic silent_q;
    logic [SET_W-1:0] set_q;
    logic [TAG_W-1:0] tag_q;
    logic [WAY_W-1:0] way_q;
    logic claim_q;
    logic evict_q;
    logic [TAG_W-1:0] victim_tag_q;
    logic [1:0] snoop_kind_q;
    logic [AGENT_W-1:0] target0_q;
    logic [AGENT_W-1:0] target1_q;
    logic [2:0] pool_op_q;
    logic [INDEX_W-1:0] index_q;
    logic [3:0] status_q;
    logic [1:0] apply_kind_q;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        opcode_q <= '0;
        agent_q <= '0;
        txid_q <= '0;
        port_q <= 1'b0;
        silent_q <= 1'b0;
        set_q <= '0;
        tag_q <= '0;
        way_q <= '0;
        claim_q <= 1'b0;
        evict_q <= 1'b0;
        victim_tag_q <= '0;
        snoop_kind_q <= '0;
        target0_q <= '0;
        target1_q <= '0;
        pool_op_q <= '0;
        index_q <= '0;
        status_q <= '0;
        apply_kind_q <= '0;
      end else if (loaded[e]) begin
        opcode_q <= load_opcode;
        agent_q <= load_agent;
        txid_q <= load_txid;
        port_q <= load_port;
        silent_q <= load_silent;
        set_q <= load_set;
        tag_q <= load_tag;
        way_q <= load_way;
        claim_q <= load_claim;
        evict_q <= load_evict;
        victim_tag_q <= load_victim_tag;
        snoop_kind_q <= load_snoop_kind;
        target0_q <= load_target0;
        target1_q <= load_target1;
        pool_op_q <= load_pool_op;
        index_q <= load_index;
        status_q <= load_status;
        apply_kind_q <= load_apply_kind;
      end else if (applied[e]) begin
        if (load_response_todo) begin
          status_q <= load_status;
          end
        if (load_pool_todo) begin
          pool_op_q <= load_pool_op;
          index_q <= load_index;
        end
      end else if (grant_message) begin
        index_q <= message_index;
      end
    end

    assign opcode[e] = opcode_q;
    assign agent[e] = agent_q;
    assign txid[e] = txid_q;
    assign port[e] = port_q;
    assign silent[e] = silent_q;
    assign set[e] = set_q;
    assign tag[e] = tag_q;
    assign way[e] = way_q;
    assign claim[e] = claim_q;
    assign evict[e] = evict_q;
    assign victim_tag[e] = victim_tag_q;
    assign snoop_kind[e] = snoop_kind_q;
    assign target0[e] = target0_q;
    assign target1[e] = target1_q;
    assign pool_op[e] = pool_op_q;
    assign index[e] = index_q;
    assign status[e] = status_q;
    assign apply_kind[e] = apply_kind_q;

    // recall block on the claimed way, a cycle after its arrival, when the decision already sees it in
    // the recall table
    always_comb begin
      block_hit = block_valid & valid[e] & claim[e] & set[e] == block_set & way[e] == block_way;
      slot_dep = '0;
      slot_dep[INFLIGHT + int'(hold_record[e])] = 1'b1;
      dep_next = dep[e] & ~gone;
      if (wait_wake[e]) begin
        fire = wake;
      end else if (wait_any[e]) begin
        fire = |(dep[e] & gone) | ~|dep[e];
      end else begin
        fire = ~|dep_next;
      end
      fire = fire & waiting[e];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
        waiting[e] <= 1'b0;
        wait_any[e] <= 1'b0;
        wait_wake[e] <= 1'b0;
        act[e] <= ACT_REPLAY;
        dep[e] <= '0;
        replay_todo[e] <= 1'b0;
        apply_todo[e] <= 1'b0;
        pool_todo[e] <= 1'b0;
        pool_wait[e] <= 1'b0;
        snoop_todo[e] <= '0;
        acks[e] <= '0;
        response_todo[e] <= 1'b0;
        response_early[e] <= 1'b0;
        inpipe[e] <= 1'b0;
        hold[e] <= 1'b0;
        hold_record[e] <= '0;
      end else if (loaded[e]) begin
        valid[e] <= 1'b1;
        waiting[e] <= load_wait;
        wait_any[e] <= load_wait_any;
        wait_wake[e] <= 1'b0;
        act[e] <= ACT_REPLAY;
        dep[e] <= load_dep & ~gone;
        replay_todo[e] <= 1'b0;
        apply_todo[e] <= load_apply_todo;
        pool_todo[e] <= load_pool_todo;
        pool_wait[e] <= load_pool_wait;
        snoop_todo[e] <= load_snoop_todo;
        acks[e] <= load_acks;
        response_todo[e] <= load_response_todo;
        response_early[e] <= load_response_early;
        inpipe[e] <= 1'b0;
        hold[e] <= 1'b0;
      end else if (applied[e]) begin
        apply_todo[e] <= 1'b0;
        inpipe[e] <= 1'b0;
        response_todo[e] <= response_todo[e] | load_response_todo;
        pool_todo[e] <= load_pool_todo;
      end else if (retire[e]) begin
        valid[e] <= 1'b0;
        hold[e] <= 1'b0;
        dep[e] <= '0;
      end else begin
        dep[e] <= dep_next;
        if (issued[e]) begin
          inpipe[e] <= 1'b1;
          replay_todo[e] <= 1'b0;
        end
        if (fire) begin
          waiting[e] <= 1'b0;
          wait_any[e] <= 1'b0;
          wait_wake[e] <= 1'b0;
          case (act[e])
            ACT_APPLY: apply_todo[e] <= 1'b1;
            ACT_RESEND: pool_todo[e] <= 1'b1;
            default: replay_todo[e] <= 1'b1;
          endcase
        end
        if (acked[e] && acks[e] != 2'd0) begin
          acks[e] <= acks[e] - 2'd1;
        end
        if (snoop_pick[e] && snoop_grant) begin
          if (snoop_todo[e][0]) begin
            snoop_todo[e][0] <= 1'b0;
          end else begin
            snoop_todo[e][1] <= 1'b0;
          end
        end
        if (late_pick[e] && late_grant) begin
          response_todo[e] <= 1'b0;
        end
        if (pool_pick[e] && pool_grant) begin
          pool_todo[e] <= 1'b0;
          pool_wait[e] <= pool_op[e] != PQ_FREE;
        end

        // recall hold
        if (block_hit) begin
          hold[e] <= 1'b1;
          hold_record[e] <= block_record;
        end else if (record_retire[hold_record[e]]) begin
          hold[e] <= 1'b0;
        end

        // an operation on a vector under recall waits for the recall to end instead of being sent
        if (hold[e] && pool_todo[e] && vector_op[e] && !waiting[e] && !(pool_pick[e] && pool_grant)) begin
          pool_todo[e] <= 1'b0;
          if (pool_op[e] != PQ_REMOVE) begin
            waiting[e] <= 1'b1;
            wait_any[e] <= 1'b0;
            wait_wake[e] <= 1'b0;
            dep[e] <= slot_dep & ~gone;
            act[e] <= evict[e] ? ACT_APPLY : ACT_REPLAY;
          end
        end

        if (messaged[e]) begin
          pool_wait[e] <= 1'b0;
          case (message_kind)
            PR_GRANT: apply_todo[e] <= 1'b1;
            PR_ALLOC_RETRY: begin
              waiting[e] <= 1'b1;
              wait_wake[e] <= 1'b1;
              act[e] <= ACT_RESEND;
            end
            PR_ADD_RETRY: begin
              if (hold[e]) begin
                waiting[e] <= 1'b1;
                wait_any[e] <= 1'b0;
                wait_wake[e] <= 1'b0;
                dep[e] <= slot_dep & ~gone;
                act[e] <= ACT_REPLAY;
              end else begin
                replay_todo[e] <= 1'b1;
              end
            end
            PR_REMOVE_DONE: apply_todo[e] <= message_count == '0;
            PR_INVALIDATE_DONE: apply_todo[e] <= 1'b1;
            PR_INVALIDATE_RETRY: begin
              waiting[e] <= 1'b1;
              if (hold[e]) begin
                wait_any[e] <= 1'b0;
                wait_wake[e] <= 1'b0;
                dep[e] <= slot_dep & ~gone;
                act[e] <= evict[e] ? ACT_APPLY : ACT_REPLAY;
              end else begin
                wait_wake[e] <= 1'b1;
                act[e] <= ACT_RESEND;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // status for the decision
  always_comb begin
    for (int e = 0; e < INFLIGHT; e++) begin
      entry_valid[e] = valid[e];
      entry_retire[e] = retire[e];
      entry_claim[e] = claim[e];
      entry_way[e] = way[e];
      entry_waiting[e] = waiting[e] & ~wait_wake[e];
      entry_add_pending[e] = valid[e] & ~waiting[e] & ~hold[e] & pool_op[e] == PQ_ADD & (pool_todo[e] | pool_wait[e]);
      entry_remove_pending[e] = valid[e] & ~waiting[e] & ~hold[e] & pool_op[e] == PQ_REMOVE &
                                (pool_todo[e] | pool_wait[e]);
      entry_alloc_group[e] = valid[e] & (pool_op[e] == PQ_ALLOC | (waiting[e] & silent[e] & ~wait_wake[e]));
    end
  end

  always_comb begin
    free_entry = '0;
    used_count = '0;
    for (int e = INFLIGHT - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_entry = ENTRY_W'(e);
      end
    end
    for (int e = 0; e < INFLIGHT; e++) begin
      used_count = used_count + {{ENTRY_W{1'b0}}, valid[e]};
    end
  end

  // a recall is answered once no entry held by it waits for a pool reply or has a response to send
  always_comb begin
    quiet = 1'b1;
    for (int e = 0; e < INFLIGHT; e++) begin
      if (valid[e] && hold[e] && busy[e] && hold_record[e] == quiet_record) begin
        quiet = 1'b0;
      end
    end
    held_busy = |(valid & hold & busy);
  end

  // line compare for cycle 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_same_set <= '0;
      entry_same_line <= '0;
      last_touch <= '0;
    end else begin
      for (int e = 0; e < INFLIGHT; e++) begin
        entry_same_set[e] <= set[e] == match_set;
        entry_same_line[e] <= set[e] == match_set && tag[e] == match_tag;
      end
      last_touch <= loaded | applied;
    end
  end

  // lowest ready entry per kind
  logic [INFLIGHT-1:0] snoop_ready;
  logic [INFLIGHT-1:0] pool_ready;
  logic [INFLIGHT-1:0] late_ready;
  logic [INFLIGHT-1:0] op_candidate;

  always_comb begin
    for (int e = 0; e < INFLIGHT; e++) begin
      snoop_ready[e] = valid[e] & ~waiting[e] & ~inpipe[e] & |snoop_todo[e];
      pool_ready[e] = valid[e] & ~waiting[e] & ~inpipe[e] & pool_todo[e] & ~pool_wait[e] &
                      ~(hold[e] & vector_op[e]);
      late_ready[e] = valid[e] & response_todo[e] & ~waiting[e] & ~inpipe[e] & ~replay_todo[e] &
                      (response_early[e] | (~apply_todo[e] & ~pool_todo[e] & ~pool_wait[e] & ~|snoop_todo[e] &
                                            acks[e] == 2'd0));
      op_candidate[e] = valid[e] & ~waiting[e] & ~inpipe[e] & ~(held & issue_entry == ENTRY_W'(e)) &
                        (replay_todo[e] | (apply_todo[e] & ~pool_todo[e] & ~pool_wait[e] &
                                           ~|snoop_todo[e] & acks[e] == 2'd0));
    end
    snoop_pick = snoop_ready & ~(snoop_ready - 1'b1);
    pool_pick = pool_ready & ~(pool_ready - 1'b1);
    late_pick = late_ready & ~(late_ready - 1'b1);
    op_pick = op_candidate & ~(op_candidate - 1'b1);
  end

  assign snoop_request = |snoop_ready;
  assign pool_request = |pool_ready;
  assign late_request = |late_ready;
  assign op_ready = |op_candidate;

  // picked entries' messages
  snoop_t    snoop;
  pool_op_t  operation;
  response_t response;

  always_comb begin
    snoop = '0;
    operation = '0;
    response = '0;
    late_port = 1'b0;
    op_apply = 1'b0;
    op_entry = '0;
    op_opcode = '0;
    op_agent = '0;
    op_txid = '0;
    op_port = 1'b0;
    op_silent = 1'b0;
    op_set = '0;
    op_tag = '0;
    op_apply_kind = '0;
    op_way = '0;
    op_index = '0;
    for (int e = 0; e < INFLIGHT; e++) begin
      if (snoop_pick[e]) begin
        snoop.kind = snoop_kind[e];
        snoop.target = snoop_todo[e][0] ? target0[e] : target1[e];
        snoop.addr = {evict[e] ? victim_tag[e] : tag[e], set[e], bank_id};
        snoop.requester = agent[e];
        snoop.txid = txid[e];
        snoop.tracker = {1'b0, bank_id, ENTRY_W'(e)};
      end
      if (pool_pick[e]) begin
        operation.op = pool_op[e];
        operation.entry = ENTRY_W'(e);
        operation.index = index[e];
        operation.agent = evict[e] ? AGENT_NONE : agent[e];
        operation.txid = txid[e];
        operation.port = port[e];
        operation.respond = ~silent[e];
        operation.addr = {evict[e] ? victim_tag[e] : tag[e], set[e], bank_id};
        operation.agent_b = target0[e];
        operation.agent_c = target1[e];
        operation.way = way[e];
      end
      if (late_pick[e]) begin
        response.txid = txid[e];
        response.agent = agent[e];
        response.status = status[e];
        response.source = (status[e] == ST_SHARED_FWD || status[e] == ST_OWN_FWD) ? target0[e] : '0;
        late_port = port[e];
      end
      if (op_pick[e]) begin
        op_apply = ~replay_todo[e];
        op_entry = ENTRY_W'(e);
        op_opcode = {5'd0, opcode[e]};
        op_agent = agent[e];
        op_txid = txid[e];
        op_port = port[e];
        op_silent = silent[e];
        op_set = set[e];
        op_tag = tag[e];
        op_apply_kind = apply_kind[e];
        op_way = way[e];
        op_index = index[e];
      end
    end
    snoop_data = snoop;
    pool_data = operation;
    late_data = response;
  end

  always_comb begin
    ready_count = '0;
    if (|(op_candidate & ~op_pick)) begin
      ready_count = 2'd2;
    end else if (|op_candidate) begin
      ready_count = 2'd1;
    end
  end

  // victims are unclaimed
  logic [INFLIGHT-1:0] victim_claimed;

  always_comb begin
    for (int e = 0; e < INFLIGHT; e++) begin
      victim_claimed[e] = valid[e] & ~retire[e] & ~loaded[e] & claim[e] & set[e] == load_set & way[e] == load_way;
    end
  end

  a_victim_unclaimed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load && load_evict |-> !(|victim_claimed));

  // loads take free or own entries
  a_load_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    load |-> !(|(loaded & valid & ~inpipe)));

  // acknowledgments and replies expected
  a_ack: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ack_valid |-> |(acked & valid));
  a_message: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    message_valid && message_kind != 4'd0 && message_kind <= PR_INVALIDATE_RETRY |-> |(messaged & pool_wait));

endmodule
