module pool_recall
  import dir_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            init_done,
  input  logic [INDEX_W:0]                free_count,
  input  logic [INDEX_W:0]                watermark,
  input  logic                            refused,

  input  logic [SLOTS-1:0]                slot_busy,
  input  logic [SLOTS-1:0]                slot_recall,
  input  logic [SLOTS-1:0][INDEX_W-1:0]   slot_index,
  input  logic                            lane_take,

  input  logic [1:0]                      lane_valid,
  input  logic [1:0][INDEX_W-1:0]         lane_index,

  input  logic [3:0]                      queue_idle,

  output logic [INDEX_W-1:0]              probe_index,
  input  logic                            probe_free,

  output logic [3:0]                      read_request,
  output logic [7:0]                      read_addr,
  input  logic [3:0]                      read_grant,
  input  logic [3:0][AGENTS-1:0]          read_sharers,
  input  logic [3:0][12:0]                read_backptr,

  output logic                            reading,
  output logic                            take,
  output logic [SLOT_W-1:0]               take_slot,
  output logic [INDEX_W-1:0]              take_index,
  output logic [12:0]                     take_backptr,

  output logic                            msg_valid,
  output logic [1:0]                      msg_bank,
  output pool_msg_t                       msg,
  input  logic                            msg_accept
);

  logic [INDEX_W-1:0]     hand_q;
  logic                   reading_q;
  logic                   refused_q;
  logic                   msg_valid_q;
  logic [1:0]             msg_bank_q;
  pool_msg_t              msg_q;

  logic [3:0]             recall_count;
  logic [INDEX_W+1:0]     covered;
  logic                   below;
  logic [SLOTS-1:0]       free_slots;
  logic                   slot_found;
  logic [SLOT_W-1:0]      slot_free;
  logic                   want;
  logic [1:0]             sram;
  logic                   in_slot;
  logic                   lane_hit;
  logic                   skip;
  logic                   empty;
  logic [12:0]            backptr;

  // recall while free plus recalling vectors are below the watermark, or after a refusal
  always_comb begin
    recall_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      recall_count = recall_count + 4'(slot_busy[s] && slot_recall[s]);
    end
  end

  assign covered = (INDEX_W+2)'(free_count) + (INDEX_W+2)'(recall_count);
  assign below = covered < (INDEX_W+2)'(watermark);
  assign free_slots = ~slot_busy;

  pool_first_one #(.WIDTH(SLOTS), .HIGHEST(1'b0)) u_slot (
    .bits  (free_slots),
    .found (slot_found),
    .index (slot_free)
  );

  assign want = init_done && (below || refused_q) && slot_found && !msg_valid_q;

  // the hand skips free vectors, vectors in a slot and vectors with an operation in progress
  assign sram = hand_q[1:0];
  assign probe_index = hand_q;

  always_comb begin
    in_slot = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_busy[s] && (slot_index[s] == hand_q)) begin
        in_slot = 1'b1;
      end
    end
  end

  assign lane_hit = (lane_valid[0] && (lane_index[0] == hand_q))
                    || (lane_valid[1] && (lane_index[1] == hand_q));
  assign skip = probe_free || in_slot || lane_hit || !queue_idle[sram];

  always_comb begin
    read_request = '0;
    if (want && !reading_q && !skip) begin
      read_request[sram] = 1'b1;
    end
  end

  assign read_addr = hand_q[INDEX_W-1:2];

  // the word read in the previous cycle
  assign empty = (read_sharers[sram] == '0);
  assign backptr = read_backptr[sram];
  assign take = reading_q && want && !empty && !lane_hit && !lane_take && queue_idle[sram];
  assign take_slot = slot_free;
  assign reading = reading_q;
  assign take_index = hand_q;
  assign take_backptr = backptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hand_q <= '0;
      reading_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      reading_q <= |(read_request & read_grant);
      if (reading_q) begin
        if (take || empty || lane_hit || !queue_idle[sram]) begin
          hand_q <= hand_q + INDEX_W'(1);
        end
      end else if (want && skip) begin
        hand_q <= hand_q + INDEX_W'(1);
      end
      if (refused) begin
        refused_q <= 1'b1;
      end else if (take) begin
        refused_q <= 1'b0;
      end
    end
  end

  // recall block to the owning bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid_q <= 1'b0;
      msg_bank_q <= '0;
      msg_q <= '0;
    end else begin
      if (take) begin
        msg_valid_q <= 1'b1;
        msg_bank_q <= backptr[12:11];
        msg_q <= '0;
        msg_q.kind <= PR_RECALL_BLOCK;
        msg_q.index <= hand_q;
        msg_q.slot <= slot_free;
        msg_q.set <= backptr[10:3];
        msg_q.way <= backptr[2:0];
      end else if (msg_accept) begin
        msg_valid_q <= 1'b0;
      end
    end
  end

  assign msg_valid = msg_valid_q;
  assign msg_bank = msg_bank_q;
  assign msg = msg_q;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reading_q |-> !probe_free);

endmodule
