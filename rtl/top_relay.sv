module top_relay
  import dir_pkg::*;
#(
  parameter int VRSP_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            bank_pq_valid,
  input  logic [3:0][PQ_W-1:0]  bank_pq_data,
  output logic [3:0]            bank_pq_credit,
  output logic                  pq0_valid,
  output logic [1:0]            pq0_bank,
  output logic [PQ_W-1:0]       pq0_data,
  output logic                  pq1_valid,
  output logic [1:0]            pq1_bank,
  output logic [PQ_W-1:0]       pq1_data,
  input  logic [1:0][3:0]       vrsp_count,
  input  logic [1:0]            vrsp_valid,
  input  logic [1:0]            vrsp_port,
  input  logic [3:0]            pool_pr_valid,
  input  logic [4*PR_W-1:0]     pool_pr_data,
  output logic [3:0]            bank_pr_valid,
  output logic [3:0][PR_W-1:0]  bank_pr_data,
  input  logic [3:0]            bank_rcl_valid,
  input  logic [3:0][RCL_W-1:0] bank_rcl_data,
  output logic [3:0]            pool_rcl_valid,
  output logic [4*RCL_W-1:0]    pool_rcl_data
);

  localparam int FILL_W = $clog2(PQ_CREDITS + 1);

  logic [3:0][FILL_W-1:0] buffer_count;
  logic [3:0][PQ_W-1:0] buffer_head;
  pool_op_t [3:0] head_op;
  logic [3:0] head_vector;
  logic [3:0] eligible;
  logic [3:0] pop;
  logic [3:0] turn;
  logic [3:0] vector_heads;
  logic [3:0] other_heads;
  logic [3:0] first_pick;
  logic [3:0] second_pick;
  logic [1:0][3:0] lane_pick;
  logic [1:0][PQ_W-1:0] lane_data;
  logic [1:0][1:0] sent_now;
  logic [1:0][1:0] sent_one_ago;
  logic [1:0][1:0] sent_two_ago;
  logic [1:0] vector_room;
  logic [1:0] lane_valid;
  logic [1:0][1:0] lane_bank;
  logic [1:0][1:0] arrived;

  // one buffer of PQ_CREDITS operations per bank, from which a vector-mode hit's add-sharer leaves
  // ahead of older operations of other kinds. The bank holds a later request to a line behind its
  // unanswered pool operations, except behind an add-sharer, so an add-sharer passes only
  // operations of other lines or another agent's add-sharer to the same vector.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    top_relay_buffer u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .push_valid  (bank_pq_valid[b]),
      .push_data   (bank_pq_data[b]),
      .pop         (pop[b]),
      .count       (buffer_count[b]),
      .head        (buffer_head[b]),
      .head_vector (head_vector[b])
    );

    assign head_op[b] = pool_op_t'(buffer_head[b]);
    assign eligible[b] = (buffer_count[b] != '0) & (~head_vector[b] | vector_room[head_op[b].port]);
  end

  // a vector-hit response needs room in its port queue of the merge, counting those already on the
  // way; the room is registered, taken a cycle early and before that cycle's departures
  for (genvar p = 0; p < 2; p++) begin : g_room
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vector_room[p] <= 1'b1;
      end else begin
        vector_room[p] <= 5'(vrsp_count[p]) + 5'(sent_now[p]) + 5'(sent_one_ago[p]) + 5'(sent_two_ago[p]) + 5'd2 <= 5'(VRSP_DEPTH);
      end
    end
  end

  // the pool answers two cycles after the lanes, and an add-sharer that it retries sends no response
  for (genvar p = 0; p < 2; p++) begin : g_answer
    assign arrived[p] = 2'(vrsp_valid[0] && (vrsp_port[0] == p[0])) + 2'(vrsp_valid[1] && (vrsp_port[1] == p[0]));

    vector_response_foreseen: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) arrived[p] <= sent_two_ago[p]);
  end

  // two lanes from different banks, vector hits first and each kind round robin
  function automatic logic [3:0] first_of(input logic [3:0] candidates, input logic [3:0] after);
    logic [3:0] later;
    later = candidates & after;
    return (later != 4'd0) ? (later & (~later + 4'd1)) : (candidates & (~candidates + 4'd1));
  endfunction

  assign vector_heads = eligible & head_vector;
  assign other_heads = eligible & ~head_vector;
  assign first_pick = (vector_heads != 4'd0) ? first_of(vector_heads, turn) : first_of(other_heads, turn);
  assign second_pick = ((vector_heads & ~first_pick) != 4'd0) ? first_of(vector_heads & ~first_pick, turn) : first_of(other_heads & ~first_pick, turn);
  assign lane_pick[0] = first_pick;
  assign lane_pick[1] = second_pick;
  assign pop = first_pick | second_pick;

  always_comb begin
    sent_now = '0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_valid[lane] = lane_pick[lane] != 4'd0;
      lane_bank[lane] = '0;
      lane_data[lane] = '0;
      for (int b = 0; b < 4; b++) begin
        if (lane_pick[lane][b]) begin
          lane_bank[lane] = 2'(b);
          lane_data[lane] = buffer_head[b];
          if (head_vector[b]) begin
            sent_now[head_op[b].port] = sent_now[head_op[b].port] + 2'd1;
          end
        end
      end
    end
  end

  assign pq0_valid = lane_valid[0];
  assign pq0_bank = lane_bank[0];
  assign pq0_data = lane_data[0];
  assign pq1_valid = lane_valid[1];
  assign pq1_bank = lane_bank[1];
  assign pq1_data = lane_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '1;
      sent_one_ago <= '0;
      sent_two_ago <= '0;
      bank_pq_credit <= '0;
    end else begin
      if (lane_valid[0]) begin
        turn <= ~((first_pick << 1) - 4'd1);
      end
      sent_one_ago <= sent_now;
      sent_two_ago <= sent_one_ago;
      bank_pq_credit <= pop;
    end
  end

  // pool messages and recall answers, one register each way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pr_valid <= '0;
      bank_pr_data <= '0;
      pool_rcl_valid <= '0;
      pool_rcl_data <= '0;
    end else begin
      bank_pr_valid <= pool_pr_valid;
      bank_pr_data <= pool_pr_data;
      pool_rcl_valid <= bank_rcl_valid;
      pool_rcl_data <= bank_rcl_data;
    end
  end

  // checks
  lanes_from_different_banks: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pq0_valid && pq1_valid |-> pq0_bank != pq1_bank);
  lane1_only_with_lane0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pq1_valid |-> pq0_valid);

endmodule
