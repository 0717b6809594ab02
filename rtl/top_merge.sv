module top_merge
  import dir_pkg::*;
#(
  parameter int VRSP_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            bank_rsp_valid,
  input  logic [3:0]            bank_rsp_late,
  input  logic [3:0]            bank_rsp_port,
  input  logic [3:0][RSP_W-1:0] bank_rsp_data,
  output logic [3:0]            bank_rsp_credit,
  input  logic                  pool_rsp_valid,
  input  logic                  pool_rsp_port,
  input  logic [RSP_W-1:0]      pool_rsp_data,
  input  logic [1:0]            vrsp_valid,
  input  logic [1:0]            vrsp_port,
  input  logic [2*RSP_W-1:0]    vrsp_data,
  input  logic [1:0]            vrsp_due,
  output logic [1:0][3:0]       vrsp_count,
  input  logic [1:0]            slot_reserved,
  output logic [1:0]            starving,
  output logic [1:0]            rsp_valid,
  output logic [1:0][RSP_W-1:0] rsp_data
);

  localparam int SLOTS_PER_BANK = BANK_LATE_CREDITS;
  localparam int LATE_SLOTS = 4 * SLOTS_PER_BANK;

  logic [1:0] slotted_match;
  logic [1:0] vrsp_sent;
  logic [1:0] late_sent;
  logic [1:0][RSP_W-1:0] slotted_data;
  logic [1:0][2:0] slotted_count;
  logic [1:0][RSP_W-1:0] vrsp_head;
  logic [1:0][1:0] vrsp_arrival;
  logic [1:0] vrsp_free_slot;
  logic [1:0] vrsp_pop;
  logic [1:0] vrsp_bypass;
  logic [1:0][RSP_W-1:0] vrsp_direct;
  logic [1:0][1:0] vrsp_push;
  logic [1:0][1:0] vrsp_taken;
  logic [1:0][4:0] vrsp_wait;
  logic [1:0] due_arrival;
  logic [1:0][RSP_W-1:0] due_direct;
  logic [1:0][3:0] due_count;
  logic [1:0][RSP_W-1:0] due_head;
  logic [1:0] due_pop;
  logic [1:0] due_bypass;
  logic [1:0] due_push;
  logic [1:0] due_sent;
  logic [LATE_SLOTS-1:0] late_valid;
  logic [LATE_SLOTS-1:0] late_port;
  logic [RSP_W-1:0] late_data [LATE_SLOTS];
  logic [4:0] late_age [LATE_SLOTS];
  logic [4:0] late_age_next [LATE_SLOTS];
  logic [1:0] starving_next;
  logic [1:0] late_starving;
  logic [3:0][RSP_W-1:0] masked_data;
  logic [3:0] masked_port;
  logic [LATE_SLOTS-1:0] late_write;
  logic [LATE_SLOTS-1:0] late_valid_next;
  logic [LATE_SLOTS-1:0] late_free;
  logic [LATE_SLOTS-1:0] late_clk;
  logic [3:0] late_lost;
  logic slot_found;
  logic [1:0][LATE_SLOTS-1:0] late_candidate;
  logic [1:0][LATE_SLOTS-1:0] late_grant;
  logic [1:0][RSP_W-1:0] late_head;
  logic [1:0] late_pending;
  logic [3:0][1:0] credit_owed;
  logic [3:0][1:0] credit_total;

  // slotted responses, at most one per port and only in a reserved slot
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      slotted_count[p] = 3'(pool_rsp_valid && pool_rsp_port == p[0]);
      slotted_data[p] = (pool_rsp_valid && pool_rsp_port == p[0]) ? pool_rsp_data : '0;
      for (int b = 0; b < 4; b++) begin
        if (bank_rsp_valid[b] && !bank_rsp_late[b] && bank_rsp_port[b] == p[0]) begin
          slotted_count[p] = slotted_count[p] + 3'd1;
          slotted_data[p] = slotted_data[p] | bank_rsp_data[b];
        end
      end
      slotted_match[p] = slotted_count[p] != 3'd0;
    end
  end

  // due vector-hit responses, one a port and cycle at most, take every free slot first and so
  // leave by the slot that their own hold-back freed
  for (genvar p = 0; p < 2; p++) begin : g_due
    assign due_arrival[p] = (vrsp_valid[0] & vrsp_due[0] & (vrsp_port[0] == p[0])) | (vrsp_valid[1] & vrsp_due[1] & (vrsp_port[1] == p[0]));
    assign due_direct[p] = (vrsp_valid[0] & vrsp_due[0] & (vrsp_port[0] == p[0])) ? vrsp_data[RSP_W-1:0] : vrsp_data[2*RSP_W-1:RSP_W];
    assign due_pop[p] = ~slot_reserved[p] & (due_count[p] != 4'd0);
    assign due_bypass[p] = ~slot_reserved[p] & (due_count[p] == 4'd0) & due_arrival[p];
    assign due_push[p] = due_arrival[p] & ~due_bypass[p];
    assign due_sent[p] = due_pop[p] | due_bypass[p];

    top_fifo #(
      .WIDTH  (RSP_W),
      .DEPTH  (VRSP_DEPTH),
      .WRITES (1)
    ) u_due_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push_valid (due_push[p]),
      .push_data  (due_direct[p]),
      .push_taken (),
      .pop        (due_pop[p]),
      .count      (due_count[p]),
      .head       (due_head[p])
    );

    one_due_response: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !((vrsp_valid[0] & vrsp_due[0] & (vrsp_port[0] == p[0])) && (vrsp_valid[1] & vrsp_due[1] & (vrsp_port[1] == p[0]))));
    due_queue_short: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) due_count[p] <= 4'd4);
  end

  // other vector-hit responses in order per port, straight to the port when none waits. like late
  // ones, they hold the credit of their own dispatch and wait only for a free slot
  for (genvar p = 0; p < 2; p++) begin : g_vector
    assign vrsp_arrival[p][0] = vrsp_valid[0] & ~vrsp_due[0] & (vrsp_port[0] == p[0]);
    assign vrsp_arrival[p][1] = vrsp_valid[1] & ~vrsp_due[1] & (vrsp_port[1] == p[0]);
    assign vrsp_free_slot[p] = ~slot_reserved[p] & ~due_sent[p];
    assign vrsp_pop[p] = vrsp_free_slot[p] & (vrsp_count[p] != 4'd0);
    assign vrsp_bypass[p] = vrsp_free_slot[p] & (vrsp_count[p] == 4'd0) & (vrsp_arrival[p] != 2'd0);
    assign vrsp_push[p][0] = vrsp_arrival[p][0] & ~vrsp_bypass[p];
    assign vrsp_push[p][1] = vrsp_arrival[p][1] & ~(vrsp_bypass[p] & ~vrsp_arrival[p][0]);
    assign vrsp_sent[p] = vrsp_pop[p] | vrsp_bypass[p];
    assign vrsp_direct[p] = vrsp_arrival[p][0] ? vrsp_data[RSP_W-1:0] : vrsp_data[2*RSP_W-1:RSP_W];

    top_fifo #(
      .WIDTH  (RSP_W),
      .DEPTH  (VRSP_DEPTH),
      .WRITES (2)
    ) u_vector_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push_valid (vrsp_push[p]),
      .push_data  (vrsp_data),
      .push_taken (vrsp_taken[p]),
      .pop        (vrsp_pop[p]),
      .count      (vrsp_count[p]),
      .head       (vrsp_head[p])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vrsp_wait[p] <= '0;
      end else if (vrsp_pop[p] || vrsp_count[p] == 4'd0) begin
        vrsp_wait[p] <= '0;
      end else if (!vrsp_wait[p][4]) begin
        vrsp_wait[p] <= vrsp_wait[p] + 5'd1;
      end
    end
  end

  // late responses in BANK_LATE_CREDITS slots per bank, leaving in any order
  always_comb begin
    late_write = '0;
    late_lost = '0;
    for (int b = 0; b < 4; b++) begin
      slot_found = 1'b0;
      for (int k = 0; k < SLOTS_PER_BANK; k++) begin
        if (!slot_found && !late_valid[b*SLOTS_PER_BANK + k]) begin
          late_write[b*SLOTS_PER_BANK + k] = bank_rsp_valid[b] & bank_rsp_late[b];
          slot_found = 1'b1;
        end
      end
      late_lost[b] = bank_rsp_valid[b] & bank_rsp_late[b] & ~slot_found;
    end
  end

  // the gates are open in reset and the data are masked, so reset clears every slot
  for (genvar b = 0; b < 4; b++) begin : g_mask
    assign masked_data[b] = rst_n ? bank_rsp_data[b] : '0;
    assign masked_port[b] = rst_n & bank_rsp_port[b];
  end

  for (genvar s = 0; s < LATE_SLOTS; s++) begin : g_late
    clock_gate u_gate (
      .clk         (clk),
      .enable      (late_write[s] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (late_clk[s])
    );

    logic [RSP_W-1:0] stored_data;
    logic stored_port;

    always_ff @(posedge late_clk[s]) begin
      stored_data <= masked_data[s / SLOTS_PER_BANK];
      stored_port <= masked_port[s / SLOTS_PER_BANK];
    end

    assign late_data[s] = stored_data;
    assign late_port[s] = stored_port;

    assign late_age_next[s] = late_write[s] ? 5'd0 : (late_valid[s] && !late_age[s][4]) ? late_age[s] + 5'd1 : late_age[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        late_valid[s] <= 1'b0;
        late_age[s] <= '0;
      end else begin
        late_valid[s] <= late_valid_next[s];
        late_age[s] <= late_age_next[s];
      end
    end
  end

  // round robin over the late slots of each port
  for (genvar p = 0; p < 2; p++) begin : g_late_choice
    assign late_candidate[p] = late_valid & (p[0] ? late_port : ~late_port);
    assign late_pending[p] = |late_candidate[p];

    top_round_robin #(
      .N (LATE_SLOTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (late_candidate[p]),
      .advance (late_sent[p]),
      .grant   (late_grant[p])
    );
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      late_head[p] = '0;
      for (int s = 0; s < LATE_SLOTS; s++) begin
        late_head[p] = late_head[p] | (late_grant[p][s] ? late_data[s] : '0);
      end
    end
  end

  // free slots go to vector-hit responses first, then to late ones
  for (genvar p = 0; p < 2; p++) begin : g_choice
    assign late_sent[p] = ~slot_reserved[p] & ~due_sent[p] & ~vrsp_sent[p] & late_pending[p];
  end

  assign late_free = (late_sent[0] ? late_grant[0] : '0) | (late_sent[1] ? late_grant[1] : '0);

  assign starving[0] = late_starving[0] | vrsp_wait[0][4];
  assign starving[1] = late_starving[1] | vrsp_wait[1][4];

  // starving ports, registered from the slots that reach 16 cycles at the next edge; a slot that
  // leaves in this cycle may cost one needless hold-back
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      starving_next[p] = 1'b0;
      for (int s = 0; s < LATE_SLOTS; s++) begin
        starving_next[p] = starving_next[p] | (late_candidate[p][s] & (late_age[s] >= 5'd15));
      end
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      rsp_data <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (slot_reserved[p]) begin
          rsp_valid[p] <= slotted_match[p];
          rsp_data[p] <= slotted_data[p];
        end else if (due_sent[p]) begin
          rsp_valid[p] <= 1'b1;
          rsp_data[p] <= due_pop[p] ? due_head[p] : due_direct[p];
        end else if (vrsp_sent[p]) begin
          rsp_valid[p] <= 1'b1;
          rsp_data[p] <= vrsp_pop[p] ? vrsp_head[p] : vrsp_direct[p];
        end else if (late_sent[p]) begin
          rsp_valid[p] <= 1'b1;
          rsp_data[p] <= late_head[p];
        end else begin
          rsp_valid[p] <= 1'b0;
          rsp_data[p] <= '0;
        end
      end
    end
  end

  // one credit pulse a cycle back to each bank for every slot it left
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      credit_total[b] = credit_owed[b];
      for (int k = 0; k < SLOTS_PER_BANK; k++) begin
        credit_total[b] = credit_total[b] + 2'(late_free[b*SLOTS_PER_BANK + k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= '0;
      bank_rsp_credit <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_rsp_credit[b] <= credit_total[b] != 2'd0;
        credit_owed[b] <= credit_total[b] - 2'(credit_total[b] != 2'd0);
      end
    end
  end

  // late slots held next
  assign late_valid_next = late_write | (late_valid & ~late_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_starving <= '0;
    end else begin
      late_starving <= starving_next;
    end
  end

  // checks
  for (genvar p = 0; p < 2; p++) begin : g_check
    one_slotted_response: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) slotted_count[p] <= 3'd1);
    slotted_in_reserved_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) slotted_match[p] |-> slot_reserved[p]);
    free_slot_filled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !slot_reserved[p] && (due_count[p] != 4'd0 || due_arrival[p] || vrsp_count[p] != 4'd0 || vrsp_arrival[p] != 2'd0 || late_pending[p]) |=> rsp_valid[p]);
    vector_queue_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) vrsp_taken[p] == vrsp_push[p]);
  end

  late_slot_available: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) late_lost == 4'd0);
  for (genvar b = 0; b < 4; b++) begin : g_credit_check
    bank_credits_within_slots: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_total[b] <= 2'(SLOTS_PER_BANK));
  end

endmodule
