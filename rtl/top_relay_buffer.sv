module top_relay_buffer
  import dir_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            push_valid,
  input  logic [PQ_W-1:0] push_data,
  input  logic            expected_valid,
  input  logic            expected_port,
  input  logic [AGENT_W-1:0] expected_agent,
  input  logic [TXID_W-1:0]  expected_txid,
  input  logic            pop,
  output logic            offer_valid,
  output logic [PQ_W-1:0] offer_data,
  output logic            offer_due,
  output logic            offer_vector,
  output logic            arrival_due,
  output logic            credit,
  output logic            stop
);

  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam int OWED_W = $clog2(PQ_CREDITS + 1);

  logic arrival_valid;
  logic [PQ_W-1:0] arrival_data;
  logic from_arrival;
  logic queue_push;
  logic queue_pop;
  logic [FILL_W-1:0] queue_count;
  logic [PQ_W-1:0] queue_head;
  logic [FILL_W-1:0] kept;
  logic [OWED_W-1:0] owed;
  logic [OWED_W-1:0] owed_now;
  logic [FILL_W+1:0] reach;
  logic give;
  pool_op_t push_op;
  pool_op_t arrival_op;
  pool_op_t head_op;

  // the bank's pins load a register and nothing else, so the path outside the bank stays short.
  // a due add-sharer is the one of the request dispatched to this bank five cycles earlier
  assign push_op = pool_op_t'(push_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_due <= 1'b0;
    end else begin
      arrival_valid <= push_valid;
      arrival_due <= push_valid & (push_op.op == PQ_ADD) & push_op.respond & expected_valid
                     & (push_op.port == expected_port) & (push_op.agent == expected_agent)
                     & (push_op.txid == expected_txid);
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= push_data;
  end

  // older operations wait in order of arrival
  top_fifo #(
    .WIDTH  (PQ_W),
    .DEPTH  (DEPTH),
    .WRITES (1)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (queue_push),
    .push_data  (arrival_data),
    .push_taken (),
    .pop        (queue_pop),
    .count      (queue_count),
    .head       (queue_head)
  );

  // a due add-sharer leaves at once, ahead of the waiting operations of its bank
  assign from_arrival = arrival_valid & (arrival_due | (queue_count == '0));
  assign offer_valid = arrival_valid | (queue_count != '0);
  assign offer_data = from_arrival ? arrival_data : queue_head;
  assign offer_due = arrival_due;

  assign arrival_op = pool_op_t'(arrival_data);
  assign head_op = pool_op_t'(queue_head);
  assign offer_vector = from_arrival ? (arrival_op.op == PQ_ADD) & arrival_op.respond
                                     : (head_op.op == PQ_ADD) & head_op.respond;

  assign queue_pop = pop & ~from_arrival;
  assign queue_push = arrival_valid & ~(pop & from_arrival);
  assign kept = queue_count + FILL_W'(queue_push) - FILL_W'(queue_pop);

  // credits go back as operations arrive while the buffer can take every credit that the bank
  // then holds, and as operations leave once it is that full
  assign owed_now = owed + OWED_W'(arrival_valid);
  assign reach = (FILL_W+2)'(kept) + (FILL_W+2)'(PQ_CREDITS) - (FILL_W+2)'(owed_now) + (FILL_W+2)'(1);
  assign give = (owed_now != '0) & (reach <= (FILL_W+2)'(DEPTH));

  // a dispatch now is decided five cycles on. the bank then holds a credit for its add-sharer when
  // no credit is owed and at most DEPTH - 4 operations wait three cycles before, and the waiting
  // operations grow by one a cycle at most
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      credit <= 1'b0;
      stop <= 1'b0;
    end else begin
      owed <= owed_now - OWED_W'(give);
      credit <= give;
      stop <= (kept + FILL_W'(3) > FILL_W'(DEPTH - 4)) | (owed_now != OWED_W'(give));
    end
  end

  // checks
  due_leaves_at_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) arrival_due |-> pop);
  pop_needs_offer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> offer_valid);
  queue_has_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_push |-> queue_count < FILL_W'(DEPTH));
  buffer_covers_credits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (FILL_W+2)'(queue_count) + (FILL_W+2)'(PQ_CREDITS) - (FILL_W+2)'(owed) <= (FILL_W+2)'(DEPTH));
  owed_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) owed_now <= OWED_W'(PQ_CREDITS));

endmodule
