--- a/model/pipeline.m
+++ b/model/pipeline.m
@@ -4,6 +4,9 @@
   WAYS: 2;
   WORDS: 1;
   INFLIGHT: 2;
+  POINTERS: 2;
+  READ_SHARED_ONLY: 0;
+  RECALLS: 1;
   FAULT: 0;
 
 type
@@ -13,17 +16,22 @@
   word_t: 0..WORDS-1;
   count_t: 0..AGENT_COUNT;
   entries_t: 0..INFLIGHT;
+  rank_t: 0..INFLIGHT-1;
 
   opcode_t: enum { READ_SHARED, READ_OWN, RELEASE };
-  stage_kind_t: enum { BUBBLE, LOOKUP, REPLAY, WRITE, RECALL_WRITE };
+  stage_kind_t: enum { BUBBLE, LOOKUP, REPLAY, WRITE, GRANT, RECALL_WRITE };
   phase_t: enum { FREE, QUEUED, WAY_WAIT, WAIT_ACKS, REPLAY_READY, REPLAY_ISSUED,
-                  WRITE_READY, WRITE_ISSUED };
+                  WRITE_READY, WRITE_ISSUED, POOL_WAIT, GRANT_READY, GRANT_ISSUED };
+  pool_kind_t: enum { PQ_ALLOC, PQ_ADD };
+
+  agent_set_t: array[agent_t] of boolean;
 
   way_image_t: record
     valid: boolean;
     line: line_t;
     owned: boolean;
-    sharers: array[agent_t] of boolean;
+    vector: boolean;
+    sharers: agent_set_t;
   end;
 
   set_image_t: array[way_t] of way_image_t;
@@ -37,20 +45,34 @@
   end;
 
   -- one entry per agent and line: an agent has one request per line at a time
+  -- and sends the next one only after its entry has retired
   inflight_t: record
     phase: phase_t;
     op: opcode_t;
+    rank: rank_t;
+    silent: boolean;
     way: way_t;
     evicting: boolean;
     victim: line_t;
     expect: way_image_t;
     final: way_image_t;
     saved: set_image_t;
+    pool_op: pool_kind_t;
+    deps: array[agent_t] of array[line_t] of boolean;
+    recall_dep: boolean;
+  end;
+
+  pool_op_t: record
+    kind: pool_kind_t;
+    agent: agent_t;
+    line: line_t;
+    respond: boolean;
+    sharers: agent_set_t;
   end;
 
-  queue_t: record
-    count: count_t;
-    agent: array[0..AGENT_COUNT-1] of agent_t;
+  vector_t: record
+    allocated: boolean;
+    sharers: agent_set_t;
   end;
 
   recall_t: record
@@ -72,10 +94,15 @@
   p4: stage_t;
 
   inflight: array[agent_t] of array[line_t] of inflight_t;
-  queue: array[line_t] of queue_t;
   recall: recall_t;
   victim_pointer: way_t;
   outstanding: array[agent_t] of array[line_t] of boolean;
+  holder: array[agent_t] of array[line_t] of boolean;
+
+  -- operations in flight to the pool, taken in order of arrival
+  pool_queue: array[0..INFLIGHT-1] of pool_op_t;
+  pool_count: entries_t;
+  vectors: array[line_t] of vector_t;
 
   -- the word written by the decision in the current cycle
   forward_valid: boolean;
@@ -109,15 +136,120 @@
   return n;
 end;
 
-function LineBlocked(l: line_t; a: agent_t; replay: boolean): boolean;
+function RecallBlocks(l: line_t): boolean;
 begin
-  if recall.valid & recall.line = l then return true; end;
-  return exists x: agent_t do exists m: line_t do
-    !(x = a & m = l)
+  return recall.valid & recall.line = l;
+end;
+
+-- entry x, m blocks a request of agent a to line l; a replay passes waiting entries
+function Blocks(x: agent_t; m: line_t; a: agent_t; l: line_t; replay: boolean): boolean;
+begin
+  return !(x = a & m = l)
     & inflight[x][m].phase != FREE
     & !(replay & inflight[x][m].phase = QUEUED)
-    & (m = l | inflight[x][m].evicting & inflight[x][m].victim = l)
-  end end;
+    & (m = l | inflight[x][m].evicting & inflight[x][m].victim = l);
+end;
+
+function LineBlocked(l: line_t; a: agent_t; replay: boolean): boolean;
+begin
+  if RecallBlocks(l) then return true; end;
+  return exists x: agent_t do exists m: line_t do Blocks(x, m, a, l, replay) end end;
+end;
+
+-- an add-sharer at the pool, or a read shared that waits or replays, since in
+-- vector mode a read shared only adds its agent
+function AddSharer(x: agent_t; m: line_t): boolean;
+begin
+  switch inflight[x][m].phase
+  case POOL_WAIT:
+    return inflight[x][m].pool_op = PQ_ADD;
+  case QUEUED, REPLAY_READY, REPLAY_ISSUED:
+    return inflight[x][m].op = READ_SHARED;
+  else
+    return false;
+  end;
+end;
+
+-- entry_add_pending. Release 1.3 counted only an add-sharer at the pool, and an
+-- earlier draft of release 1.4 added joiners alone.
+function AddPending(x: agent_t; m: line_t): boolean;
+begin
+  if FAULT = 6 then
+    return inflight[x][m].phase = POOL_WAIT & inflight[x][m].pool_op = PQ_ADD;
+  elsif FAULT = 8 then
+    return inflight[x][m].phase = POOL_WAIT & inflight[x][m].pool_op = PQ_ADD
+      | inflight[x][m].phase != FREE & inflight[x][m].silent;
+  end;
+  return AddSharer(x, m);
+end;
+
+function InAllocation(x: agent_t; m: line_t): boolean;
+begin
+  switch inflight[x][m].phase
+  case POOL_WAIT:
+    return inflight[x][m].pool_op = PQ_ALLOC;
+  case GRANT_READY, GRANT_ISSUED:
+    return true;
+  case QUEUED:
+    return inflight[x][m].silent;
+  else
+    return false;
+  end;
+end;
+
+function OnlyAdds(l: line_t; a: agent_t; replay: boolean): boolean;
+begin
+  return !RecallBlocks(l)
+    & forall x: agent_t do forall m: line_t do !Blocks(x, m, a, l, replay) | AddPending(x, m) end end;
+end;
+
+function OnlyAddSharers(l: line_t; a: agent_t; replay: boolean): boolean;
+begin
+  return !RecallBlocks(l)
+    & forall x: agent_t do forall m: line_t do !Blocks(x, m, a, l, replay) | AddSharer(x, m) end end;
+end;
+
+function OnlyAllocations(l: line_t; a: agent_t): boolean;
+begin
+  return !RecallBlocks(l)
+    & forall x: agent_t do forall m: line_t do !Blocks(x, m, a, l, false) | InAllocation(x, m) end end;
+end;
+
+function VectorHit(l: line_t; op: opcode_t; image: set_image_t): boolean;
+begin
+  return op = READ_SHARED & exists u: way_t do Holds(image[u], l) & image[u].vector end;
+end;
+
+-- a read shared that finds the allocation of its line in flight is answered now
+-- and sends its add-sharer from its replay after the grant
+function Joins(l: line_t; a: agent_t; op: opcode_t; image: set_image_t): boolean;
+begin
+  return op = READ_SHARED & OnlyAllocations(l, a)
+    & exists u: way_t do
+        Holds(image[u], l) & !image[u].owned & !image[u].vector
+        & !image[u].sharers[a] & SharerCount(image[u]) = POINTERS
+      end;
+end;
+
+-- the vector-mode bypass of a read shared behind add-sharers, which up to
+-- release 1.3 a request took and a replay did not
+function Bypass(s: stage_t): boolean;
+begin
+  if (FAULT = 5 | FAULT = 6) & s.kind = REPLAY then return false; end;
+  return VectorHit(s.line, s.op, s.image) & OnlyAdds(s.line, s.agent, s.kind = REPLAY);
+end;
+
+function Listed(a: agent_t; l: line_t): boolean;
+begin
+  for u: way_t do
+    if Holds(reference[u], l) then
+      if reference[u].vector then
+        return vectors[l].allocated & vectors[l].sharers[a];
+      end;
+      return reference[u].sharers[a];
+    end;
+  end;
+  return false;
 end;
 
 function Claimed(w: way_t): boolean;
@@ -126,7 +258,8 @@
   if FAULT = 2 then return false; end;
   return exists x: agent_t do exists m: line_t do
     (inflight[x][m].phase = WAIT_ACKS | inflight[x][m].phase = WRITE_READY
-     | inflight[x][m].phase = WRITE_ISSUED)
+     | inflight[x][m].phase = WRITE_ISSUED
+     | InAllocation(x, m) & !inflight[x][m].silent)
     & inflight[x][m].way = w
   end end;
 end;
@@ -171,58 +304,64 @@
   s.kind := BUBBLE;
 end;
 
+-- ranks count the live entries in order of acceptance, so the oldest is 0
 procedure Retire(a: agent_t; l: line_t);
 begin
+  if !isundefined(inflight[a][l].rank) then
+    for x: agent_t do
+      for m: line_t do
+        if inflight[x][m].phase != FREE & inflight[x][m].rank > inflight[a][l].rank then
+          inflight[x][m].rank := inflight[x][m].rank - 1;
+        end;
+      end;
+    end;
+  end;
   undefine inflight[a][l];
   inflight[a][l].phase := FREE;
+  for x: agent_t do
+    for m: line_t do
+      if inflight[x][m].phase = QUEUED then
+        inflight[x][m].deps[a][l] := false;
+      end;
+    end;
+  end;
 end;
 
 procedure Answer(a: agent_t; l: line_t);
 begin
   assert outstanding[a][l] "second response to one request";
   outstanding[a][l] := false;
+  if READ_SHARED_ONLY = 1 then holder[a][l] := true; end;
 end;
 
-procedure Enqueue(a: agent_t; l: line_t; front: boolean);
-var i: count_t;
+-- a request waits for every entry that blocks it at its decision, as load_dep
+procedure Enqueue(a: agent_t; l: line_t; replay: boolean);
 begin
-  assert queue[l].count < AGENT_COUNT "line queue overflow";
   inflight[a][l].phase := QUEUED;
-  if front then
-    i := queue[l].count;
-    while i > 0 do
-      queue[l].agent[i] := queue[l].agent[i - 1];
-      i := i - 1;
+  for x: agent_t do
+    for m: line_t do
+      inflight[a][l].deps[x][m] := Blocks(x, m, a, l, replay);
     end;
-    queue[l].agent[0] := a;
-  else
-    queue[l].agent[queue[l].count] := a;
   end;
-  queue[l].count := queue[l].count + 1;
+  inflight[a][l].recall_dep := RecallBlocks(l);
 end;
 
-procedure Dequeue(l: line_t);
+function Waits(a: agent_t; l: line_t): boolean;
 begin
-  for i: 0..AGENT_COUNT-2 do
-    if i + 1 < queue[l].count then
-      queue[l].agent[i] := queue[l].agent[i + 1];
-    end;
-  end;
-  undefine queue[l].agent[queue[l].count - 1];
-  queue[l].count := queue[l].count - 1;
+  return inflight[a][l].recall_dep
+    | exists x: agent_t do exists m: line_t do inflight[a][l].deps[x][m] end end;
 end;
 
--- an entry retired: the oldest waiting request of each free line and every
--- read that found no way are replayed
+-- an entry retired or a recall ended: every request whose causes are gone and
+-- every read that found no way are replayed
 procedure Wake();
-var a: agent_t;
 begin
-  for l: line_t do
-    if queue[l].count > 0 then
-      a := queue[l].agent[0];
-      if !LineBlocked(l, a, true) then
-        Dequeue(l);
-        inflight[a][l].phase := REPLAY_READY;
+  for x: agent_t do
+    for m: line_t do
+      if inflight[x][m].phase = QUEUED & !Waits(x, m) then
+        undefine inflight[x][m].deps;
+        undefine inflight[x][m].recall_dep;
+        inflight[x][m].phase := REPLAY_READY;
       end;
     end;
   end;
@@ -265,6 +404,7 @@
   v.valid := true;
   v.line := l;
   v.owned := op = READ_OWN;
+  v.vector := false;
   for x: agent_t do v.sharers[x] := x = a; end;
 
   found := false;
@@ -314,7 +454,20 @@
   if FAULT = 3 then inflight[a][l].saved := image; end;
 end;
 
--- the protocol table in pointer mode, for one lookup
+procedure SendPool(a: agent_t; l: line_t; k: pool_kind_t);
+begin
+  assert pool_count < INFLIGHT "pool queue overflow";
+  undefine pool_queue[pool_count];
+  pool_queue[pool_count].kind := k;
+  pool_queue[pool_count].agent := a;
+  pool_queue[pool_count].line := l;
+  pool_queue[pool_count].respond := k = PQ_ADD & !inflight[a][l].silent;
+  pool_count := pool_count + 1;
+  inflight[a][l].phase := POOL_WAIT;
+  inflight[a][l].pool_op := k;
+end;
+
+-- the protocol table for one lookup: pointer mode, and a read shared in vector mode
 procedure Decide(a: agent_t; l: line_t; image: set_image_t);
 var hit: boolean;
 var w: way_t;
@@ -340,17 +493,29 @@
   end;
 
   v := image[w];
+  assert op = READ_SHARED | !v.vector "read own or release of a vector-mode line";
   switch op
   case READ_SHARED:
-    if v.owned & !v.sharers[a] then
+    if v.vector & FAULT = 7 & inflight[a][l].silent then
+      Retire(a, l);
+    elsif v.vector then
+      SendPool(a, l, PQ_ADD);
+    elsif v.owned & !v.sharers[a] then
       v.owned := false;
       v.sharers[a] := true;
       Claim(a, l, w, image, v);
-    else
+    elsif v.sharers[a] | SharerCount(v) < POINTERS then
       v.sharers[a] := true;
       Write(image, w, v);
       Answer(a, l);
       Retire(a, l);
+    else
+      Answer(a, l);
+      inflight[a][l].way := w;
+      inflight[a][l].expect := v;
+      SendPool(a, l, PQ_ALLOC);
+      pool_queue[pool_count - 1].sharers := v.sharers;
+      pool_queue[pool_count - 1].sharers[a] := true;
     end;
   case READ_OWN:
     if v.owned & v.sharers[a] then
@@ -396,21 +561,48 @@
   Wake();
 end;
 
+-- the grant, applied through the decision, writes the line in vector mode
+procedure Grant(a: agent_t; l: line_t; image: set_image_t);
+var w: way_t;
+var v: way_image_t;
+begin
+  w := inflight[a][l].way;
+  assert image[w] = inflight[a][l].expect "a line changed under its allocation";
+  v := image[w];
+  undefine v.sharers;
+  v.vector := true;
+  Write(image, w, v);
+  Retire(a, l);
+  Wake();
+end;
+
 procedure Stage4(s: stage_t);
+var replay: boolean;
 begin
   switch s.kind
   case BUBBLE:
 
   case LOOKUP, REPLAY:
     assert s.image = reference "a lookup missed an older update of its set";
-    if s.kind = LOOKUP then
+    replay := s.kind = REPLAY;
+    if !replay then
       inflight[s.agent][s.line].op := s.op;
+      inflight[s.agent][s.line].rank := UsedEntries();
+      inflight[s.agent][s.line].silent := false;
       inflight[s.agent][s.line].evicting := false;
     end;
-    if s.kind = LOOKUP & LineBlocked(s.line, s.agent, false) then
-      Enqueue(s.agent, s.line, false);
-    elsif s.kind = REPLAY & LineBlocked(s.line, s.agent, true) then
-      Enqueue(s.agent, s.line, true);
+    if LineBlocked(s.line, s.agent, replay) & !Bypass(s) then
+      if !replay & Joins(s.line, s.agent, s.op, s.image) then
+        Answer(s.agent, s.line);
+        Enqueue(s.agent, s.line, false);
+        inflight[s.agent][s.line].silent := true;
+      else
+        -- the latency bound of a vector-mode hit holds only for a request that
+        -- is decided without waiting
+        assert replay | !VectorHit(s.line, s.op, s.image) | !OnlyAddSharers(s.line, s.agent, false)
+          "a vector-mode hit waits only for a request that is not an add-sharer";
+        Enqueue(s.agent, s.line, replay);
+      end;
     else
       Decide(s.agent, s.line, s.image);
       if inflight[s.agent][s.line].phase = FREE then Wake(); end;
@@ -420,12 +612,21 @@
     assert s.image = reference "a write read a stale word";
     Complete(s.agent, s.line, s.image);
 
+  case GRANT:
+    assert s.image = reference "a grant read a stale word";
+    Grant(s.agent, s.line, s.image);
+
   case RECALL_WRITE:
     assert s.image = reference "a recall read a stale word";
     assert Holds(s.image[recall.way], recall.line) "the recalled way changed";
     Write(s.image, recall.way, InvalidWay());
     undefine recall;
     recall.valid := false;
+    for x: agent_t do
+      for m: line_t do
+        if inflight[x][m].phase = QUEUED then inflight[x][m].recall_dep := false; end;
+      end;
+    end;
     Wake();
   end;
 end;
@@ -501,15 +702,19 @@
   Bubble(p2);
   Bubble(p3);
   Bubble(p4);
+  undefine inflight;
   for a: agent_t do
     for l: line_t do
-      Retire(a, l);
+      inflight[a][l].phase := FREE;
       outstanding[a][l] := false;
+      holder[a][l] := false;
     end;
   end;
+  undefine pool_queue;
+  pool_count := 0;
   for l: line_t do
-    undefine queue[l];
-    queue[l].count := 0;
+    undefine vectors[l];
+    vectors[l].allocated := false;
   end;
   undefine recall;
   recall.valid := false;
@@ -520,7 +725,8 @@
 
 ruleset a: agent_t; l: line_t; op: opcode_t do
   rule "dispatch request"
-    !outstanding[a][l] & FreeEntries() > RequestsInPipeline()
+    !outstanding[a][l] & inflight[a][l].phase = FREE & FreeEntries() > RequestsInPipeline()
+    & (READ_SHARED_ONLY = 0 | op = READ_SHARED)
   ==>
   var s: stage_t;
   begin
@@ -548,6 +754,7 @@
 ruleset a: agent_t; l: line_t do
   rule "bank takes free cycle for an entry"
     inflight[a][l].phase = REPLAY_READY | inflight[a][l].phase = WRITE_READY
+    | inflight[a][l].phase = GRANT_READY
   ==>
   var s: stage_t;
   begin
@@ -555,6 +762,9 @@
     if inflight[a][l].phase = REPLAY_READY then
       s.kind := REPLAY;
       inflight[a][l].phase := REPLAY_ISSUED;
+    elsif inflight[a][l].phase = GRANT_READY then
+      s.kind := GRANT;
+      inflight[a][l].phase := GRANT_ISSUED;
     else
       s.kind := WRITE;
       inflight[a][l].phase := WRITE_ISSUED;
@@ -573,6 +783,34 @@
   end;
 end;
 
+-- the pool takes its oldest operation and its reply reaches the entry
+rule "pool takes operation"
+  pool_count > 0
+==>
+var p: pool_op_t;
+begin
+  p := pool_queue[0];
+  for i: 0..INFLIGHT-2 do
+    if i + 1 < pool_count then pool_queue[i] := pool_queue[i + 1]; end;
+  end;
+  pool_count := pool_count - 1;
+  undefine pool_queue[pool_count];
+  assert inflight[p.agent][p.line].phase = POOL_WAIT "pool reply for an entry that waits for none";
+  switch p.kind
+  case PQ_ALLOC:
+    assert !vectors[p.line].allocated "second vector for one line";
+    vectors[p.line].allocated := true;
+    vectors[p.line].sharers := p.sharers;
+    inflight[p.agent][p.line].phase := GRANT_READY;
+  case PQ_ADD:
+    assert vectors[p.line].allocated "add-sharer before the grant";
+    vectors[p.line].sharers[p.agent] := true;
+    if p.respond then Answer(p.agent, p.line); end;
+    Retire(p.agent, p.line);
+    Wake();
+  end;
+end;
+
 rule "bank takes free cycle for the recall"
   recall.valid & recall.done & !recall.issued
 ==>
@@ -586,7 +824,7 @@
 
 ruleset w: way_t do
   rule "recall block arrives"
-    !recall.valid & reference[w].valid & !reference[w].owned & !Claimed(w)
+    RECALLS > 0 & !recall.valid & reference[w].valid & !reference[w].owned & !Claimed(w)
   ==>
   begin
     recall.valid := true;
@@ -633,32 +871,80 @@
   UsedEntries() <= INFLIGHT;
 
 -- an entry waits only for acknowledgments, for a way that another entry
--- holds, or for an older request to its line; none of these waits on another
--- waiting entry, so every request completes
+-- holds, for the pool, or for older requests to its line, so every request
+-- completes
 invariant "every waiting request has a cause"
   forall x: agent_t do forall m: line_t do
-    (inflight[x][m].phase != QUEUED | queue[m].agent[0] != x | LineBlocked(m, x, true))
+    (inflight[x][m].phase != QUEUED | Waits(x, m))
     & (inflight[x][m].phase != WAY_WAIT | forall u: way_t do Claimed(u) end)
   end end;
 
+-- an eviction, which waits only for acknowledgments, may block an older request
+invariant "every waiting request waits only for older entries"
+  forall x: agent_t do forall m: line_t do forall y: agent_t do forall n: line_t do
+    inflight[x][m].phase != QUEUED | !inflight[x][m].deps[y][n]
+    | inflight[y][n].phase != FREE
+      & (inflight[y][n].rank < inflight[x][m].rank | inflight[y][n].evicting)
+  end end end end;
+
+invariant "every answered sharer is listed once the entries retire"
+  READ_SHARED_ONLY = 0 | UsedEntries() > 0
+  | forall a: agent_t do forall l: line_t do !holder[a][l] | Listed(a, l) end end;
+
 cover "two reads of one word one cycle apart"
-  p3.kind = LOOKUP & p4.kind = LOOKUP & p3.line != p4.line
+  LINE_COUNT = 1
+  | p3.kind = LOOKUP & p4.kind = LOOKUP & p3.line != p4.line
   & exists u: way_t do Holds(reference[u], p3.line) end
   & exists u: way_t do Holds(reference[u], p4.line) end;
 
 cover "two misses one cycle apart"
-  p3.kind = LOOKUP & p4.kind = LOOKUP & p3.line != p4.line & p3.op != RELEASE & p4.op != RELEASE
+  LINE_COUNT = 1
+  | p3.kind = LOOKUP & p4.kind = LOOKUP & p3.line != p4.line & p3.op != RELEASE & p4.op != RELEASE
   & (forall u: way_t do !Holds(reference[u], p3.line) & !Holds(reference[u], p4.line) end);
 
 cover "a read writes beside a victim under invalidation"
-  p4.kind = LOOKUP & p4.op = READ_SHARED
+  LINE_COUNT <= WAYS
+  | p4.kind = LOOKUP & p4.op = READ_SHARED
   & exists x: agent_t do exists m: line_t do
       inflight[x][m].phase = WAIT_ACKS & inflight[x][m].evicting
       & exists u: way_t do Holds(reference[u], p4.line) & u != inflight[x][m].way end
     end end;
 
 cover "a read finds every way claimed"
-  exists x: agent_t do exists m: line_t do inflight[x][m].phase = WAY_WAIT end end;
+  LINE_COUNT <= WAYS
+  | exists x: agent_t do exists m: line_t do inflight[x][m].phase = WAY_WAIT end end;
 
 cover "a recall lands with a request to its line in the pipeline"
-  recall.valid & !recall.done & (p3.kind = LOOKUP & p3.line = recall.line | p4.kind = LOOKUP & p4.line = recall.line);
+  RECALLS = 0
+  | recall.valid & !recall.done & (p3.kind = LOOKUP & p3.line = recall.line | p4.kind = LOOKUP & p4.line = recall.line);
+
+-- the window of a joiner, with the lookup about to be decided in p4
+
+cover "a read shared joins an allocation in flight"
+  AGENT_COUNT <= POINTERS + 1
+  | exists x: agent_t do exists m: line_t do
+      inflight[x][m].phase = QUEUED & inflight[x][m].silent
+    end end;
+
+cover "a vector-mode hit meets a joiner that has not replayed"
+  AGENT_COUNT <= POINTERS + 1
+  | p4.kind = LOOKUP & VectorHit(p4.line, p4.op, p4.image)
+    & exists x: agent_t do
+        (inflight[x][p4.line].phase = REPLAY_READY | inflight[x][p4.line].phase = REPLAY_ISSUED)
+        & inflight[x][p4.line].silent
+      end;
+
+cover "a joiner's replay meets a younger add-sharer"
+  AGENT_COUNT <= POINTERS + 1
+  | p4.kind = REPLAY & inflight[p4.agent][p4.line].silent
+    & exists x: agent_t do
+        inflight[x][p4.line].phase = POOL_WAIT & inflight[x][p4.line].pool_op = PQ_ADD
+        & inflight[x][p4.line].rank > inflight[p4.agent][p4.line].rank
+      end;
+
+cover "a vector-mode hit passes a waiting read"
+  AGENT_COUNT <= POINTERS + 1
+  | p4.kind = LOOKUP & Bypass(p4)
+    & exists x: agent_t do
+        inflight[x][p4.line].phase = QUEUED & !inflight[x][p4.line].silent
+      end;
