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
@@ -3273,6 +3273,451 @@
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
+  task automatic spread_case(logic [7:0] op, bit second_sharer, bit one_port, int run, output longint accepted);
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
+          bank = 2 * port + (turn[port] / run) % 2;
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
+    string names[6] = '{"a", "b", "c", "d", "e", "f"};
+    string cases[6] = '{"read shareds of lines without an entry", "read owns of lines without an entry",
+                        "read shareds that add a second pointer", "read shareds of lines without an entry on port 0 alone",
+                        "read shareds of lines without an entry, two in a row to each bank",
+                        "read shareds of lines without an entry, five in a row to each bank"};
+    longint accepted[6];
+    longint expected[6] = '{2000, 2000, 2000, 1000, 2000, 2000};
+    string fault;
+    set_receivers(24, 0, 0, 8, 1, 0);
+    model.snoop_delay_min = 0;
+    model.snoop_delay_max = 4;
+    spread_case(OP_READ_SHARED, 0, 0, 1, accepted[0]);
+    spread_case(OP_READ_OWN, 0, 0, 1, accepted[1]);
+    spread_case(OP_READ_SHARED, 1, 0, 1, accepted[2]);
+    spread_case(OP_READ_SHARED, 0, 1, 1, accepted[3]);
+    spread_case(OP_READ_SHARED, 0, 0, 2, accepted[4]);
+    spread_case(OP_READ_SHARED, 0, 0, 5, accepted[5]);
+
+    fault = "";
+    for (int k = 0; k < 6; k++) begin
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
+    hint_t hint;
+    longint cycle;
+  } logged_hint_t;
+
+  bit order_watch;
+  logged_hint_t hint_log[$];
+
+  always @(posedge clk) begin
+    if (order_watch && running && !in_reset && mh_valid)
+      hint_log.push_back('{mh_data, now});
+  end
+
+  // pool invalidates of a line to one agent within [from, to)
+  function automatic int pool_invalidates(logic [ADDR_W-1:0] addr, int agent, longint from, longint to);
+    int count;
+    count = 0;
+    foreach (snoop_log[i])
+      if (snoop_log[i].snoop.addr == addr && int'(snoop_log[i].snoop.target) == agent && snoop_log[i].snoop.kind == SNP_INVALIDATE
+          && snoop_log[i].snoop.tracker[7:5] == TRACK_POOL && snoop_log[i].cycle >= from && snoop_log[i].cycle < to)
+        count++;
+    return count;
+  endfunction
+
+  function automatic longint first_pool_snoop(logic [ADDR_W-1:0] addr, longint from);
+    foreach (snoop_log[i])
+      if (snoop_log[i].snoop.addr == addr && snoop_log[i].snoop.tracker[7:5] == TRACK_POOL && snoop_log[i].cycle >= from)
+        return snoop_log[i].cycle;
+    return -1;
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
+  task automatic recall_order_case(int number, order_case_t c, inout int replays, inout int joiners_replayed, inout string fault);
+    logic [ADDR_W-1:0] addr;
+    int times[$];
+    int ports[$];
+    int agents[$];
+    int ids[$];
+    int replayed[$];
+    int probe;
+    int restore;
+    int first;
+    longint begun;
+    longint blocked;
+    longint released;
+    int oldest;
+    int hints[$];
+    string what;
+    string agents_text;
+
+    start_run();
+    hint_log.delete();
+    order_watch = 1;
+    addr = fresh_set(2);
+    make_shared(addr, 1);
+    make_shared(addr, 2);
+    if (!c.joiner)
+      make_shared(addr, 3);
+    wait_quiet();
+    for (int a = 1; a <= 3; a++)
+      model.slow_agent[a] = 100000;
+    begun = now;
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
+    // the recall shows at the snoop port by its first invalidate. The watermark goes back once the
+    // recall has begun, and the held sharers let it end only then. A port that is stopped behind a
+    // held read of the line takes the write only after the recall, so the wait is bounded
+    blocked = -1;
+    while (blocked < 0) begin
+      step(1);
+      blocked = first_pool_snoop(addr, begun);
+      if (now - begun > 4000)
+        bench_fail($sformatf("bench: recall order case %0d, the watermark write recalled no vector of line %h", number, addr));
+    end
+    restore = config_write((send_queue[0].size() + sent[0].size() <= send_queue[1].size() + sent[1].size()) ? 0 : 1,
+                           CFG_WATERMARK, int'(WATERMARK_RESET));
+    begun = now;
+    while (model.txns[restore].answered < 0 && now - begun < 400)
+      step(1);
+    released = now;
+    for (int a = 1; a <= 3; a++)
+      model.release_agent(a);
+    wait_quiet();
+
+    // every agent that the line lists is invalidated
+    probe = send(0, OP_READ_OWN, addr, 47);
+    wait_quiet();
+    order_watch = 0;
+    if (pool_invalidates(addr, 1, blocked, model.txns[probe].accepted) != 1)
+      bench_fail($sformatf("bench: recall order case %0d, agent 1 got %0d pool invalidates of line %h, the case needs exactly one recall",
+                           number, pool_invalidates(addr, 1, blocked, model.txns[probe].accepted), addr));
+
+    // reads whose agent the recall did not invalidate, since the vector had not taken it, oldest first
+    foreach (ids[i]) begin
+      int id;
+      int agent;
+      id = ids[i];
+      agent = int'(model.txns[id].req.agent);
+      if (c.joiner && agent == 3)
+        continue;
+      if (pool_invalidates(addr, agent, blocked, model.txns[probe].accepted) == 0)
+        replayed.push_back(id);
+    end
+    replayed.sort() with (model.txns[item].accepted);
+    foreach (replayed[i]) begin
+      replays++;
+      if (model.txns[replayed[i]].answered < released)
+        joiners_replayed++;
+    end
+    foreach (hint_log[i])
+      if (hint_log[i].hint.addr == addr && hint_log[i].cycle >= blocked && hint_log[i].cycle < model.txns[probe].accepted)
+        hints.push_back(i);
+
+    what = $sformatf("case %0d, line %h", number, addr);
+    agents_text = "";
+    foreach (replayed[i]) begin
+      agents_text = {agents_text, $sformatf(" %0d", model.txns[replayed[i]].req.agent)};
+      if (model.txns[replayed[i]].answered < released)
+        agents_text = {agents_text, "j"};
+    end
+    $display("recall order %s: recall from cycle %0d, held sharers released in %0d; reads left out of the vector, in order of acceptance:%s (j answered before the recall ended); %0d miss hints from the recall on",
+             what, blocked, released, (replayed.size() == 0) ? " none" : agents_text, hints.size());
+    if (replayed.size() == 0)
+      return;
+
+    // the oldest replay takes the miss, and only a read with a response of its own sends a hint
+    oldest = replayed[0];
+    if (model.txns[oldest].answered < released) begin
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
+        if (model.txns[id].answered < released)
+          continue;
+        if (previous >= 0 && model.txns[id].answered < model.txns[previous].answered && fault == "")
+          fault = $sformatf("%s: read of agent %0d, accepted in cycle %0d, answered in cycle %0d before the older read of agent %0d, accepted in %0d and answered in %0d",
+                            what, model.txns[id].req.agent, model.txns[id].accepted, model.txns[id].answered,
+                            model.txns[previous].req.agent, model.txns[previous].accepted, model.txns[previous].answered);
+        previous = id;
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
+  // every vector row takes a fourth sharer, which the read own of its line must invalidate. The
+  // allocations write whole rows, so only these adds reach the rows above the first few
+  task automatic test_vector_rows();
+    int id;
+    int missing;
+    string fault;
+    set_receivers(16, 1, 0, 8, 1, 0);
+    model.snoop_delay_min = 0;
+    model.snoop_delay_max = 4;
+    start_run();
+    id = config_write(0, CFG_WATERMARK, 0);
+    wait_answer(id);
+    model.recall_limit = 0;
+
+    for (int sharer = 0; sharer < 4; sharer++) begin
+      for (int i = 0; i < VECTORS; i++) begin
+        while (send_queue[i % 2].size() > 16)
+          step(1);
+        void'(send(i % 2, OP_READ_SHARED, line_address(i % 4, i / 4, 16'h0740), (3 * (i % 16) + sharer) % AGENTS));
+      end
+      wait_quiet();
+    end
+    if (model.free_vectors() != 0)
+      bench_fail($sformatf("bench: vector rows, %0d vectors left free", model.free_vectors()));
+
+    for (int i = 0; i < VECTORS; i++) begin
+      while (send_queue[i % 2].size() > 16)
+        step(1);
+      void'(send(i % 2, OP_READ_OWN, line_address(i % 4, i / 4, 16'h0740), (3 * (i % 16) + 4) % AGENTS));
+    end
+    wait_quiet();
+    model.recall_limit = -1;
+
+    missing = 0;
+    fault = "";
+    for (int i = 0; i < VECTORS; i++) begin
+      for (int sharer = 0; sharer < 4; sharer++) begin
+        int agent;
+        agent = (3 * (i % 16) + sharer) % AGENTS;
+        if (snoops_seen(line_address(i % 4, i / 4, 16'h0740), agent, SNP_INVALIDATE, 1) != 1) begin
+          missing++;
+          if (fault == "")
+            fault = $sformatf("line %h, sharer %0d of agent %0d: %0d pool invalidates, expected 1",
+                              line_address(i % 4, i / 4, 16'h0740), sharer, agent,
+                              snoops_seen(line_address(i % 4, i / 4, 16'h0740), agent, SNP_INVALIDATE, 1));
+        end
+      end
+    end
+    $display("vector rows: %0d vector-mode lines with four sharers, %0d sharers not invalidated once by the read own", VECTORS, missing);
+    if (fault != "")
+      bench_fail($sformatf("vector rows: %s", fault));
+  endtask
+
+  // every vector of bank 0 recalled at once, with slow acknowledgments, so that the pool reuses
+  // each recall slot while the bank still holds its record and the second record of every slot
+  // takes a recall
+  task automatic test_recall_records();
+    logic [ADDR_W-1:0] lines_v[$];
+    int prior;
+    int id;
+    longint begun;
+    set_receivers(16, 0, 0, 8, 1, 0);
+    model.snoop_delay_min = 0;
+    model.snoop_delay_max = 4;
+    start_run();
+    for (int i = 0; i < 48; i++) begin
+      lines_v.push_back(fresh_set(0));
+      make_vector(lines_v[i], (i * 3) % AGENTS, (i * 3 + 1) % AGENTS, (i * 3 + 2) % AGENTS);
+    end
+    wait_quiet();
+    for (int a = 0; a < AGENTS; a++)
+      model.slow_agent[a] = 24 + 7 * (a % 5);
+
+    prior = model.recalls;
+    id = config_write(1, CFG_WATERMARK, VECTORS);
+    wait_answer(id);
+    begun = now;
+    while (model.recalls - prior < 48) begin
+      step(1);
+      if (now - begun > 20000)
+        bench_fail($sformatf("recall records: %0d of 48 vectors of bank 0 recalled after 20,000 cycles", model.recalls - prior));
+    end
+    id = config_write(1, CFG_WATERMARK, int'(WATERMARK_RESET));
+    wait_answer(id);
+    for (int a = 0; a < AGENTS; a++)
+      model.release_agent(a);
+    wait_quiet();
+
+    foreach (lines_v[i])
+      probe_owner(lines_v[i], 47 - i % 4);
+    $display("recall records: %0d vectors of bank 0 recalled in %0d cycles", model.recalls - prior, now - begun);
+  endtask
+
+  task automatic test_recall_order();
+    order_case_t cases[$];
+    int joined[12][2] = '{'{8, 15}, '{8, 17}, '{12, 13}, '{12, 14}, '{13, 14}, '{13, 15},
+                          '{16, 15}, '{16, 17}, '{12, 11}, '{14, 12}, '{16, 13}, '{11, 13}};
+    int first;
+    int last;
+    int replays;
+    int joiners_replayed;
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
+    replays = 0;
+    joiners_replayed = 0;
+    fault = "";
+    for (int i = first; i <= last; i++)
+      recall_order_case(i, cases[i], replays, joiners_replayed, fault);
+    $display("FIGURE recall_order_replayed %0d", replays);
+    $display("recall order: %0d cases, %0d reads left out of the vector by their recall, %0d of them joiners", last - first + 1, replays, joiners_replayed);
+    if (fault != "")
+      bench_fail($sformatf("recall order: %s", fault));
+    if (replays == 0)
+      bench_fail("recall order: no read was left out of the vector by its recall, so the order was never tested");
+    if (joiners_replayed == 0)
+      bench_fail("recall order: no joiner was left out of the vector by its recall");
+  endtask
+
   // random traffic
 
   task automatic test_random();
@@ -3366,7 +3811,10 @@
     running = 1;
 
     case (test_name)
-      "workload": test_workload();
+      "workload": begin
+        test_workload();
+        test_write_spread();
+      end
       "protocol": test_protocol();
       "races": test_races();
       "vector": begin
@@ -3375,19 +3823,30 @@
         test_grant_hit();
         test_read_after_grant();
       end
-      "recall": test_recall();
-      "exhaust": test_exhaust();
+      "recall": begin
+        test_recall();
+        test_recall_order();
+      end
+      "exhaust": begin
+        test_exhaust();
+        test_vector_rows();
+      end
       "reset": test_reset();
       "released_victim": test_released_victim();
       "queued_removal": test_queued_removal();
       "corners": begin
         test_corners();
         test_relay_backlog();
+        test_recall_records();
       end
       "random": test_random();
       "parity": test_parity();
       "grant_hit": test_grant_hit();
       "read_after_grant": test_read_after_grant();
+      "recall_order": test_recall_order();
+      "write_spread": test_write_spread();
+      "vector_rows": test_vector_rows();
+      "recall_records": test_recall_records();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
