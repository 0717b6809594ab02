const
  PQ_CREDITS: 4;
  DEPTH: 8;
  DUE_DEPTH: 4;
  BOUND: 13;
  RETRY: 1;
  FAULT: 0;

type
  credit_t: 0..PQ_CREDITS;
  fill_t: 0..DEPTH;
  age_t: 0..BOUND;

  -- a dispatch of port 0 while its request is in a bank pipeline
  target_t: enum { IDLE, OWN_BANK, OTHER_BANK };

  -- a dispatch of port 0 after its decision. an add-sharer of the own bank
  -- is in the bank's registers, one of another bank is marked here
  decided_t: enum { NO_SLOT, SLOT, SLOT_DUE_ELSEWHERE };

  op_t: enum { NO_OP, PLAIN_OP, DUE_PORT0, DUE_PORT1 };
  action_t: enum { NO_PUSH, DUE_PUSH, PLAIN_PUSH };
  fault_choice_t: enum { NORMAL, PASS, STEAL };

var
  -- port 0, followed to its responses
  request: array[1..4] of target_t;
  decided: array[5..6] of decided_t;
  pool: array[1..2] of boolean;
  due: array[9..BOUND] of boolean;

  -- port 1, as far as it dispatches to the own bank
  second: array[1..4] of boolean;

  -- the own bank and its relay buffer
  credits: credit_t;
  credit_in: boolean;
  credit_out: boolean;
  pin: op_t;
  arrival: op_t;
  waiting: fill_t;
  owed: credit_t;
  stop: boolean;

  -- a choice of a fault run for the coming cycle
  choice: fault_choice_t;

function DueNotice(): boolean;
begin
  return arrival = DUE_PORT0 | decided[6] = SLOT_DUE_ELSEWHERE;
end;

function OfferDue(): boolean;
begin
  return arrival = DUE_PORT0 | arrival = DUE_PORT1;
end;

function Offer(): boolean;
begin
  return arrival != NO_OP | waiting > 0;
end;

function DueWaiting(): boolean;
begin
  return exists i: 9..BOUND do due[i] end;
end;

procedure Clock(target: target_t; second_bank: boolean; action: action_t; hit: boolean;
                pick: boolean; retry: boolean);
var notice: boolean;
var arriving: boolean;
var taken: boolean;
var from_arrival: boolean;
var pop: boolean;
var queue_push: boolean;
var queue_pop: boolean;
var kept: 0..DEPTH + 1;
var owed_now: 0..PQ_CREDITS + 1;
var give: boolean;
var count: 0..BOUND;
begin
  notice := DueNotice();

  -- merge, port 0: a free slot goes to the oldest due response first
  arriving := pool[2] & !retry;
  if decided[6] = NO_SLOT & choice != STEAL then
    taken := false;
    for i: 9..BOUND do
      if !taken & due[BOUND + 9 - i] then
        due[BOUND + 9 - i] := false;
        taken := true;
      end;
    end;
    if !taken & arriving then
      arriving := false;
    end;
  end;

  for i: 10..BOUND do
    due[BOUND + 10 - i] := due[BOUND + 9 - i];
  end;
  due[9] := arriving;
  count := 0;
  for i: 9..BOUND do
    if due[i] then count := count + 1; end;
  end;
  assert count <= DUE_DEPTH "the due queue holds at most four responses";

  -- pool answers two cycles after the lane
  pool[2] := pool[1];
  pool[1] := notice;

  -- relay buffer of the own bank
  from_arrival := arrival != NO_OP & (OfferDue() | waiting = 0);
  pop := OfferDue() & choice != PASS | pick;
  queue_push := arrival != NO_OP & !(pop & from_arrival);
  assert !(queue_push & OfferDue()) "a due add-sharer leaves in its arrival cycle";
  queue_pop := pop & !from_arrival;
  kept := waiting + (queue_push ? 1 : 0) - (queue_pop ? 1 : 0);
  assert kept <= DEPTH "the relay buffer has room for every arrival";

  owed_now := owed + (arrival != NO_OP ? 1 : 0);
  assert owed_now <= PQ_CREDITS "no more credits are owed than the bank holds";
  if FAULT = 2 then
    give := owed_now > 0 & pop;
  else
    give := owed_now > 0 & kept + PQ_CREDITS - owed_now + 1 <= DEPTH;
  end;

  waiting := kept;
  owed := owed_now - (give ? 1 : 0);
  stop := FAULT != 3 & (kept + 3 > DEPTH - 4 | owed != 0);

  -- credit return, one register in the top and one in the bank
  credits := credits + (credit_in ? 1 : 0) - (action != NO_PUSH ? 1 : 0);
  credit_in := credit_out;
  credit_out := give;

  -- bank output register, then the relay's arrival register
  arrival := pin;
  switch action
  case NO_PUSH:
    pin := NO_OP;
  case PLAIN_PUSH:
    pin := PLAIN_OP;
  case DUE_PUSH:
    if request[4] = OWN_BANK then pin := DUE_PORT0; else pin := DUE_PORT1; end;
  end;

  -- dispatches; the outcome of a decision in another bank is kept from here on
  decided[6] := decided[5];
  switch request[4]
  case IDLE:
    decided[5] := NO_SLOT;
  case OWN_BANK:
    decided[5] := SLOT;
  case OTHER_BANK:
    if hit then decided[5] := SLOT_DUE_ELSEWHERE; else decided[5] := SLOT; end;
  end;
  request[4] := request[3];
  request[3] := request[2];
  request[2] := request[1];
  request[1] := target;
  second[4] := second[3];
  second[3] := second[2];
  second[2] := second[1];
  second[1] := second_bank;

  choice := NORMAL;
end;

startstate
begin
  for i: 1..4 do
    request[i] := IDLE;
    second[i] := false;
  end;
  for i: 5..6 do
    decided[i] := NO_SLOT;
  end;
  for i: 1..2 do
    pool[i] := false;
  end;
  for i: 9..BOUND do
    due[i] := false;
  end;

  credits := PQ_CREDITS;
  credit_in := false;
  credit_out := false;
  pin := NO_OP;
  arrival := NO_OP;
  waiting := 0;
  owed := 0;
  stop := false;

  choice := NORMAL;
end;

-- a choice that does not apply is held at false, so that each outcome of a
-- cycle is reached once
ruleset target: target_t; second_bank: boolean; action: action_t; hit: boolean;
        pick: boolean; retry: boolean do
  rule "cycle"
    (!hit | request[4] = OTHER_BANK)
    & (!retry | RETRY = 1 & pool[2])
    & (!second_bank | !stop & target != OWN_BANK)
    & (target = IDLE | !DueNotice() & (target = OTHER_BANK | !stop))
    & (action = NO_PUSH
       | (credits > 0 | credit_in) & (action = PLAIN_PUSH | request[4] = OWN_BANK | second[4]))
    & (!pick | Offer() & !OfferDue())
    & (choice != STEAL | DueWaiting() | !retry)
  ==>
  begin
    Clock(target, second_bank, action, hit, pick, retry);
  end;
end;

-- the faulty choices are made ahead of the cycle that they change, so that
-- the runs without a fault need not loop over them. with FAULT=1 two other
-- banks take both lanes ahead of a due add-sharer of the own bank, and with
-- FAULT=4 another response takes a free slot ahead of the due responses
ruleset fault_choice: fault_choice_t do
  rule "faulty choice"
    FAULT != 0 & choice = NORMAL
    & (FAULT = 1 & fault_choice = PASS & OfferDue()
       | FAULT = 4 & fault_choice = STEAL & decided[6] = NO_SLOT & (DueWaiting() | pool[2]))
  ==>
  begin
    choice := fault_choice;
  end;
end;

-- properties

invariant "every due vector-mode hit is answered within 13 cycles"
  !due[BOUND];

invariant "a dispatched request finds a relay credit at its decision"
  !(request[4] = OWN_BANK | second[4]) | credits > 0 | credit_in;

invariant "the relay buffer covers every credit of the bank"
  waiting + PQ_CREDITS - owed <= DEPTH;

invariant "every credit is with the bank, on its way or owed"
  credits + (credit_in ? 1 : 0) + (credit_out ? 1 : 0) + (pin != NO_OP ? 1 : 0)
  + (arrival != NO_OP ? 1 : 0) + owed = PQ_CREDITS;

cover "a due response leaves by the slot of its own hold-back"
  due[12] & decided[6] = NO_SLOT & !due[13];

cover "two due add-sharers in one cycle"
  arrival = DUE_PORT1 & decided[6] = SLOT_DUE_ELSEWHERE;

cover "a due add-sharer passes waiting operations"
  OfferDue() & waiting > 0;

cover "a decision with the bank's last credit"
  (request[4] = OWN_BANK | second[4]) & credits + (credit_in ? 1 : 0) = 1;

cover "the relay stop is up with a decision on its way"
  stop & (request[1] = OWN_BANK | request[2] = OWN_BANK | request[3] = OWN_BANK
          | second[1] | second[2] | second[3]);

cover "the relay buffer is full"
  waiting = DEPTH;
