module dir_pool
  import dir_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      scan_en,
  // the chains are stitched into the netlist after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [POOL_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [POOL_CHAINS-1:0]    scan_out,

  input  logic                      req_valid,
  input  logic                      req_port,
  input  logic [REQ_W-1:0]          req_data,

  output logic                      rsp_valid,
  output logic                      rsp_port,
  output logic [RSP_W-1:0]          rsp_data,

  output logic [1:0]                vrsp_valid,
  output logic [1:0]                vrsp_port,
  output logic [2*RSP_W-1:0]        vrsp_data,

  input  logic                      pq0_valid,
  input  logic [1:0]                pq0_bank,
  input  logic [PQ_W-1:0]           pq0_data,
  input  logic                      pq1_valid,
  input  logic [1:0]                pq1_bank,
  input  logic [PQ_W-1:0]           pq1_data,

  output logic [3:0]                pr_valid,
  output logic [4*PR_W-1:0]         pr_data,

  input  logic [3:0]                rcl_valid,
  input  logic [4*RCL_W-1:0]        rcl_data,

  output logic                      snp_valid,
  output logic [SNP_W-1:0]          snp_data,
  input  logic                      snp_credit,

  input  logic                      ack_valid,
  input  logic [ACK_W-1:0]          ack_data,

  output logic                      pool_hold,
  output logic                      init_done
);

  // the crossbar acts on pool_hold two cycles after it is loaded, and its last dispatch
  // reaches the input register six cycles later, so 16 operations can follow the hold.
  // four more entries keep the SRAM busy over those eight cycles.
  localparam int IN_FLIGHT = 16;
  localparam int QUEUE_DEPTH = IN_FLIGHT + 4;

  logic [3:0]                     sram_enable;
  logic [3:0]                     sram_write;
  logic [3:0][7:0]                sram_addr;
  logic [3:0][63:0]               sram_wdata;
  logic [3:0][63:0]               sram_rdata;

  logic                           req_valid_q;
  logic                           req_port_q;
  request_t                       req_q;
  logic [1:0]                     op_valid_q;
  logic [1:0][1:0]                op_bank_q;
  pool_op_t [1:0]                 op_q;
  logic [3:0]                     answer_valid_q;
  recall_answer_t [3:0]           answer_q;
  logic                           ack_valid_q;
  ack_t                           ack_q;
  logic                           snp_credit_q;

  logic [SET_W:0]                 init_count_q;
  logic                           init_active;
  logic                           init_done_q;

  logic [INDEX_W:0]               watermark;

  logic [1:0]                     alloc_take;
  logic [1:0]                     alloc_grant;
  logic [1:0][INDEX_W-1:0]        alloc_index;
  logic                           refused;
  logic [1:0]                     lane_free;
  logic [1:0]                     push_valid;
  logic [1:0]                     push_remove;
  logic [1:0][1:0]                push_sram;
  logic [1:0][7:0]                push_addr;
  logic [1:0][2:0][AGENT_W-1:0]   alloc_agents;
  logic [1:0][12:0]               alloc_backptr;
  logic [1:0]                     invalidate_take;
  logic [1:0][SLOT_W-1:0]         invalidate_slot;
  logic [1:0]                     reply_valid;
  pool_msg_t [1:0]                reply;
  logic [1:0]                     vrsp_lane_valid;
  response_t [1:0]                vrsp_lane;

  logic [1:0]                     free_valid;
  logic [1:0][INDEX_W-1:0]        free_index;
  logic [INDEX_W:0]               free_count;
  logic [INDEX_W-1:0]             probe_index;
  logic                           probe_free;

  logic [3:0]                     engine_request;
  logic [7:0]                     engine_addr;
  logic [3:0]                     engine_grant;
  logic [3:0]                     hand_request;
  logic [7:0]                     hand_addr;
  logic [3:0]                     hand_grant;
  logic [3:0][AGENTS-1:0]         read_sharers;
  logic [3:0][12:0]               read_backptr;
  logic [3:0]                     queue_idle;
  logic [3:0][4:0]                queue_count_next;
  logic [3:0][1:0]                queue_pops;
  logic [3:0]                     result_valid;
  logic [3:0][1:0]                result_bank;
  pool_msg_t [3:0]                result_msg;
  logic [3:0]                     result_accept;

  logic                           engine_free_allowed;
  logic                           engine_free;
  logic [INDEX_W-1:0]             engine_free_index;
  logic                           engine_msg_valid;
  logic [1:0]                     engine_msg_bank;
  pool_msg_t                      engine_msg;
  logic                           engine_msg_accept;
  logic [SLOTS-1:0]               slot_busy;
  logic [SLOTS-1:0]               slot_recall;
  logic [SLOTS-1:0][INDEX_W-1:0]  slot_index;

  logic [1:0]                     lane_valid;
  logic [1:0][INDEX_W-1:0]        lane_index;
  logic                           recall_reading;
  logic                           recall_take;
  logic [SLOT_W-1:0]              recall_slot;
  logic [INDEX_W-1:0]             recall_index;
  logic [12:0]                    recall_backptr;
  logic                           recall_msg_valid;
  logic [1:0]                     recall_msg_bank;
  pool_msg_t                      recall_msg;
  logic                           recall_msg_accept;

  logic [5:0]                     source_valid;
  logic [5:0][1:0]                source_bank;
  pool_msg_t [5:0]                source_msg;
  logic [5:0]                     source_accept;

  logic [1:0]                     vrsp_valid_q;
  logic [1:0]                     vrsp_port_q;
  response_t [1:0]                vrsp_q;
  logic                           pool_hold_q;
  logic                           hold_next;

  assign scan_out = '0;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_port_q <= 1'b0;
      req_q <= '0;
      op_valid_q <= '0;
      op_bank_q <= '0;
      op_q <= '0;
      answer_valid_q <= '0;
      answer_q <= '0;
      ack_valid_q <= 1'b0;
      ack_q <= '0;
      snp_credit_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      req_port_q <= req_port;
      req_q <= req_data;
      op_valid_q <= {pq1_valid, pq0_valid};
      op_bank_q <= {pq1_bank, pq0_bank};
      op_q <= {pq1_data, pq0_data};
      answer_valid_q <= rcl_valid;
      answer_q <= rcl_data;
      ack_valid_q <= ack_valid;
      ack_q <= ack_data;
      snp_credit_q <= snp_credit;
    end
  end

  // clearing of the vector store after reset
  assign init_active = !init_count_q[SET_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count_q <= '0;
      init_done_q <= 1'b0;
    end else begin
      if (init_active) begin
        init_count_q <= init_count_q + (SET_W+1)'(1);
      end
      init_done_q <= !init_active;
    end
  end

  assign init_done = init_done_q;

  // configuration writes
  pool_config u_config (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid_q),
    .req_port  (req_port_q),
    .req       (req_q),
    .rsp_valid (rsp_valid),
    .rsp_port  (rsp_port),
    .rsp       (rsp_data),
    .watermark (watermark)
  );

  // operation lanes
  pool_ops u_ops (
    .clk             (clk),
    .rst_n           (rst_n),
    .op_valid        (op_valid_q),
    .op_bank         (op_bank_q),
    .op              (op_q),
    .slot_busy       (slot_busy),
    .slot_recall     (slot_recall),
    .slot_index      (slot_index),
    .alloc_take      (alloc_take),
    .alloc_grant     (alloc_grant),
    .alloc_index     (alloc_index),
    .refused         (refused),
    .free_valid      (lane_free),
    .push_valid      (push_valid),
    .push_remove     (push_remove),
    .push_sram       (push_sram),
    .push_addr       (push_addr),
    .alloc_agents    (alloc_agents),
    .alloc_backptr   (alloc_backptr),
    .invalidate_take (invalidate_take),
    .invalidate_slot (invalidate_slot),
    .reply_valid     (reply_valid),
    .reply           (reply),
    .vrsp_valid      (vrsp_lane_valid),
    .vrsp            (vrsp_lane)
  );

  // free map ports, the lanes first and the engine in a spare port
  assign engine_free_allowed = !(lane_free[0] && lane_free[1]);
  assign free_valid[0] = lane_free[0] || engine_free;
  assign free_index[0] = lane_free[0] ? op_q[0].index : engine_free_index;
  assign free_valid[1] = lane_free[1] || (engine_free && lane_free[0]);
  assign free_index[1] = lane_free[1] ? op_q[1].index : engine_free_index;

  pool_alloc u_alloc (
    .clk         (clk),
    .rst_n       (rst_n),
    .take        (alloc_take),
    .grant       (alloc_grant),
    .grant_index (alloc_index),
    .free_valid  (free_valid),
    .free_index  (free_index),
    .probe_index (probe_index),
    .probe_free  (probe_free),
    .free_count  (free_count)
  );

  // update queues and the vector store
  for (genvar s = 0; s < 4; s++) begin : queue
    logic [1:0] push;
    logic [1:0] alloc;

    assign push[0] = push_valid[0] && (push_sram[0] == 2'(s));
    assign push[1] = push_valid[1] && (push_sram[1] == 2'(s));
    assign alloc[0] = alloc_grant[0] && (alloc_index[0][1:0] == 2'(s));
    assign alloc[1] = alloc_grant[1] && (alloc_index[1][1:0] == 2'(s));

    pool_queue #(.SRAM_ID(2'(s)), .DEPTH(QUEUE_DEPTH)) u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .init_active    (init_active),
      .init_addr      (init_count_q[SET_W-1:0]),
      .push_valid     (push),
      .push_remove    (push_remove),
      .push_addr      (push_addr),
      .push_agent     ({op_q[1].agent, op_q[0].agent}),
      .push_bank      (op_bank_q),
      .push_entry     ({op_q[1].entry, op_q[0].entry}),
      .alloc_valid    (|alloc),
      .alloc_addr     (alloc[1] ? alloc_index[1][INDEX_W-1:2] : alloc_index[0][INDEX_W-1:2]),
      .alloc_agents   (alloc[1] ? alloc_agents[1] : alloc_agents[0]),
      .alloc_backptr  (alloc[1] ? alloc_backptr[1] : alloc_backptr[0]),
      .engine_request (engine_request[s]),
      .engine_addr    (engine_addr),
      .engine_grant   (engine_grant[s]),
      .hand_request   (hand_request[s]),
      .hand_addr      (hand_addr),
      .hand_grant     (hand_grant[s]),
      .sram_enable    (sram_enable[s]),
      .sram_write     (sram_write[s]),
      .sram_addr      (sram_addr[s]),
      .sram_wdata     (sram_wdata[s]),
      .sram_rdata     (sram_rdata[s]),
      .read_sharers   (read_sharers[s]),
      .read_backptr   (read_backptr[s]),
      .idle           (queue_idle[s]),
      .count_next     (queue_count_next[s]),
      .pops           (queue_pops[s]),
      .result_valid   (result_valid[s]),
      .result_bank    (result_bank[s]),
      .result_msg     (result_msg[s]),
      .result_accept  (result_accept[s])
    );
  end

  sram_256x64 u_sram0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  (sram_wdata[0]),
    .rdata  (sram_rdata[0])
  );

  sram_256x64 u_sram1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[1]),
    .wdata  (sram_wdata[1]),
    .rdata  (sram_rdata[1])
  );

  sram_256x64 u_sram2 (
    .clk    (clk),
    .enable (sram_enable[2]),
    .write  (sram_write[2]),
    .addr   (sram_addr[2]),
    .wdata  (sram_wdata[2]),
    .rdata  (sram_rdata[2])
  );

  sram_256x64 u_sram3 (
    .clk    (clk),
    .enable (sram_enable[3]),
    .write  (sram_write[3]),
    .addr   (sram_addr[3]),
    .wdata  (sram_wdata[3]),
    .rdata  (sram_rdata[3])
  );

  // invalidation engine
  pool_engine u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .invalidate_take  (invalidate_take),
    .invalidate_slot  (invalidate_slot),
    .invalidate_bank  (op_bank_q),
    .invalidate_op    (op_q),
    .recall_reading   (recall_reading),
    .recall_take      (recall_take),
    .recall_slot      (recall_slot),
    .recall_index     (recall_index),
    .recall_backptr   (recall_backptr),
    .answer_valid     (answer_valid_q),
    .answer           (answer_q),
    .queue_count_next (queue_count_next),
    .queue_pops       (queue_pops),
    .read_request     (engine_request),
    .read_addr        (engine_addr),
    .read_grant       (engine_grant),
    .read_sharers     (read_sharers),
    .ack_valid        (ack_valid_q),
    .ack_tracker      (ack_q.tracker),
    .snp_credit       (snp_credit_q),
    .snp_valid        (snp_valid),
    .snp_data         (snp_data),
    .free_allowed     (engine_free_allowed),
    .free_valid       (engine_free),
    .free_index       (engine_free_index),
    .msg_valid        (engine_msg_valid),
    .msg_bank         (engine_msg_bank),
    .msg              (engine_msg),
    .msg_accept       (engine_msg_accept),
    .slot_busy        (slot_busy),
    .slot_recall      (slot_recall),
    .slot_index       (slot_index)
  );

  // watermark recall
  for (genvar lane = 0; lane < 2; lane++) begin : lane_target
    assign lane_valid[lane] = op_valid_q[lane] && (op_q[lane].op != PQ_ALLOC);
    assign lane_index[lane] = op_q[lane].index;
  end

  pool_recall u_recall (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (init_done_q),
    .free_count     (free_count),
    .watermark      (watermark),
    .refused        (refused),
    .slot_busy      (slot_busy),
    .slot_recall    (slot_recall),
    .slot_index     (slot_index),
    .lane_take      (|invalidate_take),
    .lane_valid     (lane_valid),
    .lane_index     (lane_index),
    .queue_idle     (queue_idle),
    .probe_index    (probe_index),
    .probe_free     (probe_free),
    .read_request   (hand_request),
    .read_addr      (hand_addr),
    .read_grant     (hand_grant),
    .read_sharers   (read_sharers),
    .read_backptr   (read_backptr),
    .reading        (recall_reading),
    .take           (recall_take),
    .take_slot      (recall_slot),
    .take_index     (recall_index),
    .take_backptr   (recall_backptr),
    .msg_valid      (recall_msg_valid),
    .msg_bank       (recall_msg_bank),
    .msg            (recall_msg),
    .msg_accept     (recall_msg_accept)
  );

  // messages to the banks
  assign source_valid = {recall_msg_valid, engine_msg_valid, result_valid};
  assign source_bank = {recall_msg_bank, engine_msg_bank, result_bank};
  assign source_msg = {recall_msg, engine_msg, result_msg};
  assign result_accept = source_accept[3:0];
  assign engine_msg_accept = source_accept[4];
  assign recall_msg_accept = source_accept[5];

  pool_msg #(.SOURCES(6)) u_msg (
    .clk           (clk),
    .rst_n         (rst_n),
    .reply_valid   (reply_valid),
    .reply_bank    (op_bank_q),
    .reply         (reply),
    .wake_trigger  (|free_valid),
    .source_valid  (source_valid),
    .source_bank   (source_bank),
    .source_msg    (source_msg),
    .source_accept (source_accept),
    .pr_valid      (pr_valid),
    .pr_data       (pr_data)
  );

  // responses to vector-mode hits and the dispatch hold
  always_comb begin
    hold_next = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (queue_count_next[s] >= 5'(QUEUE_DEPTH - IN_FLIGHT)) begin
        hold_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrsp_valid_q <= '0;
      vrsp_port_q <= '0;
      vrsp_q <= '0;
      pool_hold_q <= 1'b0;
    end else begin
      vrsp_valid_q <= vrsp_lane_valid;
      vrsp_port_q <= {op_q[1].port, op_q[0].port};
      vrsp_q <= vrsp_lane;
      pool_hold_q <= hold_next;
    end
  end

  assign vrsp_valid = vrsp_valid_q;
  assign vrsp_port = vrsp_port_q;
  assign vrsp_data = vrsp_q;
  assign pool_hold = pool_hold_q;

  // the engine sends invalidates only, to agents 0 to 47
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ack_valid_q |-> (ack_q.agent < AGENT_W'(AGENTS)) && (ack_q.kind != ACK_FORWARDED));

endmodule
