module bank_recall
  import dir_pkg::*;
#(
  parameter int RECORDS = 2 * SLOTS,
  parameter int RECORD_W = $clog2(RECORDS)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          block_valid,
  input  logic [SLOT_W-1:0]             block_slot,
  input  logic [SET_W-1:0]              block_set,
  input  logic [WAY_W-1:0]              block_way,
  output logic [RECORD_W-1:0]           block_record,
  input  logic                          done_valid,
  input  logic [SLOT_W-1:0]             done_slot,

  input  logic                          held,
  input  logic                          issue,
  input  logic [RECORD_W-1:0]           issue_record,
  input  logic                          read_done,
  input  logic                          read_answered,
  input  logic                          apply_done,
  input  logic [RECORD_W-1:0]           op_done_record,
  input  logic                          held_busy,

  output logic [RECORDS-1:0]            record_valid,
  output logic [RECORDS-1:0][SET_W-1:0] record_set,
  output logic [RECORDS-1:0][WAY_W-1:0] record_way,
  output logic [RECORDS-1:0]            record_retire,

  output logic                          op_ready,
  output logic                          op_apply,
  output logic [RECORD_W-1:0]           op_record,
  output logic [SLOT_W-1:0]             op_slot,
  output logic [SET_W-1:0]              op_set,
  output logic [WAY_W-1:0]              op_way
);

  localparam logic [1:0] PHASE_ANSWER = 2'd0;
  localparam logic [1:0] PHASE_WAIT = 2'd1;
  localparam logic [1:0] PHASE_APPLY = 2'd2;

  // the pool may start a new recall in a slot as soon as it has sent the old one's done, before the
  // bank has written the invalidation, so each slot has a second record
  logic [RECORDS-1:0][SLOT_W-1:0] record_slot;
  logic [RECORDS-1:0][1:0]        phase;
  logic [RECORDS-1:0]             inpipe;
  logic [RECORDS-1:0]             candidate;
  logic [RECORDS-1:0]             apply_candidate;
  logic [RECORDS-1:0]             done_hit;

  always_comb begin
    block_record = RECORD_W'(block_slot);
    if (record_valid[RECORD_W'(block_slot)]) begin
      block_record = RECORD_W'(block_slot) + RECORD_W'(SLOTS);
    end
    for (int r = 0; r < RECORDS; r++) begin
      record_retire[r] = apply_done && op_done_record == RECORD_W'(r);
      done_hit[r] = done_valid && record_valid[r] && record_slot[r] == done_slot && phase[r] == PHASE_WAIT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_slot <= '0;
      record_set <= '0;
      record_way <= '0;
      phase <= '0;
      inpipe <= '0;
    end else begin
      for (int r = 0; r < RECORDS; r++) begin
        if (block_valid && block_record == RECORD_W'(r)) begin
          record_valid[r] <= 1'b1;
          record_slot[r] <= block_slot;
          record_set[r] <= block_set;
          record_way[r] <= block_way;
          phase[r] <= PHASE_ANSWER;
        end
        if (done_hit[r]) begin
          phase[r] <= PHASE_APPLY;
        end
        if (issue && issue_record == RECORD_W'(r)) begin
          inpipe[r] <= 1'b1;
        end
        if (read_done && op_done_record == RECORD_W'(r)) begin
          inpipe[r] <= 1'b0;
          if (read_answered) begin
            phase[r] <= PHASE_WAIT;
          end
        end
        if (record_retire[r]) begin
          inpipe[r] <= 1'b0;
          record_valid[r] <= 1'b0;
        end
      end
    end
  end

  // applies first, since they release waiting requests
  logic [RECORDS-1:0] pick;

  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      apply_candidate[r] = record_valid[r] & ~inpipe[r] & phase[r] == PHASE_APPLY &
                           ~(held && issue_record == RECORD_W'(r));
      candidate[r] = record_valid[r] & ~inpipe[r] & phase[r] == PHASE_ANSWER & ~held_busy &
                     ~(held && issue_record == RECORD_W'(r));
    end
    if (|apply_candidate) begin
      pick = apply_candidate & ~(apply_candidate - 1'b1);
    end else begin
      pick = candidate & ~(candidate - 1'b1);
    end
    op_ready = |pick;
    op_apply = |apply_candidate;
    op_record = '0;
    op_slot = '0;
    op_set = '0;
    op_way = '0;
    for (int r = 0; r < RECORDS; r++) begin
      if (pick[r]) begin
        op_record = RECORD_W'(r);
        op_slot = record_slot[r];
        op_set = record_set[r];
        op_way = record_way[r];
      end
    end
  end

  a_block_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) block_valid |-> !record_valid[block_record]);
  a_done_answered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) done_valid |-> |done_hit);

endmodule
