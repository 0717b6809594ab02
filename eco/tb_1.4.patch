--- a/tb/betelgeuse_dir_tb.sv
+++ b/tb/betelgeuse_dir_tb.sv
@@ -1300,6 +1300,56 @@
       for (int b = 0; b < 4; b++)
         probe_owner(lines_v[b], 40 + b);
     end
+
+    test_released_victim();
+  endtask
+
+  // an evict clean from the sharer of a victim line waits behind the eviction's in-flight entry, and
+  // is replayed once the new line is written, as a miss into a full set whose next victim is in
+  // pointer mode. The replay must change no way of the set, which the read owns of every line show
+  task automatic released_victim_round(int port);
+    logic [ADDR_W-1:0] base;
+    logic [ADDR_W-1:0] victim;
+    logic [ADDR_W-1:0] filler;
+    int holder;
+    int filling;
+    int removal;
+    start_run();
+    base = fresh_set(0);
+    for (int t = 1; t <= WAYS; t++)
+      make_shared(in_set(base, t), 10 + t);
+    wait_quiet();
+    for (int t = 1; t <= WAYS; t++)
+      model.slow_agent[10 + t] = 100000;
+
+    // the victim's sharer holds its invalidate until the evict clean waits in the bank
+    filler = in_set(base, 20);
+    filling = send(port, OP_READ_OWN, filler, 40);
+    wait_answer(filling);
+    wait_victims();
+    victim = snoop_log[snoop_log.size() - 1].snoop.addr;
+    holder = int'(snoop_log[snoop_log.size() - 1].snoop.target);
+    removal = send(1 - port, OP_EVICT_CLEAN, victim, holder);
+    while (model.txns[removal].accepted < 0)
+      step(1);
+    step(20);
+    if (model.txns[removal].answered >= 0)
+      bench_fail("released victim: the evict clean of the victim line was answered before the eviction ended");
+    for (int t = 1; t <= WAYS; t++)
+      model.release_agent(10 + t);
+    wait_quiet();
+    expect_status(removal, ST_DONE, "released victim: evict clean replayed behind its line's eviction");
+
+    probe_owner(filler, 41);
+    for (int t = 1; t <= WAYS; t++)
+      if (in_set(base, t) != victim)
+        probe_owner(in_set(base, t), 42);
+    probe_owner(victim, 43);
+  endtask
+
+  task automatic test_released_victim();
+    for (int port = 0; port < 2; port++)
+      released_victim_round(port);
   endtask
 
   // vector mode
@@ -1725,6 +1775,8 @@
       if (retried == 0)
         bench_fail("no round retried the add-sharer of a joiner");
     end
+
+    test_queued_removal();
   endtask
 
   // a miss into a full set after the recalls of all eight ways have started, so that every way is claimed
@@ -1812,6 +1864,75 @@
       bench_fail("the joiner whose add-sharer a recall retried is not listed after the recall");
   endtask
 
+  // a remove-sharer that waits in entry 4 of bank 0 for a pool credit when the recall of its vector
+  // begins. Recalls of vectors 0 to 7 hold every slot, and read owns of four lines of bank 0 wait in
+  // entries 0 to 3 for one. When the first recall ends, the pool wakes them, and they spend the
+  // bank's four credits while the pool recalls vector 8, whose last sharer sends the evict clean.
+  // The remove meets the recall block only for an evict clean sent 6 or 7 cycles after the first
+  // recall's sharers answer, so the round sweeps the offsets around them. A remove that reached the
+  // pool after the recall would free vector 8 a second time, which the watermark probe finds
+  task automatic queued_removal_round(int offset);
+    logic [ADDR_W-1:0] held[8];
+    logic [ADDR_W-1:0] line;
+    logic [ADDR_W-1:0] owned[4];
+    longint begun;
+    start_run();
+    for (int i = 0; i < 8; i++) begin
+      held[i] = fresh_set(1 + i % 3);
+      make_vector(held[i], 24 + 3 * i, 25 + 3 * i, 26 + 3 * i);
+      wait_quiet(24);
+    end
+    line = fresh_set(0);
+    make_vector(line, 0, 1, 2);
+    wait_quiet(24);
+    for (int j = 0; j < 4; j++) begin
+      owned[j] = fresh_set(0);
+      make_vector(owned[j], 3 + 3 * j, 4 + 3 * j, 5 + 3 * j);
+      wait_quiet(24);
+    end
+    void'(send(0, OP_EVICT_CLEAN, line, 1));
+    void'(send(0, OP_EVICT_CLEAN, line, 2));
+    wait_quiet();
+
+    // vectors 0 to 7 under recall
+    for (int a = 24; a < AGENTS; a++)
+      model.slow_agent[a] = 100000;
+    void'(config_write(0, CFG_WATERMARK, VECTORS));
+    begun = now;
+    for (int i = 0; i < 8; i++) begin
+      while (snoops_seen(held[i], 24 + 3 * i, SNP_INVALIDATE, 1) + snoops_seen(held[i], 25 + 3 * i, SNP_INVALIDATE, 1) + snoops_seen(held[i], 26 + 3 * i, SNP_INVALIDATE, 1) == 0) begin
+        step(1);
+        if (now - begun > 2000)
+          bench_fail($sformatf("bench: vector %0d was not recalled", i));
+      end
+    end
+    for (int j = 0; j < 4; j++)
+      void'(send(0, OP_READ_OWN, owned[j], 15 + j));
+    step(60);
+
+    void'(send(1, OP_EVICT_CLEAN, line, 0, offset));
+    for (int a = 24; a < 27; a++)
+      model.release_agent(a);
+    step(300);
+    for (int a = 27; a < AGENTS; a++)
+      model.release_agent(a);
+    wait_quiet();
+    void'(config_write(0, CFG_WATERMARK, int'(WATERMARK_RESET)));
+    wait_quiet();
+
+    // the probe needs a vector in use
+    make_vector(fresh_set(2), 30, 31, 32);
+    watermark_probe($sformatf("queued removal at offset %0d", offset));
+    probe_owner(line, 20);
+    for (int j = 0; j < 4; j++)
+      probe_owner(owned[j], 21 + j);
+  endtask
+
+  task automatic test_queued_removal();
+    for (int offset = 4; offset <= 9; offset++)
+      queued_removal_round(offset);
+  endtask
+
   // pool exhaustion
 
   // vector-mode lines take the vectors that probes and recalls freed, so that the pool is empty again
@@ -2982,6 +3103,176 @@
         bench_fail($sformatf("grant hit: no hit of bank %0d was decided in the cycle after its grant", bank));
   endtask
 
+  // reads behind a joiner right after the grant
+
+  // agents 1 and 2 share a fresh line, agent 3's read allocates its vector and agent 4's read one
+  // cycle later joins the allocation. agent 5's read follows at an offset that grows from line to
+  // line. until the grant is applied it joins as well and answers as a plain hit, and the grant's
+  // timing repeats from line to line on the quiet slice, so the largest offset that still joins is
+  // the grant's own cycle and a read n offsets above it is decided n cycles after the grant.
+  // the bank asks for a free cycle when the grant arrives, and the crossbar's hold-back for it falls
+  // on the dispatch that would be decided four cycles after the grant. a second sweep therefore
+  // puts a plain hit of another line into the grant's cycle, which moves the grant one cycle later
+  // and leaves the hold-back where it was
+  localparam int JOINED_FIRST = 9;
+  localparam int JOINED_LAST = 17;
+  localparam int JOINED_DELAYS = 5;
+
+  typedef struct {
+    logic [ADDR_W-1:0] addr;
+    int bank;
+    int port;
+    bit filled;
+    int allocating;
+    int joiner;
+    int reader;
+  } joined_line_t;
+
+  task automatic joined_sweep(int bank, int port, int filler, ref joined_line_t lines_v[$]);
+    joined_line_t sweep[$];
+    logic [ADDR_W-1:0] spare;
+    spare = fresh_set(bank);
+    void'(send(1 - port, OP_READ_SHARED, spare, 1));
+    for (int offset = JOINED_FIRST; offset <= JOINED_LAST; offset++) begin
+      joined_line_t line;
+      line.addr = fresh_set(bank);
+      line.bank = bank;
+      line.port = port;
+      line.filled = filler >= 0;
+      void'(send(offset % 2, OP_READ_SHARED, line.addr, 1));
+      void'(send(1 - offset % 2, OP_READ_SHARED, line.addr, 2));
+      sweep.push_back(line);
+    end
+    wait_quiet();
+
+    foreach (sweep[i]) begin
+      sweep[i].allocating = send(port, OP_READ_SHARED, sweep[i].addr, 3);
+      sweep[i].joiner = send(port, OP_READ_SHARED, sweep[i].addr, 4, 1);
+      sweep[i].reader = send(port, OP_READ_SHARED, sweep[i].addr, 5, JOINED_FIRST + i);
+      if (filler >= 0)
+        void'(send(1 - port, OP_READ_SHARED, spare, 1, filler));
+      wait_quiet(8);
+      lines_v.push_back(sweep[i]);
+    end
+  endtask
+
+  // largest offset of a sweep at which the read still joined, -1 for none
+  function automatic int last_join(ref joined_line_t lines_v[$], input int bank, input bit filled);
+    int last;
+    last = -1;
+    foreach (lines_v[i])
+      if (lines_v[i].bank == bank && lines_v[i].filled == filled && latency(lines_v[i].reader) <= 8)
+        if (spacing(lines_v[i].allocating, lines_v[i].reader) > last)
+          last = spacing(lines_v[i].allocating, lines_v[i].reader);
+    return last;
+  endfunction
+
+  task automatic test_read_after_grant();
+    joined_line_t lines_v[$];
+    int reached[4][JOINED_DELAYS + 1];
+    int by_delay[JOINED_DELAYS + 1];
+    int joined;
+    int worst;
+    int later;
+    int later_worst;
+    int late;
+    string banks;
+    string fault;
+    set_receivers(16, 0, 0, 8, 1, 0);
+    model.snoop_delay_min = 0;
+    model.snoop_delay_max = 4;
+    start_run();
+    for (int bank = 0; bank < 4; bank++) begin
+      joined_sweep(bank, bank % 2, -1, lines_v);
+      joined_sweep(bank, bank % 2, last_join(lines_v, bank, 0), lines_v);
+    end
+
+    for (int delay = 0; delay <= JOINED_DELAYS; delay++) begin
+      by_delay[delay] = 0;
+      for (int bank = 0; bank < 4; bank++)
+        reached[bank][delay] = 0;
+    end
+    joined = 0;
+    worst = 0;
+    later = 0;
+    later_worst = 0;
+    late = 0;
+    fault = "";
+    foreach (lines_v[i]) begin
+      joined_line_t line;
+      int offset;
+      int last;
+      int delay;
+      line = lines_v[i];
+      offset = spacing(line.allocating, line.reader);
+      last = last_join(lines_v, line.bank, line.filled);
+      delay = 0;
+
+      if (latency(line.joiner) > 8) begin
+        if (fault == "")
+          fault = $sformatf("read shared of line %h by agent 4, accepted %0d cycles after the allocating read, answered after %0d cycles, not at once as a joiner", line.addr, spacing(line.allocating, line.joiner), latency(line.joiner));
+      end else if (latency(line.reader) <= 8) begin
+        joined++;
+      end else if (last < 0) begin
+        if (fault == "")
+          fault = $sformatf("no read of bank %0d joined its allocation, so the sweep starts after the grant", line.bank);
+      end else begin
+        delay = offset - last;
+        if (delay < 1) begin
+          if (fault == "")
+            fault = $sformatf("bank %0d: a read at offset %0d came after the grant and one at offset %0d joined, so the grant moved from line to line", line.bank, offset, last);
+        end else if (delay <= JOINED_DELAYS) begin
+          reached[line.bank][delay]++;
+          by_delay[delay]++;
+          if (latency(line.reader) > worst)
+            worst = latency(line.reader);
+        end else begin
+          later++;
+          if (latency(line.reader) > later_worst)
+            later_worst = latency(line.reader);
+        end
+        if (latency(line.reader) > 14) begin
+          late++;
+          if (fault == "")
+            fault = $sformatf("read shared of line %h by agent 5, decided %0d cycles after the grant in bank %0d, answered %0d cycles after acceptance, bound 14", line.addr, delay, line.bank, latency(line.reader));
+        end
+      end
+
+      // one port: responses in order of acceptance
+      if ((model.txns[line.joiner].answered <= model.txns[line.allocating].answered || model.txns[line.reader].answered <= model.txns[line.joiner].answered) && fault == "")
+        fault = $sformatf("the reads of line %h were not answered in their order of acceptance", line.addr);
+      if (trace)
+        $display("read after grant on line %h, bank %0d port %0d, filler %0d: joiner answered after %0d, read accepted %0d cycles after the allocating read and decided %0d after the grant (0 when it joined), answered after %0d", line.addr, line.bank, line.port, line.filled, latency(line.joiner), offset, delay, latency(line.reader));
+    end
+
+    banks = "";
+    for (int bank = 0; bank < 4; bank++) begin
+      if (bank > 0)
+        banks = {banks, ", "};
+      banks = {banks, $sformatf("bank %0d: %0d %0d %0d %0d %0d", bank, reached[bank][1], reached[bank][2], reached[bank][3], reached[bank][4], reached[bank][5])};
+    end
+    $display("read after grant: reads decided 1 to 5 cycles after their grant %0d %0d %0d %0d %0d (%s), worst %0d cycles; %0d joined the allocation, %0d decided later, worst %0d; %0d later than 14 cycles",
+             by_delay[1], by_delay[2], by_delay[3], by_delay[4], by_delay[5], banks, worst, joined, later, later_worst, late);
+
+    // agent 40's read own: the model expects the pool to invalidate agents 1 to 5 of every line, and
+    // fails a missing or extra invalidate or a response before the acknowledgments. the count below
+    // names the joiner and the read, whose add-sharers must both have reached the vector
+    foreach (lines_v[i])
+      void'(send(i % 2, OP_READ_OWN, lines_v[i].addr, 40));
+    wait_quiet();
+    foreach (lines_v[i])
+      for (int agent = 4; agent <= 5; agent++)
+        if (snoops_seen(lines_v[i].addr, agent, SNP_INVALIDATE, 1) != 1 && fault == "")
+          fault = $sformatf("the read own of line %h did not invalidate agent %0d through the pool, so its add-sharer never reached the vector", lines_v[i].addr, agent);
+
+    if (fault != "")
+      bench_fail($sformatf("read after grant: %s", fault));
+    for (int bank = 0; bank < 4; bank++)
+      for (int delay = 1; delay <= JOINED_DELAYS; delay++)
+        if (reached[bank][delay] == 0)
+          bench_fail($sformatf("read after grant: no read of bank %0d was decided %0d cycles after its grant", bank, delay));
+  endtask
+
   // random traffic
 
   task automatic test_random();
@@ -3082,10 +3373,13 @@
         test_vector();
         test_pool_hold();
         test_grant_hit();
+        test_read_after_grant();
       end
       "recall": test_recall();
       "exhaust": test_exhaust();
       "reset": test_reset();
+      "released_victim": test_released_victim();
+      "queued_removal": test_queued_removal();
       "corners": begin
         test_corners();
         test_relay_backlog();
@@ -3093,6 +3387,7 @@
       "random": test_random();
       "parity": test_parity();
       "grant_hit": test_grant_hit();
+      "read_after_grant": test_read_after_grant();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/vector_window_check.sv
+++ b/tb/vector_window_check.sv
@@ -4,11 +4,20 @@
 
   typedef logic [TXID_W+AGENT_W-1:0] request_key_t;
 
+  // a held hit either is decided in cycle 4 or finds only add-sharers of its line in flight
+  typedef enum int {
+    UNBLOCKED,
+    BEHIND_ADDS,
+    BEHIND_READS,
+    PAST_OTHERS
+  } hit_class_t;
+
   typedef struct {
     int bank;
     logic [ADDR_W-1:0] line;
     longint dispatched;
     bit direct;
+    bit waited;
   } due_hit_t;
 
   // clock cycles, counted by the top's monitor
@@ -18,6 +27,10 @@
   due_hit_t due[request_key_t];
 
   int due_hits;
+  int held[4];
+  int waited;
+  int replays_passed;
+  int replays_waited;
   int deferred;
   int replayed;
   int answered;
@@ -45,32 +58,73 @@
   input logic                set_parity_bad,
   input logic                hit,
   input logic                hit_vector,
+  input logic [1:0]          hit_state,
   input logic                load_wait,
-  input logic                direct_valid
+  input logic                direct_valid,
+  input logic                blocked,
+  input logic                adds_only,
+  input int                  reads
 );
 
   request_key_t key;
+  logic vector_hit;
   logic due_hit;
+  logic replay_waits;
 
   assign key = {op_txid, op_agent};
-  assign due_hit = op_valid & op_request & op_read_shared & ~op_bad_agent & ~set_parity_bad & hit & hit_vector & ~load_wait;
+  assign vector_hit = op_valid & op_request & op_read_shared & ~op_bad_agent & ~set_parity_bad &
+                      hit & hit_vector & hit_state == STATE_SHARED;
+  assign due_hit = vector_hit & (~load_wait | adds_only);
+
+  // a replayed read shared passes add-sharers of its line as a request does, so an older request
+  // never waits for a younger one that only adds its agent
+  assign replay_waits = op_valid & op_replay & op_read_shared & ~set_parity_bad & hit & hit_vector &
+                        hit_state == STATE_SHARED & load_wait & adds_only;
 
-  // a recall can turn a due hit into a replayed one, which the bound leaves out
+  // a recall can turn a due hit into a replayed one, which the bound leaves out; a hit that waited
+  // at its decision is replayed by design and stays held
   always @(posedge clk) begin
     if (rst_n && op_valid && op_replay && due.exists(key)) begin
-      due.delete(key);
-      replayed++;
+      if (!due[key].waited) begin
+        due.delete(key);
+        replayed++;
+      end
+    end
+
+    if (rst_n && op_valid && op_replay && op_read_shared && !set_parity_bad && hit && hit_vector &&
+        hit_state == STATE_SHARED && blocked && adds_only && !load_wait)
+      replays_passed++;
+
+    if (rst_n && replay_waits) begin
+      replays_waited++;
+      $display("VECTOR WINDOW MISS %0d bank %0d line %h agent %0d txid %0d: replayed read shared waits behind add-sharers of its line alone, %0d of them reads that wait or replay",
+               cycle, bank_id, {op_tag, op_set, bank_id}, op_agent, op_txid, reads);
     end
 
     if (rst_n && due_hit) begin
       due_hit_t entry;
+      hit_class_t kind;
       entry.bank = int'(bank_id);
       entry.line = {op_tag, op_set, bank_id};
       entry.dispatched = dispatched.exists(key) ? dispatched[key] : -1;
       entry.direct = direct_valid;
+      entry.waited = load_wait;
       due[key] = entry;
       due_hits++;
-      if (!direct_valid) begin
+
+      if (!blocked)
+        kind = UNBLOCKED;
+      else if (adds_only)
+        kind = reads > 0 ? BEHIND_READS : BEHIND_ADDS;
+      else
+        kind = PAST_OTHERS;
+      held[kind]++;
+
+      if (load_wait) begin
+        waited++;
+        $display("VECTOR WINDOW MISS %0d bank %0d line %h agent %0d txid %0d: vector-mode hit waits behind add-sharers of its line alone, %0d of them reads that wait or replay, %0d cycles after dispatch",
+                 cycle, entry.bank, entry.line, op_agent, op_txid, reads, entry.dispatched < 0 ? -1 : cycle - entry.dispatched);
+      end else if (!direct_valid) begin
         deferred++;
         $display("VECTOR WINDOW MISS %0d bank %0d line %h agent %0d txid %0d: vector-mode hit decided %0d cycles after dispatch without its add-sharer",
                  cycle, entry.bank, entry.line, op_agent, op_txid, entry.dispatched < 0 ? -1 : cycle - entry.dispatched);
@@ -135,13 +189,16 @@
   end
 
   final begin
-    $display("vector window: %0d vector-mode hits decided in cycle 4, %0d without their add-sharer; %0d answered, %0d later than %0d cycles, worst %0d; %0d replayed and left out, %0d never answered",
-             due_hits, deferred, answered, late, BOUND, worst, replayed, due.size());
-    if (deferred == 0 && late == 0 && due.size() == 0) begin
+    $display("vector window: %0d vector-mode hits held (%0d unblocked, %0d behind add-sharers at the pool, %0d behind reads that wait or replay, %0d decided past other blockers), %0d waited, %0d without their add-sharer; %0d answered, %0d later than %0d cycles, worst %0d; %0d replayed and left out, %0d never answered; %0d replays passed add-sharers of their line, %0d waited for them",
+             due_hits, held[UNBLOCKED], held[BEHIND_ADDS], held[BEHIND_READS], held[PAST_OTHERS], waited, deferred,
+             answered, late, BOUND, worst, replayed, due.size(), replays_passed, replays_waited);
+    // a hit decided past a blocker that is not an add-sharer of its line breaks the order of rule 2
+    if (waited == 0 && replays_waited == 0 && held[PAST_OTHERS] == 0 && deferred == 0 && late == 0 && due.size() == 0) begin
       $display("VECTOR WINDOW PASS");
     end else begin
       $display("VECTOR WINDOW FAIL");
-      $error("vector window: %0d deferred add-sharers, %0d late responses", deferred, late + due.size());
+      $error("vector window: %0d hits waited, %0d replays waited, %0d hits past other blockers, %0d deferred add-sharers, %0d late responses",
+             waited, replays_waited, held[PAST_OTHERS], deferred, late + due.size());
     end
   end
 
@@ -163,8 +220,12 @@
   .set_parity_bad (set_parity_bad),
   .hit            (u_decision.hit),
   .hit_vector     (u_decision.hit_vector),
+  .hit_state      (u_decision.hit_state),
   .load_wait      (load_wait),
-  .direct_valid   (direct_valid)
+  .direct_valid   (direct_valid),
+  .blocked        (u_blockers.blocked),
+  .adds_only      (u_blockers.adds_only),
+  .reads          (u_blockers.reads)
 );
 
 bind betelgeuse_dir vector_window_top_check u_vector_window (
--- a/tb/wait_causes.sv
+++ b/tb/wait_causes.sv
@@ -0,0 +1,458 @@
+package blocker_pkg;
+
+  import dir_pkg::*;
+
+  // in order of precedence: a request that waits is counted under the first kind that blocks it,
+  // so the reads that wait or replay come last and count only the requests that nothing else holds
+  typedef enum int {
+    RECALL_RECORD,
+    ADD_HELD,
+    ALLOCATION,
+    READ_OWN,
+    REMOVE,
+    WRITE_BACK_OR_EVICT,
+    WAY_CLAIM,
+    ALL_WAYS,
+    OTHER,
+    READ_WAITING,
+    JOINER_REPLAYING,
+    JOINER_WAITING,
+    ADD_PENDING
+  } blocker_t;
+
+  // an add-sharer already at the pool holds no vector-mode read shared, so it is no cause
+  localparam int CAUSES = int'(ADD_PENDING);
+
+  typedef struct packed {
+    logic       silent;
+    logic       evict;
+    logic       waiting;
+    logic       wait_wake;
+    logic       hold;
+    logic [2:0] opcode;
+    logic [2:0] pool_op;
+    logic       pool_todo;
+    logic       pool_wait;
+    logic       replay_todo;
+    logic       inpipe;
+  } entry_t;
+
+  function automatic string cause_name(int cause);
+    case (cause)
+      RECALL_RECORD:       return "recall_record";
+      ADD_HELD:            return "add_held";
+      ALLOCATION:          return "allocation";
+      READ_OWN:            return "read_own";
+      REMOVE:              return "remove";
+      WRITE_BACK_OR_EVICT: return "write_back_or_evict";
+      WAY_CLAIM:           return "way_claim";
+      ALL_WAYS:            return "all_ways";
+      READ_WAITING:        return "read_waiting";
+      JOINER_REPLAYING:    return "joiner_replaying";
+      JOINER_WAITING:      return "joiner_waiting";
+      ADD_PENDING:         return "add_pending";
+      default:             return "other";
+    endcase
+  endfunction
+
+  // kind of a live entry that blocks a read shared of the line in cycle 4, from the entry's own
+  // registers; same_line is false for an entry of another line that claims the hit way
+  function automatic blocker_t entry_kind(entry_t e, bit same_line);
+    if (!same_line || e.evict)
+      return e.evict ? WRITE_BACK_OR_EVICT : WAY_CLAIM;
+    case (e.pool_op)
+      PQ_ALLOC:          return ALLOCATION;
+      PQ_REMOVE,
+      PQ_FREE:           return REMOVE;
+      PQ_INVALIDATE_ALL: return READ_OWN;
+      default: begin
+      end
+    endcase
+    if (e.pool_op == PQ_ADD && !e.waiting && !e.hold && (e.pool_todo || e.pool_wait))
+      return ADD_PENDING;
+    if (e.opcode == OP_READ_SHARED[2:0]) begin
+      if (e.pool_op == PQ_ADD && e.hold)
+        return ADD_HELD;
+      if (e.silent && e.pool_op == PQ_ADD && e.waiting && !e.wait_wake)
+        return JOINER_WAITING;
+      if (e.silent && e.pool_op == PQ_ADD && !e.waiting && (e.replay_todo || e.inpipe))
+        return JOINER_REPLAYING;
+      if (!e.silent && (e.waiting || e.replay_todo || e.inpipe))
+        return READ_WAITING;
+      return OTHER;
+    end
+    if (e.opcode == OP_READ_OWN[2:0])
+      return READ_OWN;
+    if (e.opcode == OP_EVICT_CLEAN[2:0] || e.opcode == OP_WRITE_BACK[2:0])
+      return WRITE_BACK_OR_EVICT;
+    return OTHER;
+  endfunction
+
+endpackage
+
+// the blockers of the operation in cycle 4, taken from the in-flight table's registers and the
+// recall table, not from the decision's own summaries
+module bank_blockers
+  import dir_pkg::*;
+  import blocker_pkg::*;
+#(
+  parameter int INFLIGHT = 8,
+  parameter int RECORDS = 2 * SLOTS
+) (
+  input  logic                            op_replay,
+  input  logic [ENTRY_W-1:0]              op_entry,
+  input  logic [SET_W-1:0]                op_set,
+  input  logic [TAG_W-1:0]                op_tag,
+  input  logic                            hit,
+  input  logic [WAY_W-1:0]                hit_way,
+
+  input  logic [INFLIGHT-1:0]             valid,
+  input  logic [INFLIGHT-1:0]             waiting,
+  input  logic [INFLIGHT-1:0]             wait_wake,
+  input  logic [INFLIGHT-1:0]             hold,
+  input  logic [INFLIGHT-1:0]             silent,
+  input  logic [INFLIGHT-1:0]             evict,
+  input  logic [INFLIGHT-1:0]             claim,
+  input  logic [INFLIGHT-1:0][2:0]        opcode,
+  input  logic [INFLIGHT-1:0][2:0]        pool_op,
+  input  logic [INFLIGHT-1:0]             pool_todo,
+  input  logic [INFLIGHT-1:0]             pool_wait,
+  input  logic [INFLIGHT-1:0]             replay_todo,
+  input  logic [INFLIGHT-1:0]             inpipe,
+  input  logic [INFLIGHT-1:0]             apply_todo,
+  input  logic [INFLIGHT-1:0][1:0]        snoop_todo,
+  input  logic [INFLIGHT-1:0][1:0]        acks,
+  input  logic [INFLIGHT-1:0]             response_todo,
+  input  logic [INFLIGHT-1:0][SET_W-1:0]  set,
+  input  logic [INFLIGHT-1:0][TAG_W-1:0]  tag,
+  input  logic [INFLIGHT-1:0][WAY_W-1:0]  way,
+
+  input  logic [RECORDS-1:0]              record_valid,
+  input  logic [RECORDS-1:0][SET_W-1:0]   record_set,
+  input  logic [RECORDS-1:0][WAY_W-1:0]   record_way,
+
+  output logic [INFLIGHT-1:0]             blockers,
+  output logic                            record_blocked,
+  output logic                            blocked,
+  output logic [CAUSES-1:0]               present,
+  output logic                            adds_only,
+  output int                              reads,
+  output logic [INFLIGHT-1:0][3:0]        kinds
+);
+
+  always_comb begin
+    present = '0;
+    adds_only = 1'b1;
+    reads = 0;
+    for (int e = 0; e < INFLIGHT; e++) begin
+      entry_t entry;
+      logic retiring;
+      logic live;
+      logic same_line;
+      blocker_t kind;
+
+      retiring = ~waiting[e] & ~replay_todo[e] & ~apply_todo[e] & ~pool_todo[e] & ~pool_wait[e] &
+                 ~|snoop_todo[e] & acks[e] == 2'd0 & ~response_todo[e] & ~inpipe[e];
+      live = valid[e] & ~retiring & ~(op_replay & op_entry == ENTRY_W'(e));
+      same_line = set[e] == op_set && tag[e] == op_tag;
+      blockers[e] = live & (same_line | (hit & claim[e] & set[e] == op_set & way[e] == hit_way));
+      // a replay passes entries that still wait, as the decision lets it
+      if (op_replay && waiting[e] && !wait_wake[e])
+        blockers[e] = 1'b0;
+
+      entry.silent = silent[e];
+      entry.evict = evict[e];
+      entry.waiting = waiting[e];
+      entry.wait_wake = wait_wake[e];
+      entry.hold = hold[e];
+      entry.opcode = opcode[e];
+      entry.pool_op = pool_op[e];
+      entry.pool_todo = pool_todo[e];
+      entry.pool_wait = pool_wait[e];
+      entry.replay_todo = replay_todo[e];
+      entry.inpipe = inpipe[e];
+      kind = entry_kind(entry, same_line);
+      kinds[e] = 4'(kind);
+
+      if (blockers[e]) begin
+        if (kind != ADD_PENDING)
+          present[int'(kind)] = 1'b1;
+        // a read shared that waits or replays only adds its agent once the line is in vector mode
+        if (kind == JOINER_WAITING || kind == JOINER_REPLAYING || kind == READ_WAITING)
+          reads++;
+        else if (kind != ADD_PENDING)
+          adds_only = 1'b0;
+      end
+    end
+
+    record_blocked = 1'b0;
+    for (int r = 0; r < RECORDS; r++)
+      if (hit && record_valid[r] && record_set[r] == op_set && record_way[r] == hit_way)
+        record_blocked = 1'b1;
+    present[RECALL_RECORD] = record_blocked;
+
+    blocked = |blockers | record_blocked;
+    adds_only = adds_only & |blockers & ~record_blocked;
+  end
+
+endmodule
+
+package wait_causes_pkg;
+
+  import dir_pkg::*;
+  import blocker_pkg::*;
+
+  typedef logic [TXID_W+AGENT_W-1:0] request_key_t;
+
+  typedef struct {
+    int cause;
+    longint dispatched;
+  } waiter_t;
+
+  longint cycle;
+  longint dispatched[request_key_t];
+  waiter_t waiters[request_key_t];
+
+  int hits[CAUSES];
+  int late[CAUSES];
+  int worst[CAUSES];
+  int present[CAUSES];
+  int replays[CAUSES];
+  int replays_present[CAUSES];
+
+endpackage
+
+// every read shared that hits a vector-mode line and is made to wait, by what holds it
+module wait_causes_bank
+  import dir_pkg::*;
+  import blocker_pkg::*;
+  import wait_causes_pkg::*;
+#(
+  parameter int INFLIGHT = 8
+) (
+  input logic                            clk,
+  input logic                            rst_n,
+  input logic [1:0]                      bank_id,
+  input logic                            op_valid,
+  input logic                            op_request,
+  input logic                            op_replay,
+  input logic                            op_read_shared,
+  input logic                            op_bad_agent,
+  input logic [AGENT_W-1:0]              op_agent,
+  input logic [TXID_W-1:0]               op_txid,
+  input logic [SET_W-1:0]                op_set,
+  input logic [TAG_W-1:0]                op_tag,
+  input logic                            set_parity_bad,
+  input logic                            hit,
+  input logic                            hit_vector,
+  input logic [1:0]                      hit_state,
+  input logic                            load_wait,
+  input logic                            load_wait_any,
+  input logic [CAUSES-1:0]               present_causes,
+  input logic [INFLIGHT-1:0][3:0]        kinds,
+  input logic [INFLIGHT-1:0]             blockers
+);
+
+  logic waits;
+  logic [CAUSES-1:0] causes;
+  int cause;
+
+  assign waits = op_valid & (op_request | op_replay) & op_read_shared & ~op_bad_agent & ~set_parity_bad &
+                 hit & hit_vector & hit_state == STATE_SHARED & load_wait;
+
+  always_comb begin
+    causes = present_causes;
+    causes[ALL_WAYS] = load_wait_any;
+    cause = OTHER;
+    for (int c = CAUSES - 1; c >= 0; c--)
+      if (causes[c])
+        cause = c;
+  end
+
+  always @(posedge clk) begin
+    if (rst_n && waits) begin
+      request_key_t key;
+      key = {op_txid, op_agent};
+      if (cause == OTHER) begin
+        string listed;
+        listed = "";
+        for (int e = 0; e < INFLIGHT; e++)
+          if (blockers[e])
+            listed = {listed, $sformatf(" %0d:%s", e, cause_name(int'(kinds[e])))};
+        $display("WAIT CAUSE OTHER %0d bank %0d line %h agent %0d txid %0d: blockers%s",
+                 cycle, bank_id, {op_tag, op_set, bank_id}, op_agent, op_txid, listed);
+      end
+      if (op_request) begin
+        waiter_t waiter;
+        waiter.cause = cause;
+        waiter.dispatched = dispatched.exists(key) ? dispatched[key] : -1;
+        waiters[key] = waiter;
+        hits[cause]++;
+        for (int c = 0; c < CAUSES; c++)
+          if (causes[c])
+            present[c]++;
+      end else begin
+        replays[cause]++;
+        for (int c = 0; c < CAUSES; c++)
+          if (causes[c])
+            replays_present[c]++;
+      end
+    end
+  end
+
+endmodule
+
+module wait_causes_top
+  import dir_pkg::*;
+  import blocker_pkg::*;
+  import wait_causes_pkg::*;
+#(
+  parameter int BOUND = 14
+) (
+  input logic                  clk,
+  input logic                  rst_n,
+  input logic [3:0]            target_valid,
+  input logic [3:0][REQ_W-1:0] target_data,
+  input logic                  rsp0_valid,
+  input logic [RSP_W-1:0]      rsp0_data,
+  input logic                  rsp1_valid,
+  input logic [RSP_W-1:0]      rsp1_data
+);
+
+  function automatic void response(response_t r);
+    request_key_t key;
+    key = {r.txid, r.agent};
+    if (waiters.exists(key)) begin
+      int latency;
+      int cause;
+      cause = waiters[key].cause;
+      latency = waiters[key].dispatched < 0 ? -1 : int'(cycle - waiters[key].dispatched);
+      if (latency < 0 || latency > BOUND)
+        late[cause]++;
+      if (latency > worst[cause])
+        worst[cause] = latency;
+      waiters.delete(key);
+    end
+    dispatched.delete(key);
+  endfunction
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+    if (!rst_n) begin
+      dispatched.delete();
+      waiters.delete();
+    end else begin
+      for (int b = 0; b < 4; b++)
+        if (target_valid[b]) begin
+          request_t r;
+          r = target_data[b];
+          dispatched[{r.txid, r.agent}] = cycle;
+        end
+      if (rsp0_valid)
+        response(rsp0_data);
+      if (rsp1_valid)
+        response(rsp1_data);
+    end
+  end
+
+  // one line per cause, for a script to sum over runs
+  final begin
+    int total;
+    int total_late;
+    int total_replays;
+    total = 0;
+    total_late = 0;
+    total_replays = 0;
+    for (int c = 0; c < CAUSES; c++) begin
+      $display("wait cause: request %s hits %0d late %0d worst %0d present %0d",
+               cause_name(c), hits[c], late[c], worst[c], present[c]);
+      total += hits[c];
+      total_late += late[c];
+    end
+    for (int c = 0; c < CAUSES; c++) begin
+      $display("wait cause: replay %s hits %0d present %0d", cause_name(c), replays[c], replays_present[c]);
+      total_replays += replays[c];
+    end
+    $display("wait causes: %0d vector-mode read shared requests waited, %0d answered later than %0d cycles, %0d never answered; %0d replays waited",
+             total, total_late, BOUND, waiters.size(), total_replays);
+  end
+
+endmodule
+
+bind dir_bank bank_blockers #(
+  .INFLIGHT (INFLIGHT)
+) u_blockers (
+  .op_replay     (op_replay),
+  .op_entry      (op_entry),
+  .op_set        (op_set),
+  .op_tag        (op_tag),
+  .hit           (u_decision.hit),
+  .hit_way       (u_decision.hit_way),
+  .valid         (u_inflight.valid),
+  .waiting       (u_inflight.waiting),
+  .wait_wake     (u_inflight.wait_wake),
+  .hold          (u_inflight.hold),
+  .silent        (u_inflight.silent),
+  .evict         (u_inflight.evict),
+  .claim         (u_inflight.claim),
+  .opcode        (u_inflight.opcode),
+  .pool_op       (u_inflight.pool_op),
+  .pool_todo     (u_inflight.pool_todo),
+  .pool_wait     (u_inflight.pool_wait),
+  .replay_todo   (u_inflight.replay_todo),
+  .inpipe        (u_inflight.inpipe),
+  .apply_todo    (u_inflight.apply_todo),
+  .snoop_todo    (u_inflight.snoop_todo),
+  .acks          (u_inflight.acks),
+  .response_todo (u_inflight.response_todo),
+  .set           (u_inflight.set),
+  .tag           (u_inflight.tag),
+  .way           (u_inflight.way),
+  .record_valid  (record_valid),
+  .record_set    (record_set),
+  .record_way    (record_way),
+  .blockers      (),
+  .record_blocked (),
+  .blocked       (),
+  .present       (),
+  .adds_only     (),
+  .reads         (),
+  .kinds         ()
+);
+
+bind dir_bank wait_causes_bank #(
+  .INFLIGHT (INFLIGHT)
+) u_wait_causes (
+  .clk            (clk),
+  .rst_n          (rst_n),
+  .bank_id        (bank_id),
+  .op_valid       (op_valid),
+  .op_request     (op_request),
+  .op_replay      (op_replay),
+  .op_read_shared (op_read_shared),
+  .op_bad_agent   (op_bad_agent),
+  .op_agent       (op_agent),
+  .op_txid        (op_txid),
+  .op_set         (op_set),
+  .op_tag         (op_tag),
+  .set_parity_bad (set_parity_bad),
+  .hit            (u_decision.hit),
+  .hit_vector     (u_decision.hit_vector),
+  .hit_state      (u_decision.hit_state),
+  .load_wait      (load_wait),
+  .load_wait_any  (load_wait_any),
+  .present_causes (u_blockers.present),
+  .kinds          (u_blockers.kinds),
+  .blockers       (u_blockers.blockers)
+);
+
+bind betelgeuse_dir wait_causes_top u_wait_causes (
+  .clk          (clk),
+  .rst_n        (rst_n),
+  .target_valid (target_valid[3:0]),
+  .target_data  (target_data[3:0]),
+  .rsp0_valid   (rsp0_valid),
+  .rsp0_data    (rsp0_data),
+  .rsp1_valid   (rsp1_valid),
+  .rsp1_data    (rsp1_data)
+);
