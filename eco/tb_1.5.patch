--- a/tb/betelgeuse_dir_tb.sv
+++ b/tb/betelgeuse_dir_tb.sv
@@ -384,12 +384,12 @@
     return id;
   endfunction
 
-  function automatic int config_write(int port, int register, int value, int agent = 0);
+  function automatic int config_write(int port, int register, int value, int agent = 0, int delay = 0);
     logic [ADDR_W-1:0] addr;
     addr = '0;
     addr[7:0] = register[7:0];
     addr[41:10] = value[31:0];
-    return send(port, OP_CONFIG_WRITE, addr, agent);
+    return send(port, OP_CONFIG_WRITE, addr, agent, delay);
   endfunction
 
   task automatic wait_answer(int id, int limit = 6000);
@@ -3273,6 +3273,433 @@
           bench_fail($sformatf("read after grant: no read of bank %0d was decided %0d cycles after its grant", bank, delay));
   endtask
 
+  // writing lookups spread over the banks
+
+  // a bank takes at most 640 new lines in a case, at most three in a set, so no read needs a victim
+  localparam int SPREAD_LINES = 640;
+  localparam int SPREAD_WARMUP = 200;
+  localparam int SPREAD_WINDOW = 1000;
+
+  function automatic logic [ADDR_W-1:0] spread_line(int bank, int n);
+    return line_address(bank, n % 256, 16'h0400 + n / 256);
+  endfunction
+
+  function automatic int spread_agent(int bank, int n);
+    return (7 * n + 11 * bank) % AGENTS;
+  endfunction
+
+  // port 0 sends to banks 0 and 1 in turn and port 1 to banks 2 and 3, with both ingress queues
+  // kept full. With one port, port 1 stays idle
+  task automatic spread_case(logic [7:0] op, bit second_sharer, bit one_port, output longint accepted);
+    int used[4];
+    int turn[2];
+    start_run();
+    used = '{0, 0, 0, 0};
+    turn = '{0, 0};
+
+    // lines with one sharer
+    if (second_sharer) begin
+      for (int n = 0; n < SPREAD_LINES; n++)
+        for (int bank = 0; bank < 4; bank++)
+          void'(send(bank / 2, OP_READ_SHARED, spread_line(bank, n), spread_agent(bank, n)));
+      wait_quiet();
+    end
+
+    for (int c = 0; c < SPREAD_WARMUP + SPREAD_WINDOW; c++) begin
+      if (c == SPREAD_WARMUP) begin
+        accepted_in_window = 0;
+        window_open = 1;
+      end
+      step(1);
+      for (int port = 0; port < (one_port ? 1 : 2); port++) begin
+        while (send_queue[port].size() < 12) begin
+          int bank;
+          int n;
+          int agent;
+          bank = 2 * port + turn[port] % 2;
+          turn[port]++;
+          n = used[bank];
+          used[bank]++;
+          if (n >= SPREAD_LINES)
+            bench_fail($sformatf("bench: write spread used up the %0d lines of bank %0d", SPREAD_LINES, bank));
+          agent = spread_agent(bank, n);
+          if (second_sharer)
+            agent = (agent + 13) % AGENTS;
+          void'(send(port, op, spread_line(bank, n), agent));
+        end
+      end
+    end
+    window_open = 0;
+    accepted = accepted_in_window * 1000 / SPREAD_WINDOW;
+    wait_quiet();
+  endtask
+
+  task automatic test_write_spread();
+    string names[4] = '{"a", "b", "c", "d"};
+    string cases[4] = '{"read shareds of lines without an entry", "read owns of lines without an entry",
+                        "read shareds that add a second pointer", "read shareds of lines without an entry on port 0 alone"};
+    longint accepted[4];
+    longint expected[4] = '{2000, 2000, 2000, 1000};
+    string fault;
+    set_receivers(24, 0, 0, 8, 1, 0);
+    model.snoop_delay_min = 0;
+    model.snoop_delay_max = 4;
+    spread_case(OP_READ_SHARED, 0, 0, accepted[0]);
+    spread_case(OP_READ_OWN, 0, 0, accepted[1]);
+    spread_case(OP_READ_SHARED, 1, 0, accepted[2]);
+    spread_case(OP_READ_SHARED, 0, 1, accepted[3]);
+
+    fault = "";
+    for (int k = 0; k < 4; k++) begin
+      $display("FIGURE write_spread_%s %0d", names[k], accepted[k]);
+      $display("write spread: case %s, %s: %0d requests accepted per 1,000 cycles, expected %0d", names[k], cases[k], accepted[k], expected[k]);
+      if (accepted[k] < expected[k] && fault == "")
+        fault = $sformatf("case %s, %s: %0d requests accepted per 1,000 cycles, expected %0d", names[k], cases[k], accepted[k], expected[k]);
+    end
+    if (fault != "")
+      bench_fail($sformatf("write spread: %s", fault));
+  endtask
+
+  // replay order after a recall
+
+  typedef struct {
+    pool_op_t op;
+    longint sent;
+  } logged_op_t;
+
+  typedef struct {
+    hint_t hint;
+    longint cycle;
+  } logged_hint_t;
+
+  // the banks' pool ports, which every netlist of the bank keeps
+  logic [3:0] bank_pq_valid;
+  logic [3:0][PQ_W-1:0] bank_pq_data;
+  logic [3:0] bank_pr_valid;
+  logic [3:0][PR_W-1:0] bank_pr_data;
+
+  assign bank_pq_valid = {dut.u_bank3.pq_valid, dut.u_bank2.pq_valid, dut.u_bank1.pq_valid, dut.u_bank0.pq_valid};
+  assign bank_pq_data = {dut.u_bank3.pq_data, dut.u_bank2.pq_data, dut.u_bank1.pq_data, dut.u_bank0.pq_data};
+  assign bank_pr_valid = {dut.u_bank3.pr_valid, dut.u_bank2.pr_valid, dut.u_bank1.pr_valid, dut.u_bank0.pr_valid};
+  assign bank_pr_data = {dut.u_bank3.pr_data, dut.u_bank2.pr_data, dut.u_bank1.pr_data, dut.u_bank0.pr_data};
+
+  bit pool_watch;
+  logged_op_t adds_sent[int];
+  logged_op_t adds_retried[$];
+  logged_op_t adds_applied[$];
+  logged_op_t allocations[$];
+  longint recall_blocks[int][$];
+  longint recall_ends[int][$];
+  logged_hint_t hint_log[$];
+
+  // add-sharers are matched to their replies by bank and in-flight entry, recall messages are
+  // kept by bank and set
+  always @(posedge clk) begin
+    if (pool_watch && running && !in_reset) begin
+      for (int b = 0; b < 4; b++) begin
+        if (bank_pq_valid[b]) begin
+          pool_op_t op;
+          op = bank_pq_data[b];
+          if (trace)
+            $display("%0d bank %0d pool operation %0d, entry %0d index %0d agent %0d txid %0d respond %0d", now, b, op.op, op.entry, op.index, op.agent, op.txid, op.respond);
+          if (op.op == PQ_ADD)
+            adds_sent[32 * b + int'(op.entry)] = '{op, now};
+          if (op.op == PQ_ALLOC)
+            allocations.push_back('{op, now});
+        end
+        if (bank_pr_valid[b]) begin
+          pool_msg_t msg;
+          int key;
+          msg = bank_pr_data[b];
+          key = 32 * b + int'(msg.entry);
+          if (trace)
+            $display("%0d bank %0d pool message %0d, entry %0d index %0d set %0d way %0d", now, b, msg.kind, msg.entry, msg.index, msg.set, msg.way);
+          if ((msg.kind == PR_ADD_RETRY || msg.kind == PR_ADD_DONE) && adds_sent.exists(key)) begin
+            if (msg.kind == PR_ADD_RETRY)
+              adds_retried.push_back(adds_sent[key]);
+            else
+              adds_applied.push_back(adds_sent[key]);
+            adds_sent.delete(key);
+          end
+          if (msg.kind == PR_RECALL_BLOCK)
+            recall_blocks[256 * b + int'(msg.set)].push_back(now);
+          if (msg.kind == PR_RECALL_DONE)
+            recall_ends[256 * b + int'(msg.set)].push_back(now);
+        end
+      end
+      if (mh_valid)
+        hint_log.push_back('{mh_data, now});
+    end
+  end
+
+  function automatic bit add_seen(ref logged_op_t adds[$], input logic [ADDR_W-1:0] addr, input int agent, input longint cutoff);
+    foreach (adds[i])
+      if (adds[i].op.addr == addr && int'(adds[i].op.agent) == agent && adds[i].sent < cutoff)
+        return 1;
+    return 0;
+  endfunction
+
+  // one case from a fresh start, on a line of bank 2. A plain case recalls the vector of a line with
+  // three sharers. The watermark of 1,024 goes out at offset watermark, and reads of agents without
+  // a copy follow one a cycle from offset stream, on alternating ports. A joiner case starts from two
+  // sharers. Agent 3's read allocates at offset 0 and agent 4's read joins it one cycle later, and
+  // the watermark write catches the new vector right after its grant. The hand skips a vector with
+  // a pool operation in progress, so a later watermark write finds it only after a full turn.
+  // Agents 1 to 3 hold the recall open until the watermark is back at 8, so that the vector that
+  // the replays allocate is not recalled in turn
+  typedef struct {
+    bit joiner;
+    int port;
+    int stream;
+    int reads;
+    int watermark;
+  } order_case_t;
+
+  task automatic recall_order_case(int number, order_case_t c, inout int retried, inout int joiners_retried, inout string fault);
+    logic [ADDR_W-1:0] addr;
+    int key;
+    int times[$];
+    int ports[$];
+    int agents[$];
+    int ids[$];
+    int replayed[$];
+    bit was_retried[int];
+    int probe;
+    int restore;
+    int first;
+    longint begun;
+    longint blocked;
+    longint ended;
+    int oldest;
+    int hints[$];
+    string what;
+    string agents_text;
+
+    start_run();
+    adds_sent.delete();
+    adds_retried.delete();
+    adds_applied.delete();
+    allocations.delete();
+    recall_blocks.delete();
+    recall_ends.delete();
+    hint_log.delete();
+    pool_watch = 1;
+    addr = fresh_set(2);
+    key = 256 * 2 + int'(addr[9:2]);
+    make_shared(addr, 1);
+    make_shared(addr, 2);
+    if (!c.joiner)
+      make_shared(addr, 3);
+    wait_quiet();
+    for (int a = 1; a <= 3; a++)
+      model.slow_agent[a] = 100000;
+
+    // the case's requests in time order, so that each port's queue keeps them in order
+    if (c.joiner) begin
+      times = '{0, 1};
+      ports = '{c.port, c.port};
+      agents = '{3, 4};
+    end
+    for (int i = 0; i < c.reads; i++) begin
+      times.push_back(c.stream + i);
+      ports.push_back((c.port + 1 + i) % 2);
+      agents.push_back(5 + i);
+    end
+    times.push_back(c.watermark);
+    ports.push_back(c.port);
+    agents.push_back(-1);
+    first = 0;
+    foreach (times[i])
+      if (times[i] < first)
+        first = times[i];
+    for (int t = first; t <= first + 64; t++) begin
+      foreach (times[i]) begin
+        if (times[i] != t)
+          continue;
+        if (agents[i] < 0)
+          void'(config_write(ports[i], CFG_WATERMARK, VECTORS, 0, t - first));
+        else
+          ids.push_back(send(ports[i], OP_READ_SHARED, addr, agents[i], t - first));
+      end
+    end
+
+    // the watermark goes back once the recall has begun. A port that is stopped behind a held read
+    // of the line takes the write only after the recall, so the wait is bounded
+    begun = now;
+    while (!recall_blocks.exists(key)) begin
+      step(1);
+      if (now - begun > 4000)
+        bench_fail($sformatf("bench: recall order case %0d, the watermark write recalled no vector of line %h", number, addr));
+    end
+    restore = config_write((send_queue[0].size() + sent[0].size() <= send_queue[1].size() + sent[1].size()) ? 0 : 1,
+                           CFG_WATERMARK, int'(WATERMARK_RESET));
+    begun = now;
+    while (model.txns[restore].answered < 0 && now - begun < 400)
+      step(1);
+    for (int a = 1; a <= 3; a++)
+      model.release_agent(a);
+    wait_quiet();
+    if (recall_blocks[key].size() != 1 || !recall_ends.exists(key))
+      bench_fail($sformatf("bench: recall order case %0d, line %h was recalled %0d times, the case needs exactly one", number, addr, recall_blocks[key].size()));
+    blocked = recall_blocks[key][0];
+    ended = recall_ends[key][0];
+
+    // every agent that the line lists is invalidated
+    probe = send(0, OP_READ_OWN, addr, 47);
+    wait_quiet();
+    pool_watch = 0;
+
+    // reads whose agent the vector did not take before the recall, oldest first
+    foreach (ids[i]) begin
+      int id;
+      int agent;
+      id = ids[i];
+      agent = int'(model.txns[id].req.agent);
+      if (c.joiner && agent == 3)
+        continue;
+      if (model.txns[id].accepted >= ended || add_seen(adds_applied, addr, agent, ended))
+        continue;
+      replayed.push_back(id);
+      was_retried[id] = add_seen(adds_retried, addr, agent, ended);
+    end
+    replayed.sort() with (model.txns[item].accepted);
+    foreach (replayed[i]) begin
+      retried += int'(was_retried[replayed[i]]);
+      if (was_retried[replayed[i]] && model.txns[replayed[i]].answered < ended)
+        joiners_retried++;
+    end
+    foreach (hint_log[i])
+      if (hint_log[i].hint.addr == addr && hint_log[i].cycle >= blocked && hint_log[i].cycle < model.txns[probe].accepted)
+        hints.push_back(i);
+
+    what = $sformatf("case %0d, line %h", number, addr);
+    agents_text = "";
+    foreach (replayed[i]) begin
+      agents_text = {agents_text, $sformatf(" %0d", model.txns[replayed[i]].req.agent)};
+      if (model.txns[replayed[i]].answered < ended)
+        agents_text = {agents_text, "j"};
+      if (was_retried[replayed[i]])
+        agents_text = {agents_text, "r"};
+    end
+    $display("recall order %s: recall blocked in cycle %0d and ended in %0d; reads replayed in order of acceptance:%s (j joiner, r retried); %0d miss hints after the block",
+             what, blocked, ended, (replayed.size() == 0) ? " none" : agents_text, hints.size());
+    if (replayed.size() == 0)
+      return;
+
+    // the oldest replay takes the miss, and only a read with a response of its own sends a hint
+    oldest = replayed[0];
+    if (model.txns[oldest].answered < ended) begin
+      if (hints.size() != 0 && fault == "")
+        fault = $sformatf("%s: the joiner of agent %0d is the oldest replay and takes the miss without a hint, yet a miss hint names agent %0d",
+                          what, model.txns[oldest].req.agent, hint_log[hints[0]].hint.agent);
+    end else if (hints.size() == 0) begin
+      if (fault == "")
+        fault = $sformatf("%s: no miss hint, expected one for agent %0d, the oldest replay", what, model.txns[oldest].req.agent);
+    end else if (hints.size() > 1 || hint_log[hints[0]].hint.agent != model.txns[oldest].req.agent || hint_log[hints[0]].hint.opcode != OP_READ_SHARED) begin
+      if (fault == "")
+        fault = $sformatf("%s: the miss hint names agent %0d (%0d hints), expected only agent %0d, the oldest replay", what, hint_log[hints[0]].hint.agent, hints.size(), model.txns[oldest].req.agent);
+    end
+
+    // replays with a response answer in order of acceptance
+    begin
+      int previous;
+      previous = -1;
+      foreach (replayed[i]) begin
+        int id;
+        id = replayed[i];
+        if (model.txns[id].answered < ended)
+          continue;
+        if (previous >= 0 && model.txns[id].answered < model.txns[previous].answered && fault == "")
+          fault = $sformatf("%s: read of agent %0d, accepted in cycle %0d, answered in cycle %0d before the older read of agent %0d, accepted in %0d and answered in %0d",
+                            what, model.txns[id].req.agent, model.txns[id].accepted, model.txns[id].answered,
+                            model.txns[previous].req.agent, model.txns[previous].accepted, model.txns[previous].answered);
+        previous = id;
+      end
+    end
+
+    // the third replay finds two pointers and allocates with them
+    if (replayed.size() >= 3) begin
+      int found;
+      int expected[3];
+      found = -1;
+      foreach (allocations[i])
+        if (found < 0 && allocations[i].op.addr == addr && allocations[i].sent > ended)
+          found = i;
+      foreach (expected[k])
+        expected[k] = int'(model.txns[replayed[k]].req.agent);
+      if (found < 0) begin
+        if (fault == "")
+          fault = $sformatf("%s: %0d reads replayed and none allocated a vector", what, replayed.size());
+      end else if (int'(allocations[found].op.agent) != expected[2]
+                   || !(int'(allocations[found].op.agent_b) inside {expected[0], expected[1]})
+                   || !(int'(allocations[found].op.agent_c) inside {expected[0], expected[1]})
+                   || allocations[found].op.agent_b == allocations[found].op.agent_c) begin
+        if (fault == "")
+          fault = $sformatf("%s: the allocation after the recall is agent %0d's with agents %0d and %0d, expected agent %0d's with agents %0d and %0d, the three oldest replays",
+                            what, allocations[found].op.agent, allocations[found].op.agent_b, allocations[found].op.agent_c, expected[2], expected[0], expected[1]);
+      end
+    end
+
+    // every replayed agent is listed afterwards
+    foreach (replayed[i]) begin
+      int agent;
+      int seen;
+      agent = int'(model.txns[replayed[i]].req.agent);
+      seen = 0;
+      foreach (snoop_log[k])
+        if (snoop_log[k].snoop.addr == addr && int'(snoop_log[k].snoop.target) == agent && snoop_log[k].snoop.kind == SNP_INVALIDATE
+            && snoop_log[k].cycle > model.txns[probe].accepted)
+          seen++;
+      if (seen != 1 && fault == "")
+        fault = $sformatf("%s: agent %0d received %0d invalidates for the read own of agent 47, so its replay did not leave it a sharer", what, agent, seen);
+    end
+  endtask
+
+  task automatic test_recall_order();
+    order_case_t cases[$];
+    int joined[12][2] = '{'{8, 15}, '{8, 17}, '{12, 13}, '{12, 14}, '{13, 14}, '{13, 15},
+                          '{16, 15}, '{16, 17}, '{12, 11}, '{14, 12}, '{16, 13}, '{11, 13}};
+    int first;
+    int last;
+    int retried;
+    int joiners_retried;
+    string fault;
+    set_receivers(16, 0, 0, 8, 1, 0);
+    model.snoop_delay_min = 0;
+    model.snoop_delay_max = 4;
+
+    // plain cases: the recall retries two to seven hits, and the bank holds the reads behind them
+    cases.push_back('{0, 0, 0, 6, 0});
+    cases.push_back('{0, 1, 1, 6, 0});
+    cases.push_back('{0, 0, -2, 7, 0});
+    cases.push_back('{0, 1, 3, 6, 0});
+
+    // joiner cases: reads from offset 8 join the allocation as well, from offset 12 most are hits,
+    // and the watermark moves the recall over the joiner's add-sharer, which it retries or holds
+    foreach (joined[k])
+      cases.push_back('{1, k % 2, joined[k][0], 6, joined[k][1]});
+
+    // +order_case=N runs case N alone
+    first = 0;
+    last = cases.size() - 1;
+    if ($value$plusargs("order_case=%d", first))
+      last = first;
+
+    retried = 0;
+    joiners_retried = 0;
+    fault = "";
+    for (int i = first; i <= last; i++)
+      recall_order_case(i, cases[i], retried, joiners_retried, fault);
+    $display("FIGURE recall_order_retried %0d", retried);
+    $display("recall order: %0d cases, %0d reads retried by their recall, %0d of them joiners", last - first + 1, retried, joiners_retried);
+    if (fault != "")
+      bench_fail($sformatf("recall order: %s", fault));
+    if (retried == 0)
+      bench_fail("recall order: no read was retried by its recall, so the order was never tested");
+    if (joiners_retried == 0)
+      bench_fail("recall order: no joiner's add-sharer was retried by its recall");
+  endtask
+
   // random traffic
 
   task automatic test_random();
@@ -3388,6 +3815,8 @@
       "parity": test_parity();
       "grant_hit": test_grant_hit();
       "read_after_grant": test_read_after_grant();
+      "recall_order": test_recall_order();
+      "write_spread": test_write_spread();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
