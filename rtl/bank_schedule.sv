module bank_schedule
  import dir_pkg::*;
#(
  parameter int INFLIGHT = 16,
  parameter int WB_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [ENTRY_W:0]              used_count,
  input  logic [$clog2(WB_DEPTH+1)-1:0] buffered,
  input  logic [1:0]                    entry_ops,
  input  logic                          slot_op,
  input  logic                          late_waiting,
  input  logic                          stage2_valid,
  input  logic                          stage2_request,
  input  logic                          stage3_valid,
  input  logic                          stage3_request,
  input  logic                          stage4_valid,
  input  logic                          stage4_request,

  output logic                          clearing,
  output logic [SET_W-1:0]              clear_addr,
  output logic                          internal_allowed,
  output logic                          init_done,
  output logic                          sched_free,
  output logic                          sched_stop
);

  // sram clearing after reset
  logic [SET_W:0] clear_count;

  assign clearing = ~clear_count[SET_W];
  assign clear_addr = clear_count[SET_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
      init_done <= 1'b0;
    end else begin
      if (clearing) begin
        clear_count <= clear_count + 1'b1;
      end
      init_done <= ~clearing;
    end
  end

  // dispatches beyond the pipeline that can still arrive once this stop is loaded: the one in the
  // channel register, the one of this cycle, the next one, and the one after it that a low stop lets
  // through
  localparam int UNSEEN = 4;

  logic [6:0] entries_needed;
  logic [6:0] writes_needed;
  logic [6:0] internal_writes;

  always_comb begin
    entries_needed = 7'(used_count) + 7'(stage4_request) + 7'(stage3_request) + 7'(stage2_request) + 7'(UNSEEN);
    writes_needed = 7'(buffered) + 7'(stage4_valid) + 7'(stage3_valid) + 7'(stage2_valid) + 7'(UNSEEN);
    // for the next cycle, with one more buffered write at most and stages 2 and 3 moved on
    internal_writes = 7'(buffered) + 7'(1) + 7'(stage3_valid) + 7'(stage2_valid) + 7'(1 + UNSEEN);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      internal_allowed <= 1'b0;
    end else begin
      internal_allowed <= internal_writes <= 7'(WB_DEPTH);
    end
  end

  // free cycles asked for and not yet seen, against a need one cycle old
  logic [1:0] free_history;
  logic [2:0] free_pending;
  logic [4:0] free_needed;

  always_comb begin
    free_pending = 3'(sched_free) + 3'(free_history[0]) + 3'(free_history[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_needed <= '0;
    end else begin
      free_needed <= 5'(buffered) + 5'(entry_ops) + 5'(slot_op) + 5'(late_waiting);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_free <= 1'b0;
      sched_stop <= 1'b1;
      free_history <= '0;
    end else begin
      sched_free <= ~clearing & (free_needed > 5'(free_pending));
      sched_stop <= clearing | (entries_needed > 7'(INFLIGHT)) | (writes_needed > 7'(WB_DEPTH));
      free_history <= {free_history[0], sched_free};
    end
  end

endmodule
