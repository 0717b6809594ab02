module dir_bank
  import dir_pkg::*;
#(
  parameter int INFLIGHT = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             bank_id,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  input  logic                   req_valid,
  input  logic                   req_port,
  input  logic [REQ_W-1:0]       req_data,

  output logic                   rsp_valid,
  output logic                   rsp_late,
  output logic                   rsp_port,
  output logic [RSP_W-1:0]       rsp_data,
  input  logic                   rsp_credit,

  output logic                   vhit_valid,
  output logic                   vhit_port,
  output logic                   sched_free,
  output logic                   sched_stop,
  output logic                   init_done,

  output logic                   snp_valid,
  output logic [SNP_W-1:0]       snp_data,
  input  logic                   snp_credit,

  input  logic                   ack_valid,
  input  logic [ACK_W-1:0]       ack_data,

  output logic                   mh_valid,
  output logic [MH_W-1:0]        mh_data,

  output logic                   pq_valid,
  output logic [PQ_W-1:0]        pq_data,
  input  logic                   pq_credit,

  input  logic                   pr_valid,
  input  logic [PR_W-1:0]        pr_data,

  output logic                   rcl_valid,
  output logic [RCL_W-1:0]       rcl_data
);

  localparam int RECORDS = 2 * SLOTS;
  localparam int RECORD_W = $clog2(RECORDS);
  localparam int DEPW = INFLIGHT + RECORDS;
  localparam int WB_DEPTH = 8;
  localparam int WB_COUNT_W = $clog2(WB_DEPTH + 1);

  assign scan_out = '0;

  // input registers
  logic               req_valid_q;
  logic               req_port_q;
  logic [REQ_W-1:0]   req_data_q;
  logic               rsp_credit_q;
  logic               snp_credit_q;
  logic               pq_credit_q;
  logic               ack_valid_q;
  logic [ACK_W-1:0]   ack_data_q;
  logic               pr_valid_q;
  logic [PR_W-1:0]    pr_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_port_q <= 1'b0;
      req_data_q <= '0;
      rsp_credit_q <= 1'b0;
      snp_credit_q <= 1'b0;
      pq_credit_q <= 1'b0;
      ack_valid_q <= 1'b0;
      ack_data_q <= '0;
      pr_valid_q <= 1'b0;
      pr_data_q <= '0;
    end else begin
      req_valid_q <= req_valid;
      req_port_q <= req_port;
      req_data_q <= req_data;
      rsp_credit_q <= rsp_credit;
      snp_credit_q <= snp_credit;
      pq_credit_q <= pq_credit;
      ack_valid_q <= ack_valid;
      ack_data_q <= ack_data;
      pr_valid_q <= pr_valid;
      pr_data_q <= pr_data;
    end
  end

  ack_t      ack;
  pool_msg_t message;
  logic      block_valid;
  logic      done_valid;

  assign ack = ack_data_q;
  assign message = pr_data_q;
  assign block_valid = pr_valid_q && message.kind == PR_RECALL_BLOCK;
  assign done_valid = pr_valid_q && message.kind == PR_RECALL_DONE;

  logic                block_late_valid;
  logic [RECORD_W-1:0] block_late_record;
  logic [SET_W-1:0]    block_late_set;
  logic [WAY_W-1:0]    block_late_way;
  logic [RECORD_W-1:0] block_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_late_valid <= 1'b0;
      block_late_record <= '0;
      block_late_set <= '0;
      block_late_way <= '0;
    end else begin
      block_late_valid <= block_valid;
      block_late_record <= block_record;
      block_late_set <= message.set;
      block_late_way <= message.way;
    end
  end

  // ways 2j and 2j+1 in sram j
  logic [3:0]            sram_enable;
  logic [3:0]            sram_write;
  logic [3:0][SET_W-1:0] sram_addr;
  logic [3:0][127:0]     sram_wdata;
  logic [3:0][127:0]     sram_rdata;

  sram_256x128 u_sram0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  (sram_wdata[0]),
    .rdata  (sram_rdata[0])
  );

  sram_256x128 u_sram1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[1]),
    .wdata  (sram_wdata[1]),
    .rdata  (sram_rdata[1])
  );

  sram_256x128 u_sram2 (
    .clk    (clk),
    .enable (sram_enable[2]),
    .write  (sram_write[2]),
    .addr   (sram_addr[2]),
    .wdata  (sram_wdata[2]),
    .rdata  (sram_rdata[2])
  );

  sram_256x128 u_sram3 (
    .clk    (clk),
    .enable (sram_enable[3]),
    .write  (sram_write[3]),
    .addr   (sram_addr[3]),
    .wdata  (sram_wdata[3]),
    .rdata  (sram_rdata[3])
  );

  // lookup pipeline
  logic                     entry_op_ready;
  logic                     entry_op_apply;
  logic [ENTRY_W-1:0]       entry_op_entry;
  logic [7:0]               entry_op_opcode;
  logic [AGENT_W-1:0]       entry_op_agent;
  logic [TXID_W-1:0]        entry_op_txid;
  logic                     entry_op_port;
  logic                     entry_op_silent;
  logic [SET_W-1:0]         entry_op_set;
  logic [TAG_W-1:0]         entry_op_tag;
  logic [1:0]               entry_op_apply_kind;
  logic [WAY_W-1:0]         entry_op_way;
  logic [INDEX_W-1:0]       entry_op_index;
  logic [1:0]               entry_ops;
  logic                     slot_op_ready;
  logic                     slot_op_apply;
  logic [RECORD_W-1:0]      slot_op_record;
  logic [SLOT_W-1:0]        slot_op_slot;
  logic [SET_W-1:0]         slot_op_set;
  logic [WAY_W-1:0]         slot_op_way;
  logic                     internal_allowed;
  logic                     clearing;
  logic [SET_W-1:0]         clear_addr;
  logic                     issue_entry;
  logic [ENTRY_W-1:0]       issue_entry_id;
  logic                     issue_slot;
  logic [RECORD_W-1:0]      issue_record;
  logic                     held_entry;
  logic                     held_record;
  logic [SET_W-1:0]         lookup_set;
  logic [3:0]               forward_hit;
  logic [3:0][127:0]        forward_word;
  logic                     drain_valid;
  logic [SET_W-1:0]         drain_set;
  logic [1:0]               drain_sram;
  logic [127:0]             drain_word;
  logic                     drain_fire;
  logic [SET_W-1:0]         match_set;
  logic [TAG_W-1:0]         match_tag;
  logic                     op_valid;
  logic                     op_request;
  logic                     op_vector_read;
  logic                     op_replay;
  logic                     op_apply;
  logic                     op_recall_read;
  logic                     op_recall_apply;
  logic [ENTRY_W-1:0]       op_entry;
  logic [SLOT_W-1:0]        op_slot;
  logic [RECORD_W-1:0]      op_record;
  logic [7:0]               op_opcode;
  logic [AGENT_W-1:0]       op_agent;
  logic [TXID_W-1:0]        op_txid;
  logic                     op_port;
  logic                     op_silent;
  logic                     op_read_shared;
  logic                     op_read_own;
  logic                     op_release;
  logic                     op_write_back;
  logic                     op_bad_agent;
  logic [SET_W-1:0]         op_set;
  logic [TAG_W-1:0]         op_tag;
  logic                     op_tag_parity;
  logic [1:0]               op_apply_kind;
  logic [WAY_W-1:0]         op_way;
  logic [INDEX_W-1:0]       op_index;
  logic [3:0][127:0]        set_words;
  logic                     set_hit;
  logic [WAY_W-1:0]         set_hit_way;
  logic [17:1]              set_hit_entry;
  logic [WAYS-1:0]          set_valid;
  logic                     set_parity_bad;
  logic                     last_write;
  logic [WAY_W-1:0]         last_way;
  logic                     last_way_valid;
  logic [127:0]             last_word;
  logic                     last_same_set;
  logic                     last_same_line;
  logic                     stage2_valid;
  logic                     stage2_request;
  logic                     stage3_valid;
  logic                     stage3_request;

  // decision
  logic                     write;
  logic [WAY_W-1:0]         write_way;
  logic                     write_way_valid;
  logic [127:0]             write_word;
  logic                     slotted_valid;
  logic [RSP_W-1:0]         slotted_data;
  logic                     hint_valid;
  logic [MH_W-1:0]          hint_data;
  logic                     direct_valid;
  logic [PQ_W-1:0]          direct_data;
  logic                     answer_valid;
  logic [RCL_W-1:0]         answer_data;
  logic                     slot_answered;
  logic                     slot_applied;
  logic                     victim_pointer_write;
  logic [WAY_W-1:0]         victim_pointer_next;
  logic [WAY_W-1:0]         victim_pointer;
  logic                     direct_ok;
  logic                     load;
  logic                     load_apply_done;
  logic [ENTRY_W-1:0]       load_entry;
  logic                     load_wait;
  logic                     load_wait_any;
  logic [DEPW-1:0]          load_dep;
  logic [1:0]               load_snoop_todo;
  logic [1:0]               load_acks;
  logic                     load_pool_todo;
  logic                     load_pool_wait;
  logic                     load_apply_todo;
  logic                     load_response_todo;
  logic                     load_response_early;
  logic [2:0]               load_opcode;
  logic                     load_silent;
  logic [WAY_W-1:0]         load_way;
  logic                     load_claim;
  logic                     load_evict;
  logic [TAG_W-1:0]         load_victim_tag;
  logic [1:0]               load_snoop_kind;
  logic [AGENT_W-1:0]       load_target0;
  logic [AGENT_W-1:0]       load_target1;
  logic [2:0]               load_pool_op;
  logic [INDEX_W-1:0]       load_index;
  logic [3:0]               load_status;
  logic [1:0]               load_apply_kind;

  // in-flight and recall tables
  logic [INFLIGHT-1:0]            entry_same_set;
  logic [INFLIGHT-1:0]            entry_same_line;
  logic [INFLIGHT-1:0]            last_touch;
  logic [INFLIGHT-1:0]            entry_valid;
  logic [INFLIGHT-1:0]            entry_retire;
  logic [INFLIGHT-1:0]            entry_claim;
  logic [INFLIGHT-1:0][WAY_W-1:0] entry_way;
  logic [INFLIGHT-1:0]            entry_waiting;
  logic [INFLIGHT-1:0]            entry_add_pending;
  logic [INFLIGHT-1:0]            entry_remove_pending;
  logic [INFLIGHT-1:0]            entry_alloc_group;
  logic [ENTRY_W-1:0]             free_entry;
  logic [ENTRY_W:0]               used_count;
  logic                           quiet;
  logic                           held_busy;
  logic [RECORDS-1:0]             record_valid;
  logic [RECORDS-1:0][SET_W-1:0]  record_set;
  logic [RECORDS-1:0][WAY_W-1:0]  record_way;
  logic [RECORDS-1:0]             record_retire;
  logic                           snoop_request;
  logic [SNP_W-1:0]               snoop_data;
  logic                           snoop_grant;
  logic                           pool_request;
  logic [PQ_W-1:0]                pool_data;
  logic                           pool_grant;
  logic                           late_request;
  logic                           late_port;
  logic [RSP_W-1:0]               late_data;
  logic                           late_grant;
  logic [WB_COUNT_W-1:0]          buffered;

  bank_lookup #(
    .RECORD_W (RECORD_W)
  ) u_lookup (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (req_valid_q),
    .in_port             (req_port_q),
    .in_data             (req_data_q),
    .entry_op_ready      (entry_op_ready),
    .entry_op_apply      (entry_op_apply),
    .entry_op_entry      (entry_op_entry),
    .entry_op_opcode     (entry_op_opcode),
    .entry_op_agent      (entry_op_agent),
    .entry_op_txid       (entry_op_txid),
    .entry_op_port       (entry_op_port),
    .entry_op_silent     (entry_op_silent),
    .entry_op_set        (entry_op_set),
    .entry_op_tag        (entry_op_tag),
    .entry_op_apply_kind (entry_op_apply_kind),
    .entry_op_way        (entry_op_way),
    .entry_op_index      (entry_op_index),
    .slot_op_ready       (slot_op_ready),
    .slot_op_apply       (slot_op_apply),
    .slot_op_record      (slot_op_record),
    .slot_op_slot        (slot_op_slot),
    .slot_op_set         (slot_op_set),
    .slot_op_way         (slot_op_way),
    .internal_allowed    (internal_allowed),
    .clearing            (clearing),
    .clear_addr          (clear_addr),
    .issue_entry         (issue_entry),
    .issue_entry_id      (issue_entry_id),
    .issue_slot          (issue_slot),
    .issue_record        (issue_record),
    .held_entry          (held_entry),
    .held_record         (held_record),
    .lookup_set          (lookup_set),
    .forward_hit         (forward_hit),
    .forward_word        (forward_word),
    .drain_valid         (drain_valid),
    .drain_set           (drain_set),
    .drain_sram          (drain_sram),
    .drain_word          (drain_word),
    .drain_fire          (drain_fire),
    .sram_enable         (sram_enable),
    .sram_write          (sram_write),
    .sram_addr           (sram_addr),
    .sram_wdata          (sram_wdata),
    .sram_rdata          (sram_rdata),
    .match_set           (match_set),
    .match_tag           (match_tag),
    .decision_write      (write),
    .decision_way        (write_way),
    .decision_way_valid  (write_way_valid),
    .decision_word       (write_word),
    .op_valid            (op_valid),
    .op_request          (op_request),
    .op_vector_read      (op_vector_read),
    .op_replay           (op_replay),
    .op_apply            (op_apply),
    .op_recall_read      (op_recall_read),
    .op_recall_apply     (op_recall_apply),
    .op_entry            (op_entry),
    .op_slot             (op_slot),
    .op_record           (op_record),
    .op_opcode           (op_opcode),
    .op_agent            (op_agent),
    .op_txid             (op_txid),
    .op_port             (op_port),
    .op_silent           (op_silent),
    .op_read_shared      (op_read_shared),
    .op_read_own         (op_read_own),
    .op_release          (op_release),
    .op_write_back       (op_write_back),
    .op_bad_agent        (op_bad_agent),
    .op_set              (op_set),
    .op_tag              (op_tag),
    .op_tag_parity       (op_tag_parity),
    .op_apply_kind       (op_apply_kind),
    .op_way              (op_way),
    .op_index            (op_index),
    .set_words           (set_words),
    .set_hit             (set_hit),
    .set_hit_way         (set_hit_way),
    .set_hit_entry       (set_hit_entry),
    .set_valid           (set_valid),
    .set_parity_bad      (set_parity_bad),
    .last_write          (last_write),
    .last_way            (last_way),
    .last_way_valid      (last_way_valid),
    .last_word           (last_word),
    .last_same_set       (last_same_set),
    .last_same_line      (last_same_line),
    .stage2_valid        (stage2_valid),
    .stage2_request      (stage2_request),
    .stage3_valid        (stage3_valid),
    .stage3_request      (stage3_request)
  );

  bank_decision #(
    .INFLIGHT (INFLIGHT)
  ) u_decision (
    .bank_id              (bank_id),
    .op_valid             (op_valid),
    .op_request           (op_request),
    .op_replay            (op_replay),
    .op_apply             (op_apply),
    .op_recall_read       (op_recall_read),
    .op_recall_apply      (op_recall_apply),
    .op_entry             (op_entry),
    .op_slot              (op_slot),
    .op_opcode            (op_opcode),
    .op_agent             (op_agent),
    .op_txid              (op_txid),
    .op_port              (op_port),
    .op_silent            (op_silent),
    .op_read_shared       (op_read_shared),
    .op_read_own          (op_read_own),
    .op_release           (op_release),
    .op_write_back        (op_write_back),
    .op_bad_agent         (op_bad_agent),
    .op_set               (op_set),
    .op_tag               (op_tag),
    .op_tag_parity        (op_tag_parity),
    .op_apply_kind        (op_apply_kind),
    .op_way               (op_way),
    .op_index             (op_index),
    .set_words            (set_words),
    .set_hit              (set_hit),
    .set_hit_way          (set_hit_way),
    .set_hit_entry        (set_hit_entry),
    .set_valid            (set_valid),
    .set_parity_bad       (set_parity_bad),
    .last_write           (last_write),
    .last_way             (last_way),
    .last_way_valid       (last_way_valid),
    .last_word            (last_word),
    .last_same_set        (last_same_set),
    .last_same_line       (last_same_line),
    .last_touch           (last_touch),
    .entry_valid          (entry_valid),
    .entry_retire         (entry_retire),
    .entry_claim          (entry_claim),
    .entry_way            (entry_way),
    .entry_waiting        (entry_waiting),
    .entry_add_pending    (entry_add_pending),
    .entry_remove_pending (entry_remove_pending),
    .entry_alloc_group    (entry_alloc_group),
    .entry_same_line      (entry_same_line),
    .entry_same_set       (entry_same_set),
    .free_entry           (free_entry),
    .record_valid         (record_valid),
    .record_set           (record_set),
    .record_way           (record_way),
    .quiet                (quiet),
    .victim_pointer       (victim_pointer),
    .pool_direct_ok       (direct_ok),
    .write                (write),
    .write_way            (write_way),
    .write_way_valid      (write_way_valid),
    .write_word           (write_word),
    .response_valid       (slotted_valid),
    .response_data        (slotted_data),
    .hint_valid           (hint_valid),
    .hint_data            (hint_data),
    .pool_valid           (direct_valid),
    .pool_data            (direct_data),
    .recall_answer_valid  (answer_valid),
    .recall_answer_data   (answer_data),
    .slot_answered        (slot_answered),
    .slot_applied         (slot_applied),
    .victim_pointer_write (victim_pointer_write),
    .victim_pointer_next  (victim_pointer_next),
    .load                 (load),
    .load_apply_done      (load_apply_done),
    .load_entry           (load_entry),
    .load_wait            (load_wait),
    .load_wait_any        (load_wait_any),
    .load_dep             (load_dep),
    .load_snoop_todo      (load_snoop_todo),
    .load_acks            (load_acks),
    .load_pool_todo       (load_pool_todo),
    .load_pool_wait       (load_pool_wait),
    .load_apply_todo      (load_apply_todo),
    .load_response_todo   (load_response_todo),
    .load_response_early  (load_response_early),
    .load_opcode          (load_opcode),
    .load_silent          (load_silent),
    .load_way             (load_way),
    .load_claim           (load_claim),
    .load_evict           (load_evict),
    .load_victim_tag      (load_victim_tag),
    .load_snoop_kind      (load_snoop_kind),
    .load_target0         (load_target0),
    .load_target1         (load_target1),
    .load_pool_op         (load_pool_op),
    .load_index           (load_index),
    .load_status          (load_status),
    .load_apply_kind      (load_apply_kind)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pointer <= '0;
    end else if (victim_pointer_write) begin
      victim_pointer <= victim_pointer_next;
    end
  end

  bank_inflight #(
    .INFLIGHT (INFLIGHT)
  ) u_inflight (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .bank_id              (bank_id),
    .load                 (load),
    .load_apply_done      (load_apply_done),
    .load_entry           (load_entry),
    .load_wait            (load_wait),
    .load_wait_any        (load_wait_any),
    .load_dep             (load_dep),
    .load_snoop_todo      (load_snoop_todo),
    .load_acks            (load_acks),
    .load_pool_todo       (load_pool_todo),
    .load_pool_wait       (load_pool_wait),
    .load_apply_todo      (load_apply_todo),
    .load_response_todo   (load_response_todo),
    .load_response_early  (load_response_early),
    .load_opcode          (load_opcode),
    .load_agent           (op_agent),
    .load_txid            (op_txid),
    .load_port            (op_port),
    .load_silent          (load_silent),
    .load_set             (op_set),
    .load_tag             (op_tag),
    .load_way             (load_way),
    .load_claim           (load_claim),
    .load_evict           (load_evict),
    .load_victim_tag      (load_victim_tag),
    .load_snoop_kind      (load_snoop_kind),
    .load_target0         (load_target0),
    .load_target1         (load_target1),
    .load_pool_op         (load_pool_op),
    .load_index           (load_index),
    .load_status          (load_status),
    .load_apply_kind      (load_apply_kind),
    .held                 (held_entry),
    .issue                (issue_entry),
    .issue_entry          (issue_entry_id),
    .match_set            (match_set),
    .match_tag            (match_tag),
    .entry_same_set       (entry_same_set),
    .entry_same_line      (entry_same_line),
    .last_touch           (last_touch),
    .entry_valid          (entry_valid),
    .entry_retire         (entry_retire),
    .entry_claim          (entry_claim),
    .entry_way            (entry_way),
    .entry_waiting        (entry_waiting),
    .entry_add_pending    (entry_add_pending),
    .entry_remove_pending (entry_remove_pending),
    .entry_alloc_group    (entry_alloc_group),
    .free_entry           (free_entry),
    .used_count           (used_count),
    .quiet_record         (op_record),
    .quiet                (quiet),
    .held_busy            (held_busy),
    .ack_valid            (ack_valid_q),
    .ack_entry            (ack.tracker[ENTRY_W-1:0]),
    .message_valid        (pr_valid_q),
    .message_kind         (message.kind),
    .message_entry        (message.entry),
    .message_index        (message.index),
    .message_count        (message.count),
    .block_valid          (block_late_valid),
    .block_record         (block_late_record),
    .block_set            (block_late_set),
    .block_way            (block_late_way),
    .record_retire        (record_retire),
    .snoop_request        (snoop_request),
    .snoop_data           (snoop_data),
    .snoop_grant          (snoop_grant),
    .pool_request         (pool_request),
    .pool_data            (pool_data),
    .pool_grant           (pool_grant),
    .late_request         (late_request),
    .late_port            (late_port),
    .late_data            (late_data),
    .late_grant           (late_grant),
    .op_ready             (entry_op_ready),
    .op_apply             (entry_op_apply),
    .op_entry             (entry_op_entry),
    .op_opcode            (entry_op_opcode),
    .op_agent             (entry_op_agent),
    .op_txid              (entry_op_txid),
    .op_port              (entry_op_port),
    .op_silent            (entry_op_silent),
    .op_set               (entry_op_set),
    .op_tag               (entry_op_tag),
    .op_apply_kind        (entry_op_apply_kind),
    .op_way               (entry_op_way),
    .op_index             (entry_op_index),
    .ready_count          (entry_ops)
  );

  bank_recall u_recall (
    .clk            (clk),
    .rst_n          (rst_n),
    .block_valid    (block_valid),
    .block_slot     (message.slot),
    .block_set      (message.set),
    .block_way      (message.way),
    .block_record   (block_record),
    .done_valid     (done_valid),
    .done_slot      (message.slot),
    .held           (held_record),
    .issue          (issue_slot),
    .issue_record   (issue_record),
    .read_done      (op_valid & op_recall_read),
    .read_answered  (slot_answered),
    .apply_done     (op_valid & slot_applied),
    .op_done_record (op_record),
    .held_busy      (held_busy),
    .record_valid   (record_valid),
    .record_set     (record_set),
    .record_way     (record_way),
    .record_retire  (record_retire),
    .op_ready       (slot_op_ready),
    .op_apply       (slot_op_apply),
    .op_record      (slot_op_record),
    .op_slot        (slot_op_slot),
    .op_set         (slot_op_set),
    .op_way         (slot_op_way)
  );

  bank_write_buffer #(
    .DEPTH (WB_DEPTH)
  ) u_write_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lookup_set   (lookup_set),
    .forward_hit  (forward_hit),
    .forward_word (forward_word),
    .write        (write),
    .write_set    (op_set),
    .write_sram   (write_way[2:1]),
    .write_word   (write_word),
    .drain_valid  (drain_valid),
    .drain_set    (drain_set),
    .drain_sram   (drain_sram),
    .drain_word   (drain_word),
    .drain_fire   (drain_fire),
    .count        (buffered)
  );

  bank_schedule #(
    .INFLIGHT (INFLIGHT),
    .WB_DEPTH (WB_DEPTH)
  ) u_schedule (
    .clk              (clk),
    .rst_n            (rst_n),
    .used_count       (used_count),
    .buffered         (buffered),
    .entry_ops        (entry_ops),
    .slot_op          (slot_op_ready),
    .late_waiting     (late_request),
    .stage2_valid     (stage2_valid),
    .stage2_request   (stage2_request),
    .stage3_valid     (stage3_valid),
    .stage3_request   (stage3_request),
    .stage4_valid     (op_valid),
    .stage4_request   (op_request),
    .clearing         (clearing),
    .clear_addr       (clear_addr),
    .internal_allowed (internal_allowed),
    .init_done        (init_done),
    .sched_free       (sched_free),
    .sched_stop       (sched_stop)
  );

  bank_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .slotted_cycle (op_request),
    .direct_cycle  (op_vector_read),
    .slotted_valid (slotted_valid),
    .slotted_port  (op_port),
    .slotted_data  (slotted_data),
    .hint_valid    (hint_valid),
    .hint_data     (hint_data),
    .direct_valid  (direct_valid),
    .direct_data   (direct_data),
    .answer_valid  (answer_valid),
    .answer_data   (answer_data),
    .late_request  (late_request),
    .late_port     (late_port),
    .late_data     (late_data),
    .late_grant    (late_grant),
    .snoop_request (snoop_request),
    .snoop_data    (snoop_data),
    .snoop_grant   (snoop_grant),
    .pool_request  (pool_request),
    .pool_data     (pool_data),
    .pool_grant    (pool_grant),
    .direct_ok     (direct_ok),
    .rsp_credit    (rsp_credit_q),
    .snp_credit    (snp_credit_q),
    .pq_credit     (pq_credit_q),
    .rsp_valid     (rsp_valid),
    .rsp_late      (rsp_late),
    .rsp_port      (rsp_port),
    .rsp_data      (rsp_data),
    .vhit_valid    (vhit_valid),
    .vhit_port     (vhit_port),
    .snp_valid     (snp_valid),
    .snp_data      (snp_data),
    .mh_valid      (mh_valid),
    .mh_data       (mh_data),
    .pq_valid      (pq_valid),
    .pq_data       (pq_data),
    .rcl_valid     (rcl_valid),
    .rcl_data      (rcl_data)
  );

endmodule
