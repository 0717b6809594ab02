--- a/rtl/bank_decision.sv
+++ b/rtl/bank_decision.sv
@@ -59,6 +59,8 @@
   input  logic [INFLIGHT-1:0]            entry_add_pending,
   input  logic [INFLIGHT-1:0]            entry_remove_pending,
   input  logic [INFLIGHT-1:0]            entry_alloc_group,
+  input  logic [INFLIGHT-1:0][INFLIGHT-1:0] entry_older,
+  input  logic [INFLIGHT-1:0]            entry_replaying,
   input  logic [INFLIGHT-1:0]            entry_same_line,
   input  logic [INFLIGHT-1:0]            entry_same_set,
   input  logic [ENTRY_W-1:0]             free_entry,
@@ -198,6 +200,8 @@
   logic [INFLIGHT-1:0] live;
   logic [INFLIGHT-1:0] set_claimants;
   logic [INFLIGHT-1:0] blockers;
+  logic [INFLIGHT-1:0] accepted_before;
+  logic [INFLIGHT-1:0] accepted_after;
   logic [RECORDS-1:0] record_in_set;
   logic [RECORDS-1:0] record_blockers;
   logic [WAYS-1:0]     claimed;
@@ -219,7 +223,19 @@
         end
       end
       blockers[e] = live[e] & (same_line[e] | (hit & set_claimants[e] & entry_way[e] == hit_way));
-      if (op_replay && entry_waiting[e]) begin
+
+      // a replay passes waiting entries and younger replays, but never an older request of its line,
+      // so that the requests released together by one recall replay in their order of acceptance
+      accepted_before[e] = 1'b0;
+      accepted_after[e] = 1'b0;
+      for (int o = 0; o < INFLIGHT; o++) begin
+        if (op_entry == ENTRY_W'(o)) begin
+          accepted_before[e] = entry_older[o][e];
+          accepted_after[e] = entry_older[e][o];
+        end
+      end
+      if (op_replay && ((entry_waiting[e] && !(same_line[e] && accepted_before[e])) ||
+                        (entry_replaying[e] && accepted_after[e]))) begin
         blockers[e] = 1'b0;
       end
     end
@@ -456,9 +472,10 @@
         load_silent = 1'b1;
       end else if (blocked && !(hit && hit_vector && hit_state == STATE_SHARED &&
                                 ((op_read_shared && only_adds) || (op_request && op_release && only_removes)))) begin
+        // a replay waits for older entries alone, and goes again at once if only younger ones held it
         load = 1'b1;
         load_wait = 1'b1;
-        load_dep = {record_blockers, blockers};
+        load_dep = {record_blockers, op_replay ? blockers & accepted_before : blockers};
       end else if (!hit) begin
         if (op_release) begin
           response_now = op_request;
--- a/rtl/bank_inflight.sv
+++ b/rtl/bank_inflight.sv
@@ -65,6 +65,8 @@
   output logic [INFLIGHT-1:0]            entry_add_pending,
   output logic [INFLIGHT-1:0]            entry_remove_pending,
   output logic [INFLIGHT-1:0]            entry_alloc_group,
+  output logic [INFLIGHT-1:0][INFLIGHT-1:0] entry_older,
+  output logic [INFLIGHT-1:0]            entry_replaying,
   output logic [ENTRY_W-1:0]             free_entry,
   output logic [ENTRY_W:0]               used_count,
   input  logic [RECORD_W-1:0]            quiet_record,
@@ -461,6 +463,30 @@
     end
   end
 
+  // order of acceptance: older[e][o] is set while entry o holds a request accepted before entry e's
+  logic [INFLIGHT-1:0][INFLIGHT-1:0] older;
+  logic [INFLIGHT-1:0]               replay_issued;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      older <= '0;
+      replay_issued <= '0;
+    end else begin
+      for (int e = 0; e < INFLIGHT; e++) begin
+        if (loaded[e] && !valid[e]) begin
+          older[e] <= valid & ~retire;
+        end else begin
+          older[e] <= older[e] & ~retire;
+        end
+        if (loaded[e] || applied[e] || retire[e]) begin
+          replay_issued[e] <= 1'b0;
+        end else if (issued[e] && replay_todo[e]) begin
+          replay_issued[e] <= 1'b1;
+        end
+      end
+    end
+  end
+
   // status for the decision
   always_comb begin
     for (int e = 0; e < INFLIGHT; e++) begin
@@ -477,6 +503,8 @@
       entry_remove_pending[e] = valid[e] & ~waiting[e] & ~hold[e] & pool_op[e] == PQ_REMOVE &
                                 (pool_todo[e] | pool_wait[e]);
       entry_alloc_group[e] = valid[e] & (pool_op[e] == PQ_ALLOC | (waiting[e] & silent[e] & ~wait_wake[e]));
+      entry_older[e] = older[e];
+      entry_replaying[e] = valid[e] & ~waiting[e] & (replay_todo[e] | replay_issued[e]);
     end
   end
 
--- a/rtl/bank_schedule.sv
+++ b/rtl/bank_schedule.sv
@@ -18,6 +18,7 @@
   input  logic                          stage3_request,
   input  logic                          stage4_valid,
   input  logic                          stage4_request,
+  input  logic                          next_request,
 
   output logic                          clearing,
   output logic [SET_W-1:0]              clear_addr,
@@ -69,20 +70,32 @@
     end
   end
 
-  // free cycles asked for and not yet seen, against a need one cycle old
+  // free cycles asked for and not yet seen, against a need one cycle old. The need is the work
+  // waiting for a free cycle beyond the cycles that the bank's own traffic leaves free: those of
+  // stages 2 to 4 and of the next dispatch that carry no lookup. The next dispatch is the bank's
+  // input req_valid, which selects one of two needs made without it, so that its path to the
+  // need runs through a select and no adder.
   logic [1:0] free_history;
   logic [2:0] free_pending;
   logic [4:0] free_needed;
+  logic [4:0] work;
+  logic [1:0] stage_free;
+  logic [4:0] need_dispatch;
+  logic [4:0] need_no_dispatch;
 
   always_comb begin
     free_pending = 3'(sched_free) + 3'(free_history[0]) + 3'(free_history[1]);
+    work = 5'(buffered) + 5'(entry_ops) + 5'(slot_op) + 5'(late_waiting);
+    stage_free = 2'(!stage4_request) + 2'(!stage3_request) + 2'(!stage2_request);
+    need_dispatch = work > 5'(stage_free) ? work - 5'(stage_free) : '0;
+    need_no_dispatch = work > 5'(stage_free) + 5'd1 ? work - 5'(stage_free) - 5'd1 : '0;
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       free_needed <= '0;
     end else begin
-      free_needed <= 5'(buffered) + 5'(entry_ops) + 5'(slot_op) + 5'(late_waiting);
+      free_needed <= next_request ? need_dispatch : need_no_dispatch;
     end
   end
 
--- a/rtl/dir_bank.sv
+++ b/rtl/dir_bank.sv
@@ -307,6 +307,8 @@
   logic [INFLIGHT-1:0]            entry_add_pending;
   logic [INFLIGHT-1:0]            entry_remove_pending;
   logic [INFLIGHT-1:0]            entry_alloc_group;
+  logic [INFLIGHT-1:0][INFLIGHT-1:0] entry_older;
+  logic [INFLIGHT-1:0]            entry_replaying;
   logic [ENTRY_W-1:0]             free_entry;
   logic [ENTRY_W:0]               used_count;
   logic                           quiet;
@@ -475,6 +477,8 @@
     .entry_add_pending    (entry_add_pending),
     .entry_remove_pending (entry_remove_pending),
     .entry_alloc_group    (entry_alloc_group),
+    .entry_older          (entry_older),
+    .entry_replaying      (entry_replaying),
     .entry_same_line      (entry_same_line),
     .entry_same_set       (entry_same_set),
     .free_entry           (free_entry),
@@ -590,6 +594,8 @@
     .entry_add_pending    (entry_add_pending),
     .entry_remove_pending (entry_remove_pending),
     .entry_alloc_group    (entry_alloc_group),
+    .entry_older          (entry_older),
+    .entry_replaying      (entry_replaying),
     .free_entry           (free_entry),
     .used_count           (used_count),
     .quiet_record         (op_record),
@@ -701,6 +707,7 @@
     .stage3_request   (stage3_request),
     .stage4_valid     (op_valid),
     .stage4_request   (op_request),
+    .next_request     (req_valid),
     .clearing         (clearing),
     .clear_addr       (clear_addr),
     .internal_allowed (internal_allowed),
