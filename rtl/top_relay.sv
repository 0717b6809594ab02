module top_relay
  import dir_pkg::*;
#(
  parameter int VRSP_DEPTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            target_valid,
  input  logic [3:0]            target_port,
  input  logic [3:0][REQ_W-1:0] target_data,
  input  logic [3:0]            bank_pq_valid,
  input  logic [3:0][PQ_W-1:0]  bank_pq_data,
  output logic [3:0]            bank_pq_credit,
  output logic [3:0]            relay_stop,
  output logic [3:0]            due_notice,
  output logic                  pq0_valid,
  output logic [1:0]            pq0_bank,
  output logic [PQ_W-1:0]       pq0_data,
  output logic                  pq1_valid,
  output logic [1:0]            pq1_bank,
  output logic [PQ_W-1:0]       pq1_data,
  input  logic [1:0][3:0]       vrsp_count,
  input  logic [1:0]            vrsp_valid,
  input  logic [1:0]            vrsp_port,
  output logic [1:0]            vrsp_due,
  input  logic [3:0]            pool_pr_valid,
  input  logic [4*PR_W-1:0]     pool_pr_data,
  output logic [3:0]            bank_pr_valid,
  output logic [3:0][PR_W-1:0]  bank_pr_data,
  input  logic [3:0]            bank_rcl_valid,
  input  logic [3:0][RCL_W-1:0] bank_rcl_data,
  output logic [3:0]            pool_rcl_valid,
  output logic [4*RCL_W-1:0]    pool_rcl_data
);

  localparam int RECORD_STAGES = 5;

  typedef struct packed {
    logic valid;
    logic port;
    logic [AGENT_W-1:0] agent;
    logic [TXID_W-1:0] txid;
  } dispatch_record_t;

  dispatch_record_t [3:0][RECORD_STAGES-1:0] record;
  logic [3:0][PQ_W-1:0] offer_data;
  pool_op_t [3:0] offer_op;
  logic [3:0] offer_valid;
  logic [3:0] offer_due;
  logic [3:0] offer_vector;
  logic [3:0] eligible;
  logic [3:0] pop;
  logic [3:0] turn;
  logic [3:0] due_offers;
  logic [3:0] vector_offers;
  logic [3:0] other_offers;
  logic [3:0] first_pick;
  logic [3:0] second_pick;
  logic [1:0][3:0] lane_pick;
  logic [1:0][PQ_W-1:0] lane_data;
  logic [1:0] lane_due;
  logic [1:0] lane_port;
  logic [1:0] lane_due_one_ago;
  logic [1:0][1:0] sent_now;
  logic [1:0][1:0] sent_one_ago;
  logic [1:0][1:0] sent_two_ago;
  logic [1:0] vector_room;
  logic [1:0] lane_valid;
  logic [1:0][1:0] lane_bank;
  logic [1:0][1:0] arrived;

  // the requests dispatched to each bank over the last five cycles, so that an add-sharer that
  // leaves its bank in its request's decision cycle is known as due
  for (genvar b = 0; b < 4; b++) begin : g_record
    request_t request;

    assign request = request_t'(target_data[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record[b] <= '0;
      end else begin
        record[b][0].valid <= target_valid[b];
        record[b][0].port <= target_port[b];
        record[b][0].agent <= request.agent;
        record[b][0].txid <= request.txid;
        for (int s = 1; s < RECORD_STAGES; s++) begin
          record[b][s] <= record[b][s-1];
        end
      end
    end
  end

  // one buffer per bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    top_relay_buffer #(
      .DEPTH (DEPTH)
    ) u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .push_valid     (bank_pq_valid[b]),
      .push_data      (bank_pq_data[b]),
      .expected_valid (record[b][RECORD_STAGES-1].valid),
      .expected_port  (record[b][RECORD_STAGES-1].port),
      .expected_agent (record[b][RECORD_STAGES-1].agent),
      .expected_txid  (record[b][RECORD_STAGES-1].txid),
      .pop            (pop[b]),
      .offer_valid    (offer_valid[b]),
      .offer_data     (offer_data[b]),
      .offer_due      (offer_due[b]),
      .offer_vector   (offer_vector[b]),
      .arrival_due    (due_notice[b]),
      .credit         (bank_pq_credit[b]),
      .stop           (relay_stop[b])
    );

    assign offer_op[b] = pool_op_t'(offer_data[b]);
    assign eligible[b] = offer_valid[b] & (offer_due[b] | ~offer_vector[b] | vector_room[offer_op[b].port]);
  end

  // a late vector-hit response needs room in its port queue of the merge, counting those already
  // on the way; the room is registered, taken a cycle early and before that cycle's departures.
  // due responses have a queue of their own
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
    assign arrived[p] = 2'(vrsp_valid[0] && !vrsp_due[0] && (vrsp_port[0] == p[0]))
                      + 2'(vrsp_valid[1] && !vrsp_due[1] && (vrsp_port[1] == p[0]));

    vector_response_foreseen: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) arrived[p] <= sent_two_ago[p]);
  end

  // two lanes from different banks: due add-sharers, then other vector hits, then the rest, each
  // kind round robin
  function automatic logic [3:0] first_of(input logic [3:0] candidates, input logic [3:0] after);
    logic [3:0] later;
    later = candidates & after;
    return (later != 4'd0) ? (later & (~later + 4'd1)) : (candidates & (~candidates + 4'd1));
  endfunction

  function automatic logic [3:0] pick(input logic [3:0] due, input logic [3:0] vector, input logic [3:0] other,
                                      input logic [3:0] after);
    return (due != 4'd0) ? first_of(due, after) : (vector != 4'd0) ? first_of(vector, after) : first_of(other, after);
  endfunction

  assign due_offers = eligible & offer_due;
  assign vector_offers = eligible & ~offer_due & offer_vector;
  assign other_offers = eligible & ~offer_due & ~offer_vector;
  assign first_pick = pick(due_offers, vector_offers, other_offers, turn);
  assign second_pick = pick(due_offers & ~first_pick, vector_offers & ~first_pick, other_offers & ~first_pick, turn);
  assign lane_pick[0] = first_pick;
  assign lane_pick[1] = second_pick;
  assign pop = first_pick | second_pick;

  always_comb begin
    sent_now = '0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_valid[lane] = lane_pick[lane] != 4'd0;
      lane_bank[lane] = '0;
      lane_data[lane] = '0;
      lane_due[lane] = 1'b0;
      lane_port[lane] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (lane_pick[lane][b]) begin
          lane_bank[lane] = 2'(b);
          lane_data[lane] = offer_data[b];
          lane_due[lane] = offer_due[b];
          lane_port[lane] = offer_op[b].port;
          if (offer_vector[b] && !offer_due[b]) begin
            sent_now[offer_op[b].port] = sent_now[offer_op[b].port] + 2'd1;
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
      lane_due_one_ago <= '0;
      vrsp_due <= '0;
    end else begin
      if (lane_valid[0]) begin
        turn <= ~((first_pick << 1) - 4'd1);
      end
      sent_one_ago <= sent_now;
      sent_two_ago <= sent_one_ago;
      lane_due_one_ago <= lane_due & lane_valid;
      vrsp_due <= lane_due_one_ago;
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
  due_lanes_differ_in_port: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lane_due[0] && lane_due[1] && lane_valid[1] |-> lane_port[0] != lane_port[1]);

  // every request dispatched to a bank finds a relay credit there in its decision cycle. the mirror
  // holds the bank's credit count of the cycle before
  for (genvar b = 0; b < 4; b++) begin : g_credit_check
    logic [2:0] bank_credits;
    logic [1:0] credit_history;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_credits <= 3'(PQ_CREDITS);
        credit_history <= '0;
      end else begin
        bank_credits <= bank_credits + 3'(credit_history[1]) - 3'(bank_pq_valid[b]);
        credit_history <= {credit_history[0], bank_pq_credit[b]};
      end
    end

    credit_at_decision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      record[b][RECORD_STAGES-1].valid |-> bank_credits + 3'(credit_history[1]) != 3'd0);
  end

endmodule
