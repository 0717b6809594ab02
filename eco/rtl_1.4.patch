--- a/rtl/bank_decision.sv
+++ b/rtl/bank_decision.sv
@@ -454,8 +454,8 @@
         load_wait = 1'b1;
         load_dep = {{RECORDS{1'b0}}, blockers};
         load_silent = 1'b1;
-      end else if (blocked && !(op_request && hit && hit_vector && hit_state == STATE_SHARED &&
-                                ((op_read_shared && only_adds) || (op_release && only_removes)))) begin
+      end else if (blocked && !(hit && hit_vector && hit_state == STATE_SHARED &&
+                                ((op_read_shared && only_adds) || (op_request && op_release && only_removes)))) begin
         load = 1'b1;
         load_wait = 1'b1;
         load_dep = {record_blockers, blockers};
--- a/rtl/bank_inflight.sv
+++ b/rtl/bank_inflight.sv
@@ -469,7 +469,11 @@
       entry_claim[e] = claim[e];
       entry_way[e] = way[e];
       entry_waiting[e] = waiting[e] & ~wait_wake[e];
-      entry_add_pending[e] = valid[e] & ~waiting[e] & ~hold[e] & pool_op[e] == PQ_ADD & (pool_todo[e] | pool_wait[e]);
+      // a read shared only adds its agent, so in vector mode it counts as a pending add-sharer while it
+      // still waits or replays, a joiner included
+      entry_add_pending[e] = valid[e] & ~hold[e] & pool_op[e] == PQ_ADD &
+                             (~waiting[e] & (pool_todo[e] | pool_wait[e]) |
+                              opcode[e] == OP_READ_SHARED[2:0] & ~evict[e] & ~wait_wake[e]);
       entry_remove_pending[e] = valid[e] & ~waiting[e] & ~hold[e] & pool_op[e] == PQ_REMOVE &
                                 (pool_todo[e] | pool_wait[e]);
       entry_alloc_group[e] = valid[e] & (pool_op[e] == PQ_ALLOC | (waiting[e] & silent[e] & ~wait_wake[e]));
