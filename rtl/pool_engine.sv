module pool_engine
  import dir_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [1:0]                      invalidate_take,
  input  logic [1:0][SLOT_W-1:0]          invalidate_slot,
  input  logic [1:0][1:0]                 invalidate_bank,
  input  pool_op_t [1:0]                  invalidate_op,

  input  logic                            recall_reading,
  input  logic                            recall_take,
  input  logic [SLOT_W-1:0]               recall_slot,
  input  logic [INDEX_W-1:0]              recall_index,
  input  logic [12:0]                     recall_backptr,

  input  logic [3:0]                      answer_valid,
  input  recall_answer_t [3:0]            answer,

  input  logic [3:0][4:0]                 queue_count_next,
  input  logic [3:0][1:0]                 queue_pops,

  output logic [3:0]                      read_request,
  output logic [7:0]                      read_addr,
  input  logic [3:0]                      read_grant,
  input  logic [3:0][AGENTS-1:0]          read_sharers,

  input  logic                            ack_valid,
  input  logic [7:0]                      ack_tracker,
  input  logic                            snp_credit,
  output logic                            snp_valid,
  output snoop_t                          snp_data,

  input  logic                            free_allowed,
  output logic                            free_valid,
  output logic [INDEX_W-1:0]              free_index,

  output logic                            msg_valid,
  output logic [1:0]                      msg_bank,
  output pool_msg_t                       msg,
  input  logic                            msg_accept,

  output logic [SLOTS-1:0]                slot_busy,
  output logic [SLOTS-1:0]                slot_recall,
  output logic [SLOTS-1:0][INDEX_W-1:0]   slot_index
);

  localparam logic [2:0] SLOT_IDLE = 3'd0;
  localparam logic [2:0] SLOT_ANSWER = 3'd1;
  localparam logic [2:0] SLOT_DRAIN = 3'd2;
  localparam logic [2:0] SLOT_READ = 3'd3;
  localparam logic [2:0] SLOT_SNOOP = 3'd4;

  function automatic logic [AGENTS-1:0] agent_bit(input logic [AGENT_W-1:0] agent);
    agent_bit = '0;
    if (agent < AGENT_W'(AGENTS)) begin
      agent_bit[agent] = 1'b1;
    end
  endfunction

  logic [SLOTS-1:0][2:0]            state_q;
  logic [SLOTS-1:0]                 recall_q;
  logic [SLOTS-1:0][4:0]            drain_q;
  logic [SLOTS-1:0][AGENTS-1:0]     pending_q;
  logic [SLOTS-1:0][COUNT_W-1:0]    outstanding_q;

  logic [SLOTS-1:0][INDEX_W-1:0]    index_q;
  logic [SLOTS-1:0][1:0]            bank_q;
  logic [SLOTS-1:0][ENTRY_W-1:0]    entry_q;
  logic [SLOTS-1:0][ADDR_W-1:0]     addr_q;
  logic [SLOTS-1:0][AGENT_W-1:0]    requester_q;
  logic [SLOTS-1:0][TXID_W-1:0]     txid_q;
  logic [SLOTS-1:0][WAY_W-1:0]      way_q;

  logic [SLOTS-1:0]                 read_ready;
  logic                             read_found;
  logic [SLOT_W-1:0]                read_slot;
  logic [1:0]                       read_sram;
  logic                             data_valid_q;
  logic [SLOT_W-1:0]                data_slot_q;
  logic [1:0]                       data_sram_q;
  logic [AGENTS-1:0]                data_sharers;

  logic                             first_valid;
  logic [SLOT_W-1:0]                first_slot;
  logic                             first_recall;
  logic [INDEX_W-1:0]               first_index;
  logic [1:0]                       first_bank;
  logic [ENTRY_W-1:0]               first_entry;
  logic [ADDR_W-1:0]                first_addr;
  logic [AGENT_W-1:0]               first_requester;
  logic [TXID_W-1:0]                first_txid;
  logic [WAY_W-1:0]                 first_way;

  logic [SLOTS-1:0]                 snoop_ready;
  logic [SLOTS-1:0]                 send_masked;
  logic [SLOTS-1:0]                 send_pick;
  logic [SLOTS-1:0]                 send_mask_q;
  logic                             send;
  logic [SLOT_W-1:0]                send_slot;
  logic [63:0]                      send_bits;
  logic                             send_found;
  logic                             agent_found;
  logic [5:0]                       send_agent;
  logic [1:0]                       credit_q;

  logic [SLOTS-1:0]                 done_ready;
  logic                             done;
  logic                             done_found;
  logic [SLOT_W-1:0]                done_slot;

  logic                             ack_here;
  logic [SLOT_W-1:0]                ack_slot;

  logic                             snp_valid_q;
  snoop_t                           snp_data_q;
  logic                             msg_valid_q;
  logic [1:0]                       msg_bank_q;
  pool_msg_t                        msg_q;

  // vector reads, one a cycle, lowest waiting slot first
  for (genvar s = 0; s < SLOTS; s++) begin : waiting
    assign read_ready[s] = (state_q[s] == SLOT_DRAIN) && (drain_q[s] == 5'd0);
  end

  pool_first_one #(.WIDTH(SLOTS), .HIGHEST(1'b0)) u_read_slot (
    .bits  (read_ready),
    .found (read_found),
    .index (read_slot)
  );

  assign read_sram = index_q[read_slot][1:0];
  assign read_addr = index_q[read_slot][INDEX_W-1:2];

  always_comb begin
    read_request = '0;
    read_request[read_sram] = read_found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      data_slot_q <= '0;
      data_sram_q <= '0;
    end else begin
      data_valid_q <= read_found && read_grant[read_sram];
      data_slot_q <= read_slot;
      data_sram_q <= read_sram;
    end
  end

  assign data_sharers = read_sharers[data_sram_q];

  // take buses: lane 0 or the hand, and lane 1
  assign first_valid = invalidate_take[0] || recall_take;
  assign first_slot = invalidate_take[0] ? invalidate_slot[0] : recall_slot;
  assign first_recall = !invalidate_take[0];
  assign first_index = invalidate_take[0] ? invalidate_op[0].index : recall_index;
  assign first_bank = invalidate_take[0] ? invalidate_bank[0] : recall_backptr[12:11];
  assign first_entry = invalidate_take[0] ? invalidate_op[0].entry : '0;
  assign first_addr = invalidate_take[0] ? invalidate_op[0].addr
                                         : {{TAG_W{1'b0}}, recall_backptr[10:3], recall_backptr[12:11]};
  assign first_requester = invalidate_take[0] ? invalidate_op[0].agent : AGENT_NONE;
  assign first_txid = invalidate_take[0] ? invalidate_op[0].txid : '0;
  assign first_way = invalidate_take[0] ? '0 : recall_backptr[2:0];

  // snoop issue, one a cycle while a credit is held
  for (genvar s = 0; s < SLOTS; s++) begin : ready
    assign snoop_ready[s] = (state_q[s] == SLOT_SNOOP) && (pending_q[s] != '0);
    assign done_ready[s] = (state_q[s] == SLOT_SNOOP) && (pending_q[s] == '0) && (outstanding_q[s] == '0);
  end

  // slots take turns, starting above the last one that sent, so that a long
  // recall cannot hold back the snoops of a slot with a higher number
  assign send_masked = snoop_ready & send_mask_q;
  assign send_pick = (send_masked != '0) ? send_masked : snoop_ready;

  pool_first_one #(.WIDTH(SLOTS), .HIGHEST(1'b0)) u_send_slot (
    .bits  (send_pick),
    .found (send_found),
    .index (send_slot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_mask_q <= '1;
    end else if (send) begin
      send_mask_q <= ~((SLOTS'(2) << send_slot) - SLOTS'(1));
    end
  end

  assign send = send_found && agent_found && (credit_q != 2'd0);
  assign send_bits = {{(64-AGENTS){1'b0}}, pending_q[send_slot]};

  pool_first_one #(.WIDTH(64), .HIGHEST(1'b0)) u_send_agent (
    .bits  (send_bits),
    .found (agent_found),
    .index (send_agent)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 2'(POOL_SNP_CREDITS);
      snp_valid_q <= 1'b0;
      snp_data_q <= '0;
    end else begin
      credit_q <= credit_q + 2'(snp_credit) - 2'(send);
      snp_valid_q <= send;
      if (send) begin
        snp_data_q.kind <= SNP_INVALIDATE;
        snp_data_q.target <= send_agent;
        snp_data_q.addr <= addr_q[send_slot];
        snp_data_q.requester <= requester_q[send_slot];
        snp_data_q.txid <= txid_q[send_slot];
        snp_data_q.tracker <= {TRACK_POOL, 2'b00, send_slot};
      end
    end
  end

  assign snp_valid = snp_valid_q;
  assign snp_data = snp_data_q;

  // acknowledgments
  assign ack_here = ack_valid && (ack_tracker[7:5] == TRACK_POOL) && (ack_tracker[4:3] == 2'b00);
  assign ack_slot = ack_tracker[SLOT_W-1:0];

  // completion frees the vector and answers the bank
  pool_first_one #(.WIDTH(SLOTS), .HIGHEST(1'b0)) u_done_slot (
    .bits  (done_ready),
    .found (done_found),
    .index (done_slot)
  );

  assign done = done_found && free_allowed && !msg_valid_q;
  assign free_valid = done;
  assign free_index = index_q[done_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid_q <= 1'b0;
      msg_bank_q <= '0;
      msg_q <= '0;
    end else begin
      if (done) begin
        msg_valid_q <= 1'b1;
        msg_bank_q <= bank_q[done_slot];
        msg_q <= '0;
        msg_q.kind <= recall_q[done_slot] ? PR_RECALL_DONE : PR_INVALIDATE_DONE;
        msg_q.entry <= recall_q[done_slot] ? '0 : entry_q[done_slot];
        msg_q.index <= index_q[done_slot];
        msg_q.slot <= recall_q[done_slot] ? done_slot : '0;
        msg_q.set <= recall_q[done_slot] ? addr_q[done_slot][SET_W+1:2] : '0;
        msg_q.way <= recall_q[done_slot] ? way_q[done_slot] : '0;
      end else if (msg_accept) begin
        msg_valid_q <= 1'b0;
      end
    end
  end

  assign msg_valid = msg_valid_q;
  assign msg_bank = msg_bank_q;
  assign msg = msg_q;

  // slots
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic                 take_first;
    logic                 load_first;
    logic                 take_second;
    logic                 answered;
    logic [TAG_W-1:0]     answer_tag;
    logic                 wide_write;
    logic                 gated_clk;
    logic [1:0]           sram;
    logic                 granted;
    logic                 data_here;
    logic                 sent;
    logic                 acked;
    logic [4:0]           drain_start;
    logic [1:0]           drain_pops;

    logic [2:0]           state;
    logic                 recall;
    logic [4:0]           drain;
    logic [AGENTS-1:0]    pending;
    logic [COUNT_W-1:0]   outstanding;
    logic [INDEX_W-1:0]   index;
    logic [1:0]           bank;
    logic [ENTRY_W-1:0]   entry;
    logic [ADDR_W-1:0]    addr;
    logic [AGENT_W-1:0]   requester;
    logic [TXID_W-1:0]    txid;
    logic [WAY_W-1:0]     way;

    assign take_first = first_valid && (first_slot == SLOT_W'(s));
    assign load_first = (invalidate_take[0] || (recall_reading && (state_q[s] == SLOT_IDLE)))
                        && (first_slot == SLOT_W'(s));
    assign take_second = invalidate_take[1] && (invalidate_slot[1] == SLOT_W'(s));

    always_comb begin
      answered = 1'b0;
      answer_tag = '0;
      for (int b = 0; b < 4; b++) begin
        if (answer_valid[b] && (answer[b].slot == SLOT_W'(s))) begin
          answered = 1'b1;
          answer_tag = answer[b].tag;
        end
      end
    end

    assign sram = index_q[s][1:0];
    assign granted = read_found && (read_slot == SLOT_W'(s)) && read_grant[sram];
    assign data_here = data_valid_q && (data_slot_q == SLOT_W'(s));
    assign sent = send && (send_slot == SLOT_W'(s));
    assign acked = ack_here && (ack_slot == SLOT_W'(s));
    assign drain_start = take_first ? queue_count_next[first_index[1:0]]
                       : (take_second ? queue_count_next[invalidate_op[1].index[1:0]]
                                      : queue_count_next[sram]);
    assign drain_pops = queue_pops[sram];

    // the hand's candidate slot is loaded in every read cycle of the hand, taken or not,
    // so that the gate enable does not wait for the SRAM data. the candidate must be idle,
    // because with no slot free the slot search points at a busy slot.
    assign wide_write = load_first || take_second || (answered && (state_q[s] == SLOT_ANSWER)) || !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (wide_write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        index <= '0;
        bank <= '0;
        entry <= '0;
        addr <= '0;
        requester <= '0;
        txid <= '0;
        way <= '0;
      end else if (take_second) begin
        index <= invalidate_op[1].index;
        bank <= invalidate_bank[1];
        entry <= invalidate_op[1].entry;
        addr <= invalidate_op[1].addr;
        requester <= invalidate_op[1].agent;
        txid <= invalidate_op[1].txid;
        way <= '0;
      end else if (load_first) begin
        index <= first_index;
        bank <= first_bank;
        entry <= first_entry;
        addr <= first_addr;
        requester <= first_requester;
        txid <= first_txid;
        way <= first_way;
      end else begin
        addr[ADDR_W-1 -: TAG_W] <= answer_tag;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= SLOT_IDLE;
        recall <= 1'b0;
        drain <= '0;
        pending <= '0;
        outstanding <= '0;
      end else begin
        case (state)
          SLOT_IDLE: begin
            if (take_second || (take_first && !first_recall)) begin
              state <= SLOT_DRAIN;
              recall <= 1'b0;
              drain <= drain_start;
            end else if (take_first) begin
              state <= SLOT_ANSWER;
              recall <= 1'b1;
            end
          end
          SLOT_ANSWER: begin
            if (answered) begin
              state <= SLOT_DRAIN;
              drain <= drain_start;
            end
          end
          SLOT_DRAIN: begin
            if (granted) begin
              state <= SLOT_READ;
            end else if (drain > 5'(drain_pops)) begin
              drain <= drain - 5'(drain_pops);
            end else begin
              drain <= '0;
            end
          end
          SLOT_READ: begin
            state <= SLOT_SNOOP;
            pending <= data_sharers & ~agent_bit(requester);
          end
          SLOT_SNOOP: begin
            if (done && (done_slot == SLOT_W'(s))) begin
              state <= SLOT_IDLE;
              recall <= 1'b0;
            end
            if (sent) begin
              pending[send_agent] <= 1'b0;
            end
            outstanding <= outstanding + COUNT_W'(sent) - COUNT_W'(acked);
          end
          default: begin
            state <= SLOT_IDLE;
          end
        endcase
      end
    end

    assign state_q[s] = state;
    assign recall_q[s] = recall;
    assign drain_q[s] = drain;
    assign pending_q[s] = pending;
    assign outstanding_q[s] = outstanding;
    assign index_q[s] = index;
    assign bank_q[s] = bank;
    assign entry_q[s] = entry;
    assign addr_q[s] = addr;
    assign requester_q[s] = requester;
    assign txid_q[s] = txid;
    assign way_q[s] = way;

    assign slot_busy[s] = (state_q[s] != SLOT_IDLE);
    assign slot_recall[s] = recall_q[s];
    assign slot_index[s] = index_q[s];

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (state_q[s] == SLOT_READ) |-> data_here);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      acked |-> (state_q[s] == SLOT_SNOOP) && (outstanding_q[s] != '0));

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      answered |-> (state_q[s] == SLOT_ANSWER));

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (take_first || take_second) |-> (state_q[s] == SLOT_IDLE));

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      slot_busy[s] |-> !load_first && !take_second);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(invalidate_take[0] && invalidate_take[1] && (invalidate_slot[0] == invalidate_slot[1])));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    credit_q <= 2'(POOL_SNP_CREDITS));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(recall_take && (invalidate_take != 2'b00)));

endmodule
