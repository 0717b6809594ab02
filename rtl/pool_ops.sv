module pool_ops
  import dir_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [1:0]                      op_valid,
  input  logic [1:0][1:0]                 op_bank,
  input  pool_op_t [1:0]                  op,

  input  logic [SLOTS-1:0]                slot_busy,
  input  logic [SLOTS-1:0]                slot_recall,
  input  logic [SLOTS-1:0][INDEX_W-1:0]   slot_index,

  output logic [1:0]                      alloc_take,
  input  logic [1:0]                      alloc_grant,
  input  logic [1:0][INDEX_W-1:0]         alloc_index,
  output logic                            refused,

  output logic [1:0]                      free_valid,

  output logic [1:0]                      push_valid,
  output logic [1:0]                      push_remove,
  output logic [1:0][1:0]                 push_sram,
  output logic [1:0][7:0]                 push_addr,

  output logic [1:0][2:0][AGENT_W-1:0]    alloc_agents,
  output logic [1:0][12:0]                alloc_backptr,

  output logic [1:0]                      invalidate_take,
  output logic [1:0][SLOT_W-1:0]          invalidate_slot,

  output logic [1:0]                      reply_valid,
  output pool_msg_t [1:0]                 reply,

  output logic [1:0]                      vrsp_valid,
  output response_t [1:0]                 vrsp
);

  logic [1:0]             under_recall;
  logic [1:0]             is_alloc;
  logic [1:0]             is_add;
  logic [1:0]             is_remove;
  logic [1:0]             is_invalidate;
  logic [1:0]             is_free;
  logic [SLOTS-1:0]       free_slots;
  logic                   low_found;
  logic                   high_found;
  logic [SLOT_W-1:0]      low_slot;
  logic [SLOT_W-1:0]      high_slot;
  logic [1:0]             slot_ok;

  // decode
  for (genvar lane = 0; lane < 2; lane++) begin : decode
    assign is_alloc[lane] = op_valid[lane] && (op[lane].op == PQ_ALLOC);
    assign is_add[lane] = op_valid[lane] && (op[lane].op == PQ_ADD);
    assign is_remove[lane] = op_valid[lane] && (op[lane].op == PQ_REMOVE);
    assign is_invalidate[lane] = op_valid[lane] && (op[lane].op == PQ_INVALIDATE_ALL);
    assign is_free[lane] = op_valid[lane] && (op[lane].op == PQ_FREE);

    always_comb begin
      under_recall[lane] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_busy[s] && slot_recall[s] && (slot_index[s] == op[lane].index)) begin
          under_recall[lane] = 1'b1;
        end
      end
    end
  end

  // recall slots for invalidate-all, lane 0 from the low end and lane 1 from the high end
  assign free_slots = ~slot_busy;

  pool_first_one #(.WIDTH(SLOTS), .HIGHEST(1'b0)) u_low_slot (
    .bits  (free_slots),
    .found (low_found),
    .index (low_slot)
  );

  pool_first_one #(.WIDTH(SLOTS), .HIGHEST(1'b1)) u_high_slot (
    .bits  (free_slots),
    .found (high_found),
    .index (high_slot)
  );

  assign slot_ok[0] = low_found;
  assign slot_ok[1] = high_found && !(invalidate_take[0] && (low_slot == high_slot));

  assign invalidate_take[0] = is_invalidate[0] && !under_recall[0] && slot_ok[0];
  assign invalidate_take[1] = is_invalidate[1] && !under_recall[1] && slot_ok[1];
  assign invalidate_slot[0] = low_slot;
  assign invalidate_slot[1] = high_slot;

  // allocation and vector updates
  assign alloc_take = is_alloc;
  assign refused = |(is_alloc & ~alloc_grant);
  assign free_valid = is_free;

  for (genvar lane = 0; lane < 2; lane++) begin : update
    assign push_valid[lane] = (is_add[lane] || is_remove[lane]) && !under_recall[lane];
    assign push_remove[lane] = is_remove[lane];
    assign push_sram[lane] = op[lane].index[1:0];
    assign push_addr[lane] = op[lane].index[INDEX_W-1:2];
    assign alloc_agents[lane] = {op[lane].agent_c, op[lane].agent_b, op[lane].agent};
    assign alloc_backptr[lane] = {op_bank[lane], op[lane].addr[SET_W+1:2], op[lane].way};
  end

  // immediate replies
  for (genvar lane = 0; lane < 2; lane++) begin : answer
    always_comb begin
      reply_valid[lane] = 1'b0;
      reply[lane] = '0;
      reply[lane].entry = op[lane].entry;
      reply[lane].index = op[lane].index;
      if (is_alloc[lane]) begin
        reply_valid[lane] = 1'b1;
        reply[lane].kind = alloc_grant[lane] ? PR_GRANT : PR_ALLOC_RETRY;
        reply[lane].index = alloc_grant[lane] ? alloc_index[lane] : '0;
        reply[lane].set = op[lane].addr[SET_W+1:2];
        reply[lane].way = op[lane].way;
      end else if (is_add[lane]) begin
        reply_valid[lane] = 1'b1;
        reply[lane].kind = under_recall[lane] ? PR_ADD_RETRY : PR_ADD_DONE;
      end else if (is_remove[lane] && under_recall[lane]) begin
        reply_valid[lane] = 1'b1;
        reply[lane].kind = PR_REMOVE_RETRY;
      end else if (is_invalidate[lane] && !invalidate_take[lane]) begin
        reply_valid[lane] = 1'b1;
        reply[lane].kind = PR_INVALIDATE_RETRY;
      end
    end

    assign vrsp_valid[lane] = is_add[lane] && op[lane].respond && !under_recall[lane];
    assign vrsp[lane].txid = op[lane].txid;
    assign vrsp[lane].agent = op[lane].agent;
    assign vrsp[lane].status = ST_SHARED_MEM;
    assign vrsp[lane].source = '0;
  end

  // operation checks
  for (genvar lane = 0; lane < 2; lane++) begin : check
    logic in_invalidate;

    always_comb begin
      in_invalidate = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_busy[s] && !slot_recall[s] && (slot_index[s] == op[lane].index)) begin
          in_invalidate = 1'b1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      op_valid[lane] |-> is_alloc[lane] || is_add[lane] || is_remove[lane] || is_invalidate[lane] || is_free[lane]);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (op_valid[lane] && (op[lane].op != PQ_ALLOC)) |-> !in_invalidate);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    &op_valid |-> op_bank[0] != op_bank[1]);

endmodule
