module top_crossbar
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_n_sync,
  input  logic [4:0]            init_done,
  output logic                  all_init,
  input  logic [1:0]            head_valid,
  input  logic [1:0][4:0]       head_destination,
  input  logic [1:0]            head_older,
  input  logic [1:0][REQ_W-1:0] head_data,
  output logic [1:0]            dispatch,
  output logic [1:0]            credit_open,
  output logic [1:0]            req_credit,
  input  logic [3:0]            sched_free,
  input  logic [3:0]            sched_stop,
  input  logic [3:0]            vhit_valid,
  input  logic [3:0]            vhit_port,
  input  logic [3:0]            due_notice,
  input  logic [3:0]            relay_stop,
  input  logic                  pool_hold,
  output logic [4:0]            target_valid,
  output logic [4:0]            target_port,
  output logic [4:0][REQ_W-1:0] target_data,
  input  logic [1:0]            rsp_credit,
  input  logic [1:0]            starving,
  output logic [1:0]            slot_reserved
);

  logic [1:0][3:0] granted;
  logic [1:0] init_pulse;
  logic [1:0] rsp_credit_q;
  logic [1:0][5:0] history;
  logic [1:0][7:0] spare;
  logic [1:0][7:0] spare_base;
  logic [1:0][7:0] spare_next;
  logic [1:0] spare_any;
  logic [1:0][2:0] vhit_count;
  logic [1:0][2:0] due_count;
  logic [1:0][2:0] other_count;
  logic [1:0] hold_due;
  logic [1:0][3:0] hold_count;
  logic [1:0][3:0] hold_count_next;
  logic [1:0] holding;
  logic [1:0] granted_all;
  logic [1:0] hold_vector;
  logic [1:0][2:0] starve_gap;
  logic [1:0] hold_starve;
  logic [1:0] port_ready;
  logic [4:0] target_ready;
  logic [1:0] want;
  logic clash;
  logic port1_first;
  logic port1_wins;
  logic [4:0] target_select;

  // partitions cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_init <= 1'b0;
    end else begin
      all_init <= &init_done;
    end
  end

  // eight credit pulses per request port once every partition has cleared
  for (genvar p = 0; p < 2; p++) begin : g_grant
    assign init_pulse[p] = all_init & (granted[p] != 4'(REQ_QUEUE_DEPTH));
    assign credit_open[p] = granted[p] != 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        granted[p] <= '0;
        granted_all[p] <= 1'b0;
      end else begin
        granted[p] <= granted[p] + 4'(init_pulse[p]);
        granted_all[p] <= granted[p] + 4'(init_pulse[p]) == 4'(REQ_QUEUE_DEPTH);
      end
    end
  end

  assign req_credit = dispatch | init_pulse;

  // vector-hit notices per port, the due ones apart
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      vhit_count[p] = '0;
      due_count[p] = '0;
      for (int b = 0; b < 4; b++) begin
        vhit_count[p] = vhit_count[p] + 3'(vhit_valid[b] && vhit_port[b] == p[0]);
        due_count[p] = due_count[p] + 3'(vhit_valid[b] && due_notice[b] && vhit_port[b] == p[0]);
      end
      other_count[p] = vhit_count[p] - due_count[p];
    end
  end

  // response slots and credits of each port
  // history bit k is a dispatch k+1 cycles ago, and bit 5 owns the slot that the merge fills now.
  // spare counts receiver credits beyond every response still open on the port. a dispatch keeps
  // its credit until its own response leaves, whether in its slot, as a vector hit or late, so a
  // response never waits for a credit and the merge's sends stay out of these sums.
  for (genvar p = 0; p < 2; p++) begin : g_port
    assign slot_reserved[p] = history[p][5];

    // one dispatch held back per vector hit, a due one in its notice's cycle and the others in
    // the next cycles without one, and one for a response starved of slots
    assign hold_due[p] = due_count[p] != 3'd0;
    assign hold_vector[p] = hold_due[p] || holding[p] || other_count[p] != 3'd0;
    assign hold_starve[p] = starving[p] & (starve_gap[p] == 3'd0) & ~hold_vector[p];

    assign port_ready[p] = head_valid[p] & granted_all[p] & spare_any[p] & ~hold_vector[p] & ~hold_starve[p];
    assign hold_count_next[p] = hold_count[p] + 4'(other_count[p]) - 4'(hold_vector[p] && !hold_due[p]);

    assign spare_base[p] = spare[p] + 8'(rsp_credit_q[p]);
    assign spare_next[p] = spare_base[p] - 8'(dispatch[p]);

    // a receiver may return credits from the first cycle after rst_n rises, while the spine is
    // still in reset, so these counters leave reset with the synchronizer and take that first
    // pulse straight from the pin
    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        rsp_credit_q[p] <= 1'b0;
        spare[p] <= 8'(rsp_credit[p]);
        spare_any[p] <= rsp_credit[p];
      end else begin
        rsp_credit_q[p] <= rsp_credit[p];
        spare[p] <= spare_next[p];
        spare_any[p] <= dispatch[p] ? spare_base[p] > 8'd1 : spare_base[p] != 8'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        history[p] <= '0;
        hold_count[p] <= '0;
        holding[p] <= 1'b0;
        starve_gap[p] <= '0;
      end else begin
        history[p] <= {history[p][4:0], dispatch[p]};
        hold_count[p] <= hold_count_next[p];
        holding[p] <= hold_count_next[p] != 4'd0;
        if (hold_starve[p]) begin
          starve_gap[p] <= 3'd6;
        end else if (starve_gap[p] != 3'd0) begin
          starve_gap[p] <= starve_gap[p] - 3'd1;
        end
      end
    end
  end

  // targets are banks 0 to 3 and the pool (4), which takes configuration writes in every cycle
  for (genvar b = 0; b < 4; b++) begin : g_ready
    assign target_ready[b] = ~sched_stop[b] & ~sched_free[b] & ~pool_hold & ~relay_stop[b];
  end
  assign target_ready[4] = 1'b1;

  // two dispatches to different targets, the older head first on a clash
  assign want[0] = port_ready[0] & |(head_destination[0] & target_ready);
  assign want[1] = port_ready[1] & |(head_destination[1] & target_ready);
  assign clash = want[0] & want[1] & |(head_destination[0] & head_destination[1]);
  assign port1_first = head_older[1] & ~head_older[0];
  assign dispatch[0] = want[0] & ~(clash & port1_first);
  assign dispatch[1] = want[1] & ~(clash & ~port1_first);

  // the data select leaves out the targets' readiness, which is the same for both heads on a clash
  assign port1_wins = port_ready[1] & (port1_first | ~port_ready[0]);

  for (genvar t = 0; t < 5; t++) begin : g_target
    assign target_port[t] = dispatch[1] & head_destination[1][t];
    assign target_valid[t] = (dispatch[0] & head_destination[0][t]) | target_port[t];
    assign target_select[t] = head_destination[1][t] & (~head_destination[0][t] | port1_wins);
    assign target_data[t] = target_select[t] ? head_data[1] : head_data[0];
  end

  // checks
  for (genvar p = 0; p < 2; p++) begin : g_check
    head_has_one_target: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_valid[p] |-> $onehot(head_destination[p]));
    spare_never_wraps: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) spare[p] != '1);
    spare_any_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) spare_any[p] == (spare[p] != 8'd0));
    hold_never_wraps: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) hold_count[p] != '1);
    one_due_notice: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) due_count[p] <= 3'd1);
    dispatch_has_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) dispatch[p] |-> spare[p] != 8'd0);
  end

  due_notice_with_notice: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (due_notice & ~vhit_valid) == 4'd0);
  no_dispatch_to_held_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (target_valid[3:0] & (sched_stop | sched_free)) == 4'd0);
  for (genvar t = 0; t < 5; t++) begin : g_select_check
    data_follows_port: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) target_valid[t] |-> target_select[t] == target_port[t]);
  end

  no_bank_dispatch_in_pool_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pool_hold |-> target_valid[3:0] == 4'd0);

endmodule
