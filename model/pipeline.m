const
  AGENT_COUNT: 2;
  LINE_COUNT: 3;
  WAYS: 2;
  WORDS: 1;
  INFLIGHT: 2;
  FAULT: 0;

type
  agent_t: scalarset(AGENT_COUNT);
  line_t: scalarset(LINE_COUNT);
  way_t: 0..WAYS-1;
  word_t: 0..WORDS-1;
  count_t: 0..AGENT_COUNT;
  entries_t: 0..INFLIGHT;

  opcode_t: enum { READ_SHARED, READ_OWN, RELEASE };
  stage_kind_t: enum { BUBBLE, LOOKUP, REPLAY, WRITE, RECALL_WRITE };
  phase_t: enum { FREE, QUEUED, WAY_WAIT, WAIT_ACKS, REPLAY_READY, REPLAY_ISSUED,
                  WRITE_READY, WRITE_ISSUED };

  way_image_t: record
    valid: boolean;
    line: line_t;
    owned: boolean;
    sharers: array[agent_t] of boolean;
  end;

  set_image_t: array[way_t] of way_image_t;

  stage_t: record
    kind: stage_kind_t;
    agent: agent_t;
    line: line_t;
    op: opcode_t;
    image: set_image_t;
  end;

  -- one entry per agent and line: an agent has one request per line at a time
  inflight_t: record
    phase: phase_t;
    op: opcode_t;
    way: way_t;
    evicting: boolean;
    victim: line_t;
    expect: way_image_t;
    final: way_image_t;
    saved: set_image_t;
  end;

  queue_t: record
    count: count_t;
    agent: array[0..AGENT_COUNT-1] of agent_t;
  end;

  recall_t: record
    valid: boolean;
    done: boolean;
    issued: boolean;
    way: way_t;
    line: line_t;
  end;

var
  sram: set_image_t;
  buffer_valid: array[word_t] of boolean;
  buffer: set_image_t;
  reference: set_image_t;

  p2: stage_t;
  p3: stage_t;
  p4: stage_t;

  inflight: array[agent_t] of array[line_t] of inflight_t;
  queue: array[line_t] of queue_t;
  recall: recall_t;
  victim_pointer: way_t;
  outstanding: array[agent_t] of array[line_t] of boolean;

  -- the word written by the decision in the current cycle
  forward_valid: boolean;
  forward_word: word_t;

function WordOf(w: way_t): word_t;
begin
  return w / 2;
end;

function InvalidWay(): way_image_t;
var v: way_image_t;
begin
  undefine v;
  v.valid := false;
  return v;
end;

function Holds(v: way_image_t; l: line_t): boolean;
begin
  return v.valid & v.line = l;
end;

function SharerCount(v: way_image_t): count_t;
var n: count_t;
begin
  n := 0;
  for x: agent_t do
    if v.sharers[x] then n := n + 1; end;
  end;
  return n;
end;

function LineBlocked(l: line_t; a: agent_t; replay: boolean): boolean;
begin
  if recall.valid & recall.line = l then return true; end;
  return exists x: agent_t do exists m: line_t do
    !(x = a & m = l)
    & inflight[x][m].phase != FREE
    & !(replay & inflight[x][m].phase = QUEUED)
    & (m = l | inflight[x][m].evicting & inflight[x][m].victim = l)
  end end;
end;

function Claimed(w: way_t): boolean;
begin
  if recall.valid & recall.way = w then return true; end;
  if FAULT = 2 then return false; end;
  return exists x: agent_t do exists m: line_t do
    (inflight[x][m].phase = WAIT_ACKS | inflight[x][m].phase = WRITE_READY
     | inflight[x][m].phase = WRITE_ISSUED)
    & inflight[x][m].way = w
  end end;
end;

function RequestsInPipeline(): entries_t;
var n: entries_t;
begin
  n := 0;
  if p2.kind = LOOKUP then n := n + 1; end;
  if p3.kind = LOOKUP then n := n + 1; end;
  if p4.kind = LOOKUP then n := n + 1; end;
  return n;
end;

function FreeEntries(): entries_t;
var n: entries_t;
begin
  n := 0;
  for x: agent_t do
    for m: line_t do
      if inflight[x][m].phase != FREE & n < INFLIGHT then n := n + 1; end;
    end;
  end;
  return INFLIGHT - n;
end;

function UsedEntries(): 0..AGENT_COUNT * LINE_COUNT;
var n: 0..AGENT_COUNT * LINE_COUNT;
begin
  n := 0;
  for x: agent_t do
    for m: line_t do
      if inflight[x][m].phase != FREE then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure Bubble(var s: stage_t);
begin
  undefine s;
  s.kind := BUBBLE;
end;

procedure Retire(a: agent_t; l: line_t);
begin
  undefine inflight[a][l];
  inflight[a][l].phase := FREE;
end;

procedure Answer(a: agent_t; l: line_t);
begin
  assert outstanding[a][l] "second response to one request";
  outstanding[a][l] := false;
end;

procedure Enqueue(a: agent_t; l: line_t; front: boolean);
var i: count_t;
begin
  assert queue[l].count < AGENT_COUNT "line queue overflow";
  inflight[a][l].phase := QUEUED;
  if front then
    i := queue[l].count;
    while i > 0 do
      queue[l].agent[i] := queue[l].agent[i - 1];
      i := i - 1;
    end;
    queue[l].agent[0] := a;
  else
    queue[l].agent[queue[l].count] := a;
  end;
  queue[l].count := queue[l].count + 1;
end;

procedure Dequeue(l: line_t);
begin
  for i: 0..AGENT_COUNT-2 do
    if i + 1 < queue[l].count then
      queue[l].agent[i] := queue[l].agent[i + 1];
    end;
  end;
  undefine queue[l].agent[queue[l].count - 1];
  queue[l].count := queue[l].count - 1;
end;

-- an entry retired: the oldest waiting request of each free line and every
-- read that found no way are replayed
procedure Wake();
var a: agent_t;
begin
  for l: line_t do
    if queue[l].count > 0 then
      a := queue[l].agent[0];
      if !LineBlocked(l, a, true) then
        Dequeue(l);
        inflight[a][l].phase := REPLAY_READY;
      end;
    end;
  end;
  if FAULT != 4 then
    for x: agent_t do
      for m: line_t do
        if inflight[x][m].phase = WAY_WAIT then
          inflight[x][m].phase := REPLAY_READY;
        end;
      end;
    end;
  end;
end;

-- the decision writes the word of way w through the write buffer
procedure Write(image: set_image_t; w: way_t; v: way_image_t);
var d: word_t;
begin
  d := WordOf(w);
  for u: way_t do
    if WordOf(u) = d then
      buffer[u] := image[u];
    end;
  end;
  buffer[w] := v;
  buffer_valid[d] := true;
  reference[w] := v;
  forward_valid := true;
  forward_word := d;
end;

-- free-way and victim choice of a read that found no entry
procedure Allocate(a: agent_t; l: line_t; op: opcode_t; image: set_image_t);
var found: boolean;
var w: way_t;
var v: way_image_t;
var k: way_t;
begin
  undefine v;
  v.valid := true;
  v.line := l;
  v.owned := op = READ_OWN;
  for x: agent_t do v.sharers[x] := x = a; end;

  found := false;
  for u: way_t do
    if !found & !image[u].valid & !Claimed(u) then
      found := true;
      w := u;
    end;
  end;
  if found then
    Write(image, w, v);
    Answer(a, l);
    Retire(a, l);
    return;
  end;

  for i: 0..WAYS-1 do
    k := (victim_pointer + i) % WAYS;
    if !found & image[k].valid & !Claimed(k) then
      found := true;
      w := k;
    end;
  end;
  if !found then
    inflight[a][l].phase := WAY_WAIT;
    return;
  end;

  victim_pointer := (w + 1) % WAYS;
  inflight[a][l].phase := WAIT_ACKS;
  inflight[a][l].way := w;
  inflight[a][l].evicting := true;
  inflight[a][l].victim := image[w].line;
  inflight[a][l].expect := image[w];
  inflight[a][l].final := v;
  if FAULT = 3 then inflight[a][l].saved := image; end;
end;

-- a request that waits for acknowledgments claims its way
procedure Claim(a: agent_t; l: line_t; w: way_t; image: set_image_t; v: way_image_t);
begin
  inflight[a][l].phase := WAIT_ACKS;
  inflight[a][l].way := w;
  inflight[a][l].evicting := false;
  inflight[a][l].expect := image[w];
  inflight[a][l].final := v;
  if FAULT = 3 then inflight[a][l].saved := image; end;
end;

-- the protocol table in pointer mode, for one lookup
procedure Decide(a: agent_t; l: line_t; image: set_image_t);
var hit: boolean;
var w: way_t;
var v: way_image_t;
var op: opcode_t;
begin
  op := inflight[a][l].op;
  hit := false;
  for u: way_t do
    if Holds(image[u], l) then
      hit := true;
      w := u;
    end;
  end;
  if !hit then
    if op = RELEASE then
      Answer(a, l);
      Retire(a, l);
    else
      Allocate(a, l, op, image);
    end;
    return;
  end;

  v := image[w];
  switch op
  case READ_SHARED:
    if v.owned & !v.sharers[a] then
      v.owned := false;
      v.sharers[a] := true;
      Claim(a, l, w, image, v);
    else
      v.sharers[a] := true;
      Write(image, w, v);
      Answer(a, l);
      Retire(a, l);
    end;
  case READ_OWN:
    if v.owned & v.sharers[a] then
      Answer(a, l);
      Retire(a, l);
    else
      for x: agent_t do v.sharers[x] := x = a; end;
      if SharerCount(image[w]) = 0 | SharerCount(image[w]) = 1 & image[w].sharers[a] & !image[w].owned then
        v.owned := true;
        Write(image, w, v);
        Answer(a, l);
        Retire(a, l);
      else
        v.owned := true;
        Claim(a, l, w, image, v);
      end;
    end;
  case RELEASE:
    if v.sharers[a] then
      v.sharers[a] := false;
      if v.owned | SharerCount(v) = 0 then
        v := InvalidWay();
      end;
      Write(image, w, v);
    end;
    Answer(a, l);
    Retire(a, l);
  end;
end;

-- the write of an entry after its acknowledgments, from the word read again
procedure Complete(a: agent_t; l: line_t; image: set_image_t);
var w: way_t;
var base: set_image_t;
begin
  w := inflight[a][l].way;
  assert image[w] = inflight[a][l].expect "a claimed way changed under its entry";
  base := image;
  if FAULT = 3 then base := inflight[a][l].saved; end;
  Write(base, w, inflight[a][l].final);
  Answer(a, l);
  Retire(a, l);
  Wake();
end;

procedure Stage4(s: stage_t);
begin
  switch s.kind
  case BUBBLE:

  case LOOKUP, REPLAY:
    assert s.image = reference "a lookup missed an older update of its set";
    if s.kind = LOOKUP then
      inflight[s.agent][s.line].op := s.op;
      inflight[s.agent][s.line].evicting := false;
    end;
    if s.kind = LOOKUP & LineBlocked(s.line, s.agent, false) then
      Enqueue(s.agent, s.line, false);
    elsif s.kind = REPLAY & LineBlocked(s.line, s.agent, true) then
      Enqueue(s.agent, s.line, true);
    else
      Decide(s.agent, s.line, s.image);
      if inflight[s.agent][s.line].phase = FREE then Wake(); end;
    end;

  case WRITE:
    assert s.image = reference "a write read a stale word";
    Complete(s.agent, s.line, s.image);

  case RECALL_WRITE:
    assert s.image = reference "a recall read a stale word";
    assert Holds(s.image[recall.way], recall.line) "the recalled way changed";
    Write(s.image, recall.way, InvalidWay());
    undefine recall;
    recall.valid := false;
    Wake();
  end;
end;

-- one clock edge, with stage 2 loaded from next
procedure Clock(next: stage_t);
var old_buffer: set_image_t;
var old_buffer_valid: array[word_t] of boolean;
var old_sram: set_image_t;
var drained: boolean;
var d: word_t;
begin
  old_buffer := buffer;
  old_buffer_valid := buffer_valid;
  old_sram := sram;
  forward_valid := false;
  undefine forward_word;

  Stage4(p4);

  p4 := p3;
  if p4.kind != BUBBLE then
    for u: way_t do
      if old_buffer_valid[WordOf(u)] then
        p4.image[u] := old_buffer[u];
      else
        p4.image[u] := old_sram[u];
      end;
      if forward_valid & WordOf(u) = forward_word & FAULT != 1 then
        p4.image[u] := buffer[u];
      end;
    end;
  end;

  -- a bubble in cycle 2 leaves the SRAM port to the write buffer
  if p2.kind = BUBBLE then
    drained := false;
    for e: word_t do
      if !drained & old_buffer_valid[e] then
        drained := true;
        d := e;
      end;
    end;
    if drained then
      for u: way_t do
        if WordOf(u) = d then
          sram[u] := old_buffer[u];
          if !(forward_valid & forward_word = d) then
            undefine buffer[u];
          end;
        end;
      end;
      if !(forward_valid & forward_word = d) then
        buffer_valid[d] := false;
      end;
    end;
  end;

  p3 := p2;
  p2 := next;
  undefine forward_word;
  forward_valid := false;
end;

startstate
begin
  for u: way_t do
    sram[u] := InvalidWay();
    reference[u] := InvalidWay();
  end;
  undefine buffer;
  for e: word_t do buffer_valid[e] := false; end;
  Bubble(p2);
  Bubble(p3);
  Bubble(p4);
  for a: agent_t do
    for l: line_t do
      Retire(a, l);
      outstanding[a][l] := false;
    end;
  end;
  for l: line_t do
    undefine queue[l];
    queue[l].count := 0;
  end;
  undefine recall;
  recall.valid := false;
  victim_pointer := 0;
  forward_valid := false;
  undefine forward_word;
end;

ruleset a: agent_t; l: line_t; op: opcode_t do
  rule "dispatch request"
    !outstanding[a][l] & FreeEntries() > RequestsInPipeline()
  ==>
  var s: stage_t;
  begin
    outstanding[a][l] := true;
    undefine inflight[a][l];
    inflight[a][l].phase := FREE;
    undefine s;
    s.kind := LOOKUP;
    s.agent := a;
    s.line := l;
    s.op := op;
    Clock(s);
  end;
end;

rule "no dispatch"
  true
==>
var s: stage_t;
begin
  Bubble(s);
  Clock(s);
end;

ruleset a: agent_t; l: line_t do
  rule "bank takes free cycle for an entry"
    inflight[a][l].phase = REPLAY_READY | inflight[a][l].phase = WRITE_READY
  ==>
  var s: stage_t;
  begin
    undefine s;
    if inflight[a][l].phase = REPLAY_READY then
      s.kind := REPLAY;
      inflight[a][l].phase := REPLAY_ISSUED;
    else
      s.kind := WRITE;
      inflight[a][l].phase := WRITE_ISSUED;
    end;
    s.agent := a;
    s.line := l;
    s.op := inflight[a][l].op;
    Clock(s);
  end;

  rule "acknowledgments arrive"
    inflight[a][l].phase = WAIT_ACKS
  ==>
  begin
    inflight[a][l].phase := WRITE_READY;
  end;
end;

rule "bank takes free cycle for the recall"
  recall.valid & recall.done & !recall.issued
==>
var s: stage_t;
begin
  recall.issued := true;
  undefine s;
  s.kind := RECALL_WRITE;
  Clock(s);
end;

ruleset w: way_t do
  rule "recall block arrives"
    !recall.valid & reference[w].valid & !reference[w].owned & !Claimed(w)
  ==>
  begin
    recall.valid := true;
    recall.done := false;
    recall.issued := false;
    recall.way := w;
    recall.line := reference[w].line;
  end;
end;

rule "recall done arrives"
  recall.valid & !recall.done
==>
begin
  recall.done := true;
end;

-- properties

invariant "the SRAM and the write buffer hold every update"
  forall u: way_t do
    (buffer_valid[WordOf(u)] & buffer[u] = reference[u])
    | (!buffer_valid[WordOf(u)] & sram[u] = reference[u])
  end;

invariant "no way is claimed twice"
  forall x: agent_t do forall m: line_t do forall y: agent_t do forall n: line_t do
    (x = y & m = n)
    | !((inflight[x][m].phase = WAIT_ACKS | inflight[x][m].phase = WRITE_READY | inflight[x][m].phase = WRITE_ISSUED)
        & (inflight[y][n].phase = WAIT_ACKS | inflight[y][n].phase = WRITE_READY | inflight[y][n].phase = WRITE_ISSUED)
        & inflight[x][m].way = inflight[y][n].way)
  end end end end
  & forall x: agent_t do forall m: line_t do
    !(recall.valid & (inflight[x][m].phase = WAIT_ACKS | inflight[x][m].phase = WRITE_READY
                      | inflight[x][m].phase = WRITE_ISSUED) & inflight[x][m].way = recall.way)
  end end;

invariant "no line is held in two ways"
  forall u: way_t do forall k: way_t do
    u = k | !(reference[u].valid & reference[k].valid & reference[u].line = reference[k].line)
  end end;

invariant "the in-flight table holds its size"
  UsedEntries() <= INFLIGHT;

-- an entry waits only for acknowledgments, for a way that another entry
-- holds, or for an older request to its line; none of these waits on another
-- waiting entry, so every request completes
invariant "every waiting request has a cause"
  forall x: agent_t do forall m: line_t do
    (inflight[x][m].phase != QUEUED | queue[m].agent[0] != x | LineBlocked(m, x, true))
    & (inflight[x][m].phase != WAY_WAIT | forall u: way_t do Claimed(u) end)
  end end;

cover "two reads of one word one cycle apart"
  p3.kind = LOOKUP & p4.kind = LOOKUP & p3.line != p4.line
  & exists u: way_t do Holds(reference[u], p3.line) end
  & exists u: way_t do Holds(reference[u], p4.line) end;

cover "two misses one cycle apart"
  p3.kind = LOOKUP & p4.kind = LOOKUP & p3.line != p4.line & p3.op != RELEASE & p4.op != RELEASE
  & (forall u: way_t do !Holds(reference[u], p3.line) & !Holds(reference[u], p4.line) end);

cover "a read writes beside a victim under invalidation"
  p4.kind = LOOKUP & p4.op = READ_SHARED
  & exists x: agent_t do exists m: line_t do
      inflight[x][m].phase = WAIT_ACKS & inflight[x][m].evicting
      & exists u: way_t do Holds(reference[u], p4.line) & u != inflight[x][m].way end
    end end;

cover "a read finds every way claimed"
  exists x: agent_t do exists m: line_t do inflight[x][m].phase = WAY_WAIT end end;

cover "a recall lands with a request to its line in the pipeline"
  recall.valid & !recall.done & (p3.kind = LOOKUP & p3.line = recall.line | p4.kind = LOOKUP & p4.line = recall.line);
