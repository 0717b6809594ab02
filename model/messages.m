const
  AGENT_COUNT: 3;
  LINE_COUNT: 1;
  VECTOR_COUNT: 1;
  SLOT_COUNT: 1;
  POINTERS: 2;
  PQ_DEPTH: 2;
  PR_DEPTH: 3;
  WATERMARK_MAX: 1;
  FAULT: 0;

  -- in-flight entries of one agent and line: the unanswered request, and one
  -- that was answered at once but still waits for the pool
  LIVE: 0;
  LATE: 1;

type
  agent_t: scalarset(AGENT_COUNT);
  line_t: scalarset(LINE_COUNT);
  vector_t: 0..VECTOR_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  value_t: 0..1;
  count_t: 0..AGENT_COUNT;
  role_t: LIVE..LATE;

  opcode_t: enum { READ_SHARED, READ_OWN, EVICT_CLEAN, WRITE_BACK };
  status_t: enum { ST_DONE, ST_SHARED_MEM, ST_OWN_MEM, ST_SHARED_FWD, ST_OWN_FWD };
  snoop_kind_t: enum { SNP_INVALIDATE, SNP_FORWARD_SHARED, SNP_FORWARD_OWN, SNP_INVALIDATE_OWNER };
  copy_t: enum { COPY_NONE, COPY_SHARED, COPY_OWNED };
  entry_state_t: enum { ENTRY_INVALID, ENTRY_SHARED, ENTRY_OWNED };
  pool_kind_t: enum { PQ_ALLOC, PQ_ADD, PQ_REMOVE, PQ_INVALIDATE_ALL, PQ_FREE };
  pool_msg_kind_t: enum { PR_GRANT, PR_ALLOC_RETRY, PR_ADD_DONE, PR_ADD_RETRY,
                          PR_REMOVE_DONE, PR_REMOVE_RETRY, PR_INVALIDATE_DONE,
                          PR_INVALIDATE_RETRY, PR_RECALL_BLOCK, PR_RECALL_DONE, PR_WAKE };
  phase_t: enum { FREE, QUEUED, WAIT_ACKS, SEND_POOL, WAIT_POOL, WAIT_WAKE,
                  WAIT_RECALL, JOIN_WAIT };
  slot_phase_t: enum { SLOT_IDLE, SLOT_BLOCKED, SLOT_ANSWERED, SLOT_COUNTING };

  agent_set_t: array[agent_t] of boolean;

  cache_t: record
    copy: copy_t;
    data: value_t;
    releasing: boolean;
    busy: boolean;
    op: opcode_t;
    got_response: boolean;
    got_data: boolean;
    stale: boolean;
  end;

  request_msg_t: record
    valid: boolean;
    op: opcode_t;
    data: value_t;
  end;

  response_msg_t: record
    valid: boolean;
    status: status_t;
    data: value_t;
  end;

  data_msg_t: record
    valid: boolean;
    data: value_t;
  end;

  snoop_msg_t: record
    valid: boolean;
    kind: snoop_kind_t;
    requester: agent_t;
    from_pool: boolean;
    slot: slot_t;
  end;

  ack_msg_t: record
    valid: boolean;
    to_pool: boolean;
    requester: agent_t;
    slot: slot_t;
    has_data: boolean;
    data: value_t;
  end;

  entry_t: record
    state: entry_state_t;
    vector_mode: boolean;
    sharers: agent_set_t;
    index: vector_t;
  end;

  inflight_t: record
    phase: phase_t;
    op: opcode_t;
    acks: count_t;
    data: value_t;
    pool_kind: pool_kind_t;
    respond: boolean;
    index: vector_t;
  end;

  queue_t: record
    count: count_t;
    agent: array[0..AGENT_COUNT-1] of agent_t;
  end;

  pool_op_t: record
    kind: pool_kind_t;
    agent: agent_t;
    line: line_t;
    role: role_t;
    index: vector_t;
    respond: boolean;
    sharers: agent_set_t;
  end;

  pool_msg_t: record
    kind: pool_msg_kind_t;
    agent: agent_t;
    line: line_t;
    role: role_t;
    index: vector_t;
    count: count_t;
    slot: slot_t;
  end;

  vector_state_t: record
    allocated: boolean;
    elsewhere: boolean;
    sharers: agent_set_t;
    line: line_t;
  end;

  slot_state_t: record
    phase: slot_phase_t;
    recall: boolean;
    vector: vector_t;
    acks: count_t;
    agent: agent_t;
    line: line_t;
  end;

  recall_entry_t: record
    valid: boolean;
    line: line_t;
    answered: boolean;
  end;

var
  cache: array[agent_t] of array[line_t] of cache_t;
  request: array[agent_t] of array[line_t] of request_msg_t;
  response: array[agent_t] of array[line_t] of response_msg_t;
  forwarded: array[agent_t] of array[line_t] of data_msg_t;
  snoop: array[agent_t] of array[line_t] of snoop_msg_t;
  ack: array[agent_t] of array[line_t] of ack_msg_t;

  directory: array[line_t] of entry_t;
  inflight: array[agent_t] of array[line_t] of array[role_t] of inflight_t;
  queue: array[line_t] of queue_t;
  recall_table: array[slot_t] of recall_entry_t;

  pq: array[0..PQ_DEPTH-1] of pool_op_t;
  pq_count: 0..PQ_DEPTH;
  pr: array[0..PR_DEPTH-1] of pool_msg_t;
  pr_count: 0..PR_DEPTH;

  vectors: array[vector_t] of vector_state_t;
  slots: array[slot_t] of slot_state_t;
  watermark: 0..VECTOR_COUNT;
  refused: boolean;

  memory: array[line_t] of value_t;
  latest: array[line_t] of value_t;

-- helpers

function SetCount(s: agent_set_t): count_t;
var n: count_t;
begin
  n := 0;
  for a: agent_t do
    if s[a] then n := n + 1; end;
  end;
  return n;
end;

function Listed(a: agent_t; l: line_t): boolean;
begin
  if directory[l].state = ENTRY_INVALID then return false; end;
  if directory[l].vector_mode then
    alias v: vectors[directory[l].index] do
      return v.allocated & !v.elsewhere & v.line = l & v.sharers[a];
    end;
  end;
  return directory[l].sharers[a];
end;

function Recalled(l: line_t): boolean;
begin
  return exists s: slot_t do recall_table[s].valid & recall_table[s].line = l end;
end;

function VectorRecalled(v: vector_t): boolean;
begin
  return exists s: slot_t do slots[s].phase != SLOT_IDLE & slots[s].recall & slots[s].vector = v end;
end;

function VectorBusy(v: vector_t): boolean;
begin
  return exists s: slot_t do slots[s].phase != SLOT_IDLE & slots[s].vector = v end;
end;

function Active(x: agent_t; l: line_t; r: role_t): boolean;
begin
  return inflight[x][l][r].phase != FREE & inflight[x][l][r].phase != QUEUED;
end;

function Allocating(a: agent_t; l: line_t): boolean;
begin
  return Active(a, l, LATE) & (inflight[a][l][LATE].phase = JOIN_WAIT | inflight[a][l][LATE].pool_kind = PQ_ALLOC);
end;

function AllocationPending(l: line_t): boolean;
begin
  return exists x: agent_t do Active(x, l, LATE) & inflight[x][l][LATE].pool_kind = PQ_ALLOC end;
end;

procedure ClearEntry(l: line_t);
begin
  undefine directory[l];
  directory[l].state := ENTRY_INVALID;
end;

procedure PointerEntry(l: line_t; s: entry_state_t);
begin
  undefine directory[l];
  directory[l].state := s;
  directory[l].vector_mode := false;
  for x: agent_t do directory[l].sharers[x] := false; end;
end;

procedure Retire(a: agent_t; l: line_t; r: role_t);
begin
  undefine inflight[a][l][r];
  inflight[a][l][r].phase := FREE;
end;

procedure Respond(a: agent_t; l: line_t; s: status_t; d: value_t);
begin
  assert !response[a][l].valid "second response in flight to one agent for one line";
  assert cache[a][l].busy "response to an agent with no request outstanding";
  response[a][l].valid := true;
  response[a][l].status := s;
  if s = ST_SHARED_MEM | s = ST_OWN_MEM then
    response[a][l].data := d;
  end;
end;

procedure Snoop(a: agent_t; l: line_t; k: snoop_kind_t; requester: agent_t; from_pool: boolean; s: slot_t);
begin
  assert !snoop[a][l].valid "second snoop in flight to one agent for one line";
  snoop[a][l].valid := true;
  snoop[a][l].kind := k;
  snoop[a][l].from_pool := from_pool;
  if from_pool then
    snoop[a][l].slot := s;
  else
    snoop[a][l].requester := requester;
  end;
end;

procedure PoolReply(k: pool_msg_kind_t; a: agent_t; l: line_t; r: role_t);
begin
  assert pr_count < PR_DEPTH "pool message queue overflow";
  undefine pr[pr_count];
  pr[pr_count].kind := k;
  pr[pr_count].agent := a;
  pr[pr_count].line := l;
  pr[pr_count].role := r;
  pr_count := pr_count + 1;
end;

procedure PoolNotice(k: pool_msg_kind_t; l: line_t; s: slot_t);
begin
  assert pr_count < PR_DEPTH "pool message queue overflow";
  undefine pr[pr_count];
  pr[pr_count].kind := k;
  pr[pr_count].line := l;
  pr[pr_count].slot := s;
  pr_count := pr_count + 1;
end;

procedure Wake();
begin
  if pr_count = 0 | pr[pr_count - 1].kind != PR_WAKE then
    assert pr_count < PR_DEPTH "pool message queue overflow";
    undefine pr[pr_count];
    pr[pr_count].kind := PR_WAKE;
    pr_count := pr_count + 1;
  end;
end;

procedure PushPool(a: agent_t; l: line_t; r: role_t);
begin
  alias f: inflight[a][l][r]; p: pq[pq_count] do
    undefine p;
    p.kind := f.pool_kind;
    p.agent := a;
    p.line := l;
    p.role := r;
    p.respond := f.respond;
    if f.pool_kind = PQ_ALLOC then
      p.sharers := directory[l].sharers;
      p.sharers[a] := true;
    else
      p.index := f.index;
    end;
    pq_count := pq_count + 1;
    f.phase := WAIT_POOL;
    if p.kind = PQ_FREE then Retire(a, l, r); end;
  end;
end;

-- an operation short of a pool credit waits in its entry
procedure SendPool(a: agent_t; l: line_t; r: role_t; k: pool_kind_t; respond: boolean);
begin
  inflight[a][l][r].phase := SEND_POOL;
  inflight[a][l][r].pool_kind := k;
  inflight[a][l][r].respond := respond;
  if k != PQ_ALLOC & k != PQ_FREE then
    inflight[a][l][r].index := directory[l].index;
  end;
  if pq_count < PQ_DEPTH then
    PushPool(a, l, r);
  end;
end;

-- a request answered at once that still waits for the pool moves to the late entry
procedure MakeLate(a: agent_t; l: line_t);
begin
  assert inflight[a][l][LATE].phase = FREE "two answered requests of one agent wait on one line";
  inflight[a][l][LATE] := inflight[a][l][LIVE];
  Retire(a, l, LIVE);
end;

function Owner(l: line_t): agent_t;
var o: agent_t;
begin
  for x: agent_t do
    if directory[l].sharers[x] then o := x; end;
  end;
  return o;
end;

-- ordering rule 2 and its exceptions
function MayProceed(a: agent_t; l: line_t): boolean;
var op: opcode_t;
begin
  if Recalled(l) then return false; end;
  op := inflight[a][l][LIVE].op;
  if !exists x: agent_t do exists r: role_t do Active(x, l, r) end end then
    return true;
  end;

  if op = READ_SHARED & directory[l].state = ENTRY_SHARED & directory[l].vector_mode then
    return forall x: agent_t do forall r: role_t do
      !Active(x, l, r)
      | ((inflight[x][l][r].phase = SEND_POOL | inflight[x][l][r].phase = WAIT_POOL)
         & inflight[x][l][r].pool_kind = PQ_ADD)
    end end;
  end;

  if (op = EVICT_CLEAN | op = WRITE_BACK) & directory[l].state = ENTRY_SHARED & directory[l].vector_mode then
    return forall x: agent_t do forall r: role_t do
      !Active(x, l, r)
      | ((inflight[x][l][r].phase = SEND_POOL | inflight[x][l][r].phase = WAIT_POOL)
         & inflight[x][l][r].pool_kind = PQ_REMOVE)
    end end;
  end;

  if op = READ_SHARED & directory[l].state = ENTRY_SHARED & !directory[l].vector_mode
     & AllocationPending(l) then
    return forall x: agent_t do forall r: role_t do
      !Active(x, l, r) | r = LATE & (inflight[x][l][r].phase = JOIN_WAIT | inflight[x][l][r].pool_kind = PQ_ALLOC)
    end end;
  end;

  return false;
end;

-- the protocol table
procedure Decide(a: agent_t; l: line_t);
var o: agent_t;
var others: count_t;
begin
  alias f: inflight[a][l][LIVE]; d: directory[l] do
  switch f.op
  case READ_SHARED:
    if d.state = ENTRY_INVALID then
      PointerEntry(l, ENTRY_SHARED);
      d.sharers[a] := true;
      Respond(a, l, ST_SHARED_MEM, memory[l]);
      Retire(a, l, LIVE);
    elsif d.state = ENTRY_OWNED then
      o := Owner(l);
      assert o != a "read shared by the owner";
      Snoop(o, l, SNP_FORWARD_SHARED, a, false, 0);
      f.phase := WAIT_ACKS;
      f.acks := 1;
    elsif d.vector_mode then
      -- the pool answers, so the agent can send its next request before the reply
      MakeLate(a, l);
      SendPool(a, l, LATE, PQ_ADD, true);
    elsif d.sharers[a] | Allocating(a, l) | SetCount(d.sharers) < POINTERS then
      d.sharers[a] := true;
      Respond(a, l, ST_SHARED_MEM, memory[l]);
      Retire(a, l, LIVE);
    elsif AllocationPending(l) then
      Respond(a, l, ST_SHARED_MEM, memory[l]);
      f.phase := JOIN_WAIT;
      f.pool_kind := PQ_ADD;
      MakeLate(a, l);
    else
      Respond(a, l, ST_SHARED_MEM, memory[l]);
      MakeLate(a, l);
      SendPool(a, l, LATE, PQ_ALLOC, false);
    end;

  case READ_OWN:
    if d.state = ENTRY_INVALID then
      PointerEntry(l, ENTRY_OWNED);
      d.sharers[a] := true;
      Respond(a, l, ST_OWN_MEM, memory[l]);
      Retire(a, l, LIVE);
    elsif d.state = ENTRY_OWNED then
      o := Owner(l);
      assert o != a "read own by the owner";
      Snoop(o, l, SNP_FORWARD_OWN, a, false, 0);
      f.phase := WAIT_ACKS;
      f.acks := 1;
    elsif d.vector_mode then
      SendPool(a, l, LIVE, PQ_INVALIDATE_ALL, false);
    else
      others := 0;
      for x: agent_t do
        if d.sharers[x] & x != a then
          Snoop(x, l, SNP_INVALIDATE, a, false, 0);
          others := others + 1;
        end;
      end;
      if others = 0 then
        PointerEntry(l, ENTRY_OWNED);
        d.sharers[a] := true;
        Respond(a, l, ST_OWN_MEM, memory[l]);
        Retire(a, l, LIVE);
      else
        f.phase := WAIT_ACKS;
        f.acks := others;
      end;
    end;

  case EVICT_CLEAN, WRITE_BACK:
    if d.state = ENTRY_OWNED & d.sharers[a] then
      if f.op = WRITE_BACK then memory[l] := f.data; end;
      ClearEntry(l);
      Respond(a, l, ST_DONE, 0);
      Retire(a, l, LIVE);
    elsif d.state = ENTRY_SHARED & d.vector_mode then
      Respond(a, l, ST_DONE, 0);
      MakeLate(a, l);
      SendPool(a, l, LATE, PQ_REMOVE, false);
    else
      if FAULT = 3 & f.op = WRITE_BACK then memory[l] := f.data; end;
      if d.state = ENTRY_SHARED & d.sharers[a] then
        d.sharers[a] := false;
        if SetCount(d.sharers) = 0 then ClearEntry(l); end;
      end;
      Respond(a, l, ST_DONE, 0);
      Retire(a, l, LIVE);
    end;
  end;
  end;
end;

-- replays the oldest waiting requests of a line while rule 2 lets them go
procedure Advance(l: line_t);
var a: agent_t;
begin
  while queue[l].count > 0 & MayProceed(queue[l].agent[0], l) do
    a := queue[l].agent[0];
    for i: 0..AGENT_COUNT-2 do
      if i + 1 < queue[l].count then
        queue[l].agent[i] := queue[l].agent[i + 1];
      end;
    end;
    undefine queue[l].agent[queue[l].count - 1];
    queue[l].count := queue[l].count - 1;
    Decide(a, l);
  end;
end;

procedure Enqueue(a: agent_t; l: line_t; front: boolean);
var i: 0..AGENT_COUNT;
begin
  assert queue[l].count < AGENT_COUNT "line queue overflow";
  inflight[a][l][LIVE].phase := QUEUED;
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

-- a retried request is decided again ahead of the requests that came after it
procedure Replay(l: line_t; from_recall: boolean);
begin
  for x: agent_t do
    if inflight[x][l][LIVE].phase = WAIT_WAKE
       | from_recall & inflight[x][l][LIVE].phase = WAIT_RECALL then
      Enqueue(x, l, true);
    end;
    if from_recall & inflight[x][l][LATE].phase = WAIT_RECALL then
      -- a retried add-sharer is replayed as a read, also that of an answered joiner
      assert inflight[x][l][LIVE].phase = FREE "late replay with a live request";
      inflight[x][l][LIVE] := inflight[x][l][LATE];
      Retire(x, l, LATE);
      Enqueue(x, l, true);
    end;
  end;
end;

function PoolIdleFor(l: line_t): boolean;
begin
  return forall x: agent_t do forall r: role_t do
    inflight[x][l][r].phase != SEND_POOL & inflight[x][l][r].phase != WAIT_POOL
  end end;
end;

function FreeVectors(): count_t;
var n: count_t;
begin
  n := 0;
  for v: vector_t do
    if !vectors[v].allocated then n := n + 1; end;
  end;
  return n;
end;

function RecallingVectors(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if slots[s].phase != SLOT_IDLE & slots[s].recall then n := n + 1; end;
  end;
  return n;
end;

procedure FreeVector(v: vector_t);
begin
  assert vectors[v].allocated "vector freed twice";
  undefine vectors[v];
  vectors[v].allocated := false;
  vectors[v].elsewhere := false;
end;

procedure FreeSlot(s: slot_t);
begin
  undefine slots[s];
  slots[s].phase := SLOT_IDLE;
end;

procedure FinishSlot(s: slot_t);
var l: line_t;
var a: agent_t;
var elsewhere: boolean;
begin
  elsewhere := vectors[slots[s].vector].elsewhere;
  FreeVector(slots[s].vector);
  if elsewhere then
  elsif slots[s].recall then
    l := slots[s].line;
    PoolNotice(PR_RECALL_DONE, l, s);
  else
    l := slots[s].line;
    a := slots[s].agent;
    PoolReply(PR_INVALIDATE_DONE, a, l, LIVE);
  end;
  FreeSlot(s);
  Wake();
end;

-- invalidates every set bit of a vector but the exception, from slot s
procedure Expand(s: slot_t; skip_agent: boolean);
var n: count_t;
begin
  n := 0;
  if vectors[slots[s].vector].elsewhere then
    FinishSlot(s);
    return;
  end;
  for x: agent_t do
    if vectors[slots[s].vector].sharers[x] & !(skip_agent & x = slots[s].agent) then
      Snoop(x, slots[s].line, SNP_INVALIDATE, x, true, s);
      n := n + 1;
    end;
  end;
  slots[s].phase := SLOT_COUNTING;
  slots[s].acks := n;
  if n = 0 then FinishSlot(s); end;
end;

procedure Complete(a: agent_t; l: line_t);
begin
  alias c: cache[a][l] do
  if c.got_response & c.got_data then
    switch c.op
    case READ_SHARED:
      if c.stale then
        -- an invalidate overtook the data: it serves the one read and is not kept
        c.copy := COPY_NONE;
        undefine c.data;
      else
        c.copy := COPY_SHARED;
      end;
    case READ_OWN:
      c.copy := COPY_OWNED;
    case EVICT_CLEAN:
    case WRITE_BACK:
      c.copy := COPY_NONE;
      c.releasing := false;
      undefine c.data;
    end;
    c.busy := false;
    undefine c.op;
    undefine c.got_response;
    undefine c.got_data;
    undefine c.stale;
  end;
  end;
end;

startstate
begin
  for a: agent_t do
    for l: line_t do
      undefine cache[a][l];
      cache[a][l].copy := COPY_NONE;
      cache[a][l].releasing := false;
      cache[a][l].busy := false;
      undefine request[a][l];
      request[a][l].valid := false;
      undefine response[a][l];
      response[a][l].valid := false;
      undefine forwarded[a][l];
      forwarded[a][l].valid := false;
      undefine snoop[a][l];
      snoop[a][l].valid := false;
      undefine ack[a][l];
      ack[a][l].valid := false;
      for r: role_t do Retire(a, l, r); end;
    end;
  end;
  for l: line_t do
    ClearEntry(l);
    undefine queue[l];
    queue[l].count := 0;
    memory[l] := 0;
    latest[l] := 0;
  end;
  for s: slot_t do
    undefine recall_table[s];
    recall_table[s].valid := false;
    FreeSlot(s);
  end;
  undefine pq;
  pq_count := 0;
  undefine pr;
  pr_count := 0;
  for v: vector_t do
    undefine vectors[v];
    vectors[v].allocated := false;
    vectors[v].elsewhere := false;
  end;
  watermark := 0;
  refused := false;
end;

-- agents

ruleset a: agent_t; l: line_t do
  alias c: cache[a][l] do

  rule "agent sends read shared"
    !c.busy & c.copy = COPY_NONE & !c.releasing
  ==>
  begin
    c.busy := true;
    c.op := READ_SHARED;
    c.got_response := false;
    c.got_data := false;
    c.stale := false;
    request[a][l].valid := true;
    request[a][l].op := READ_SHARED;
  end;

  rule "agent sends read own"
    !c.busy & c.copy != COPY_OWNED & !c.releasing
  ==>
  begin
    c.busy := true;
    c.op := READ_OWN;
    c.got_response := false;
    c.got_data := false;
    c.stale := false;
    request[a][l].valid := true;
    request[a][l].op := READ_OWN;
  end;

  rule "agent sends evict clean"
    !c.busy & c.copy = COPY_SHARED & !c.releasing
  ==>
  begin
    c.copy := COPY_NONE;
    undefine c.data;
    c.busy := true;
    c.op := EVICT_CLEAN;
    c.got_response := false;
    c.got_data := false;
    request[a][l].valid := true;
    request[a][l].op := EVICT_CLEAN;
  end;

  rule "agent sends write back"
    !c.busy & c.copy = COPY_OWNED & !c.releasing
  ==>
  begin
    c.releasing := true;
    c.busy := true;
    c.op := WRITE_BACK;
    c.got_response := false;
    c.got_data := false;
    request[a][l].valid := true;
    request[a][l].op := WRITE_BACK;
    request[a][l].data := c.data;
  end;

  rule "owner stores"
    !c.busy & c.copy = COPY_OWNED & !c.releasing
  ==>
  begin
    c.data := 1 - c.data;
    latest[l] := c.data;
  end;

  rule "agent takes response"
    response[a][l].valid
  ==>
  var rsp: response_msg_t;
  begin
    rsp := response[a][l];
    undefine response[a][l];
    response[a][l].valid := false;
    assert c.busy & !c.got_response "response with no request outstanding";
    switch c.op
    case READ_SHARED:
      if rsp.status = ST_SHARED_MEM then
        c.got_data := true;
        c.data := rsp.data;
      else
        assert rsp.status = ST_SHARED_FWD "unexpected response to read shared";
      end;
    case READ_OWN:
      if rsp.status = ST_OWN_MEM then
        c.got_data := true;
        c.data := rsp.data;
      else
        assert rsp.status = ST_OWN_FWD "unexpected response to read own";
      end;
    case EVICT_CLEAN, WRITE_BACK:
      assert rsp.status = ST_DONE "unexpected response to a release";
      c.got_data := true;
    end;
    c.got_response := true;
    Complete(a, l);
  end;

  rule "agent takes forwarded data"
    forwarded[a][l].valid
  ==>
  begin
    assert c.busy & !c.got_data & (c.op = READ_SHARED | c.op = READ_OWN) "forwarded data with no read outstanding";
    c.got_data := true;
    c.data := forwarded[a][l].data;
    undefine forwarded[a][l];
    forwarded[a][l].valid := false;
    Complete(a, l);
  end;

  -- agent rules 1 and 2: an invalidate is answered at once, a forward or an
  -- owner invalidate waits while a read of the line is outstanding
  rule "agent takes invalidate"
    snoop[a][l].valid & snoop[a][l].kind = SNP_INVALIDATE
    & !(FAULT = 2 & c.busy & c.op = READ_SHARED)
  ==>
  begin
    assert c.copy != COPY_OWNED "invalidate to an owner";
    if c.copy = COPY_SHARED then
      c.copy := COPY_NONE;
      undefine c.data;
    elsif c.busy & c.op = READ_SHARED & FAULT != 1 then
      c.stale := true;
    end;
    assert !ack[a][l].valid "second acknowledgment in flight";
    ack[a][l].valid := true;
    ack[a][l].to_pool := snoop[a][l].from_pool;
    ack[a][l].has_data := false;
    if snoop[a][l].from_pool then
      ack[a][l].slot := snoop[a][l].slot;
    else
      ack[a][l].requester := snoop[a][l].requester;
    end;
    undefine snoop[a][l];
    snoop[a][l].valid := false;
  end;

  rule "owner serves snoop"
    snoop[a][l].valid & snoop[a][l].kind != SNP_INVALIDATE
    & !(c.busy & (c.op = READ_SHARED | c.op = READ_OWN))
  ==>
  var s: snoop_msg_t;
  begin
    s := snoop[a][l];
    assert c.copy = COPY_OWNED "forward or owner invalidate to an agent that owns nothing";
    assert !s.from_pool "owner snoop from the pool";
    assert !ack[a][l].valid "second acknowledgment in flight";
    ack[a][l].valid := true;
    ack[a][l].to_pool := false;
    ack[a][l].requester := s.requester;
    ack[a][l].has_data := false;
    switch s.kind
    case SNP_FORWARD_SHARED:
      assert !forwarded[s.requester][l].valid "second forwarded data";
      forwarded[s.requester][l].valid := true;
      forwarded[s.requester][l].data := c.data;
      -- the home agent takes the data with the acknowledgment, since the line
      -- is then shared and later readers get it from memory
      ack[a][l].has_data := true;
      ack[a][l].data := c.data;
      c.copy := COPY_SHARED;
    case SNP_FORWARD_OWN:
      assert !forwarded[s.requester][l].valid "second forwarded data";
      forwarded[s.requester][l].valid := true;
      forwarded[s.requester][l].data := c.data;
      c.copy := COPY_NONE;
      undefine c.data;
    case SNP_INVALIDATE_OWNER:
      ack[a][l].has_data := true;
      ack[a][l].data := c.data;
      c.copy := COPY_NONE;
      undefine c.data;
    end;
    undefine snoop[a][l];
    snoop[a][l].valid := false;
  end;

  end;
end;

-- bank

ruleset a: agent_t; l: line_t do
  rule "bank accepts request"
    request[a][l].valid
  ==>
  begin
    assert inflight[a][l][LIVE].phase = FREE "second live request of one agent for one line";
    undefine inflight[a][l][LIVE];
    inflight[a][l][LIVE].phase := QUEUED;
    inflight[a][l][LIVE].op := request[a][l].op;
    if request[a][l].op = WRITE_BACK then
      inflight[a][l][LIVE].data := request[a][l].data;
    end;
    undefine request[a][l];
    request[a][l].valid := false;
    if queue[l].count = 0 & MayProceed(a, l) then
      Decide(a, l);
    else
      Enqueue(a, l, false);
    end;
  end;

  rule "bank takes acknowledgment"
    ack[a][l].valid & !ack[a][l].to_pool
  ==>
  var r: agent_t;
  begin
    r := ack[a][l].requester;
    if ack[a][l].has_data then memory[l] := ack[a][l].data; end;
    undefine ack[a][l];
    ack[a][l].valid := false;
    alias f: inflight[r][l][LIVE] do
      assert f.phase = WAIT_ACKS "acknowledgment for an entry that waits for none";
      f.acks := f.acks - 1;
      if f.acks = 0 then
        if f.op = READ_SHARED then
          PointerEntry(l, ENTRY_SHARED);
          directory[l].sharers[a] := true;
          directory[l].sharers[r] := true;
          Respond(r, l, ST_SHARED_FWD, 0);
        elsif directory[l].state = ENTRY_OWNED then
          PointerEntry(l, ENTRY_OWNED);
          directory[l].sharers[r] := true;
          Respond(r, l, ST_OWN_FWD, 0);
        else
          PointerEntry(l, ENTRY_OWNED);
          directory[l].sharers[r] := true;
          Respond(r, l, ST_OWN_MEM, memory[l]);
        end;
        Retire(r, l, LIVE);
        Advance(l);
      end;
    end;
  end;

  ruleset r: role_t do
    rule "bank sends pool operation"
      inflight[a][l][r].phase = SEND_POOL & pq_count < PQ_DEPTH
    ==>
    begin
      PushPool(a, l, r);
      Advance(l);
    end;
  end;
end;

rule "bank takes pool message"
  pr_count > 0
==>
var m: pool_msg_t;
begin
  m := pr[0];
  pr_count := pr_count - 1;
  for i: 0..PR_DEPTH-2 do
    if i < pr_count then pr[i] := pr[i + 1]; end;
  end;
  undefine pr[pr_count];

  switch m.kind
  case PR_WAKE:
    for l: line_t do
      for x: agent_t do
        if inflight[x][l][LATE].phase = WAIT_WAKE then
          inflight[x][l][LATE].phase := SEND_POOL;
        end;
      end;
      Replay(l, false);
      Advance(l);
    end;

  case PR_RECALL_BLOCK:
    assert !recall_table[m.slot].valid "recall block for a busy slot";
    recall_table[m.slot].valid := true;
    recall_table[m.slot].line := m.line;
    recall_table[m.slot].answered := false;

  case PR_RECALL_DONE:
    assert recall_table[m.slot].valid & recall_table[m.slot].answered "recall done without its block";
    undefine recall_table[m.slot];
    recall_table[m.slot].valid := false;
    ClearEntry(m.line);
    Replay(m.line, true);
    Advance(m.line);

  else
    alias f: inflight[m.agent][m.line][m.role]; l: m.line do
    assert f.phase = WAIT_POOL "pool reply for an entry that waits for none";
    switch m.kind
    case PR_GRANT:
      assert directory[l].state = ENTRY_SHARED & !directory[l].vector_mode "grant for a changed entry";
      undefine directory[l].sharers;
      directory[l].vector_mode := true;
      directory[l].index := m.index;
      Retire(m.agent, l, m.role);
      for x: agent_t do
        if inflight[x][l][LATE].phase = JOIN_WAIT then
          SendPool(x, l, LATE, PQ_ADD, false);
        end;
      end;
      Advance(l);

    case PR_ALLOC_RETRY:
      f.phase := WAIT_WAKE;

    case PR_ADD_DONE:
      Retire(m.agent, l, m.role);
      Advance(l);

    case PR_ADD_RETRY:
      f.phase := WAIT_RECALL;

    case PR_REMOVE_DONE:
      if m.count = 0
         & !exists x: agent_t do
              inflight[x][l][LIVE].phase != FREE
              | exists r: role_t do (inflight[x][l][r].phase = SEND_POOL | inflight[x][l][r].phase = WAIT_POOL)
                                    & !(x = m.agent & r = m.role) end
            end then
        assert directory[l].vector_mode "remove reply for a pointer-mode line";
        f.index := directory[l].index;
        ClearEntry(l);
        SendPool(m.agent, l, m.role, PQ_FREE, false);
      else
        Retire(m.agent, l, m.role);
        Advance(l);
      end;

    case PR_REMOVE_RETRY:
      Retire(m.agent, l, m.role);
      Advance(l);

    case PR_INVALIDATE_DONE:
      PointerEntry(l, ENTRY_OWNED);
      directory[l].sharers[m.agent] := true;
      Respond(m.agent, l, ST_OWN_MEM, memory[l]);
      Retire(m.agent, l, m.role);
      Advance(l);

    case PR_INVALIDATE_RETRY:
      f.phase := WAIT_WAKE;
      if Recalled(l) then f.phase := WAIT_RECALL; end;
    end;
    end;
  end;
end;

ruleset s: slot_t do
  rule "bank answers recall block"
    recall_table[s].valid & !recall_table[s].answered & PoolIdleFor(recall_table[s].line)
  ==>
  begin
    assert slots[s].phase = SLOT_BLOCKED "recall answer to a slot that waits for none";
    recall_table[s].answered := true;
    slots[s].phase := SLOT_ANSWERED;
  end;
end;

-- pool

rule "pool takes operation"
  pq_count > 0 & pr_count + 2 <= PR_DEPTH
==>
var p: pool_op_t;
var free_found: boolean;
var v: vector_t;
var s: slot_t;
begin
  p := pq[0];
  pq_count := pq_count - 1;
  for i: 0..PQ_DEPTH-2 do
    if i < pq_count then pq[i] := pq[i + 1]; end;
  end;
  undefine pq[pq_count];

  if p.kind != PQ_ALLOC then
    assert vectors[p.index].allocated "operation on a free vector";
    assert vectors[p.index].line = p.line "operation on another line's vector";
  end;

  switch p.kind
  case PQ_ALLOC:
    free_found := false;
    for i: vector_t do
      if !free_found & !vectors[i].allocated then
        free_found := true;
        v := i;
      end;
    end;
    if free_found then
      vectors[v].allocated := true;
      vectors[v].sharers := p.sharers;
      vectors[v].line := p.line;
      PoolReply(PR_GRANT, p.agent, p.line, p.role);
      pr[pr_count - 1].index := v;
    else
      refused := true;
      PoolReply(PR_ALLOC_RETRY, p.agent, p.line, p.role);
    end;

  case PQ_ADD:
    if VectorRecalled(p.index) then
      PoolReply(PR_ADD_RETRY, p.agent, p.line, p.role);
    else
      assert !VectorBusy(p.index) "add-sharer during an invalidate-all";
      vectors[p.index].sharers[p.agent] := true;
      if p.respond then
        Respond(p.agent, p.line, ST_SHARED_MEM, memory[p.line]);
      end;
      PoolReply(PR_ADD_DONE, p.agent, p.line, p.role);
    end;

  case PQ_REMOVE:
    if VectorRecalled(p.index) then
      PoolReply(PR_REMOVE_RETRY, p.agent, p.line, p.role);
    else
      vectors[p.index].sharers[p.agent] := false;
      PoolReply(PR_REMOVE_DONE, p.agent, p.line, p.role);
      pr[pr_count - 1].count := SetCount(vectors[p.index].sharers);
    end;

  case PQ_INVALIDATE_ALL:
    free_found := false;
    for i: slot_t do
      if !free_found & slots[i].phase = SLOT_IDLE then
        free_found := true;
        s := i;
      end;
    end;
    if VectorRecalled(p.index) | !free_found then
      PoolReply(PR_INVALIDATE_RETRY, p.agent, p.line, p.role);
    else
      slots[s].recall := false;
      slots[s].vector := p.index;
      slots[s].agent := p.agent;
      slots[s].line := p.line;
      Expand(s, true);
    end;

  case PQ_FREE:
    assert SetCount(vectors[p.index].sharers) = 0 "free of a vector with sharers";
    assert !VectorBusy(p.index) "free of a vector in use by a slot";
    FreeVector(p.index);
    Wake();
  end;
end;

ruleset s: slot_t; v: vector_t do
  rule "pool starts recall"
    slots[s].phase = SLOT_IDLE & pr_count < PR_DEPTH
    & (FreeVectors() + RecallingVectors() < watermark | refused)
    & vectors[v].allocated & !VectorBusy(v)
    & (vectors[v].elsewhere | SetCount(vectors[v].sharers) > 0)
  ==>
  begin
    refused := false;
    slots[s].phase := SLOT_BLOCKED;
    slots[s].recall := true;
    slots[s].vector := v;
    if vectors[v].elsewhere then
      -- the bank of the other line answers at once
      slots[s].phase := SLOT_ANSWERED;
    else
      slots[s].line := vectors[v].line;
      PoolNotice(PR_RECALL_BLOCK, vectors[v].line, s);
    end;
  end;
end;

-- the lines outside the model take and give back vectors
ruleset v: vector_t do
  rule "another line takes a vector"
    !vectors[v].allocated
  ==>
  begin
    vectors[v].allocated := true;
    vectors[v].elsewhere := true;
  end;
end;

ruleset s: slot_t do
  rule "pool expands recall"
    slots[s].phase = SLOT_ANSWERED & pr_count + 2 <= PR_DEPTH
  ==>
  begin
    Expand(s, false);
  end;
end;

ruleset a: agent_t; l: line_t do
  rule "pool takes acknowledgment"
    ack[a][l].valid & ack[a][l].to_pool & pr_count + 2 <= PR_DEPTH
  ==>
  var s: slot_t;
  begin
    s := ack[a][l].slot;
    undefine ack[a][l];
    ack[a][l].valid := false;
    assert slots[s].phase = SLOT_COUNTING & slots[s].acks > 0 "acknowledgment for an idle slot";
    vectors[slots[s].vector].sharers[a] := false;
    slots[s].acks := slots[s].acks - 1;
    if slots[s].acks = 0 then FinishSlot(s); end;
  end;
end;

ruleset w: 0..WATERMARK_MAX do
  rule "configuration write sets watermark"
    watermark != w
  ==>
  begin
    watermark := w;
  end;
end;

-- properties

invariant "at most one owner"
  forall l: line_t do forall a: agent_t do forall b: agent_t do
    a = b | !(cache[a][l].copy = COPY_OWNED & !cache[a][l].releasing
              & cache[b][l].copy = COPY_OWNED & !cache[b][l].releasing)
  end end end;

invariant "no sharer beside an owner"
  forall l: line_t do forall a: agent_t do forall b: agent_t do
    a = b | !(cache[a][l].copy = COPY_OWNED & !cache[a][l].releasing
              & cache[b][l].copy = COPY_SHARED & !cache[b][l].releasing)
  end end end;

invariant "every copy holds the latest value"
  forall l: line_t do forall a: agent_t do
    cache[a][l].copy = COPY_NONE | cache[a][l].releasing | cache[a][l].data = latest[l]
  end end;

invariant "the directory covers every copy"
  forall l: line_t do forall a: agent_t do
    cache[a][l].copy = COPY_NONE | cache[a][l].releasing
    | Listed(a, l)
    | snoop[a][l].valid
    | inflight[a][l][LIVE].phase = WAIT_POOL & inflight[a][l][LIVE].op = READ_OWN
    | inflight[a][l][LATE].phase != FREE & (inflight[a][l][LATE].pool_kind = PQ_ALLOC
                                            | inflight[a][l][LATE].pool_kind = PQ_ADD
                                            | inflight[a][l][LATE].phase = JOIN_WAIT)
  end end;

invariant "an owner is the directory's owner"
  forall l: line_t do forall a: agent_t do
    !(cache[a][l].copy = COPY_OWNED & !cache[a][l].releasing)
    | directory[l].state = ENTRY_OWNED & directory[l].sharers[a]
  end end;

invariant "a quiet pool holds exactly the vectors of vector-mode lines"
  pq_count > 0 | pr_count > 0
  | (exists s: slot_t do slots[s].phase != SLOT_IDLE end)
  | (exists a: agent_t do exists l: line_t do exists r: role_t do inflight[a][l][r].phase != FREE end end end)
  | forall v: vector_t do
      (vectors[v].allocated & !vectors[v].elsewhere)
      = (exists l: line_t do directory[l].state = ENTRY_SHARED & directory[l].vector_mode & directory[l].index = v end)
    end;

liveness "every request completes"
  forall a: agent_t do forall l: line_t do !cache[a][l].busy end end
  & forall a: agent_t do forall l: line_t do forall r: role_t do inflight[a][l][r].phase = FREE end end end;

-- the collisions that the model must reach

cover "two sharers both ask for ownership"
  exists l: line_t do exists a: agent_t do exists b: agent_t do
    a != b & cache[a][l].copy = COPY_SHARED & cache[a][l].busy & cache[a][l].op = READ_OWN
    & cache[b][l].copy = COPY_SHARED & cache[b][l].busy & cache[b][l].op = READ_OWN
  end end end;

cover "a removal reaches zero while a read shared waits"
  pr_count > 0 & pr[0].kind = PR_REMOVE_DONE & pr[0].count = 0
  & exists a: agent_t do inflight[a][pr[0].line][LIVE].phase = QUEUED
                         & inflight[a][pr[0].line][LIVE].op = READ_SHARED end;

cover "a write back crosses a forward"
  exists l: line_t do exists a: agent_t do
    cache[a][l].releasing & snoop[a][l].valid & snoop[a][l].kind = SNP_FORWARD_OWN
  end end;

cover "a fourth sharer joins a pending allocation"
  AGENT_COUNT < POINTERS + 2
  | exists l: line_t do exists a: agent_t do inflight[a][l][LATE].phase = JOIN_WAIT end end;

cover "a recall lands while a sharer waits with a read own"
  exists l: line_t do exists a: agent_t do
    Recalled(l) & cache[a][l].copy = COPY_SHARED & cache[a][l].busy & cache[a][l].op = READ_OWN
  end end;

cover "an allocation waits for a recall"
  exists l: line_t do exists a: agent_t do
    inflight[a][l][LATE].phase = WAIT_WAKE & RecallingVectors() > 0
  end end;

cover "an invalidate overtakes the data of a read shared"
  FAULT = 2
  | exists l: line_t do exists a: agent_t do cache[a][l].busy & cache[a][l].op = READ_SHARED & cache[a][l].stale end end;
