Protocol models
===============

The message protocol, the bank pipeline and the path of a vector-mode hit
through the relay are checked in three Murphi models, ``model/messages.m``,
``model/pipeline.m`` and ``model/relay.m``, with the explicit-state checker
Rumur. Each model is run at the smallest size at which requests collide.
``make -C model`` (or ``make model`` from the top) generates, compiles and runs
every configuration under ``build/model/``, and fails when a check finds an
error, when a fault run is not caught, or when a run has no result within
300 s on four threads. The checker's C output is compiled with ``-O2
-mcx16``. Idle fields are undefined in every state, so that equal states
compare equal.

Message model
-------------

The message model holds the caching agents, one bank and the pool, and the
channels between them. Agents and lines are scalarsets, so symmetric states
are explored once.

.. list-table::
   :header-rows: 1

   * - part
     - contents
   * - agents
     - copy (none, shared, owned), a data value, one request per line at a
       time, the agent rules of the interface document; an owner may store a
       new value at any time
   * - channels
     - requests, responses, snoops, acknowledgments and owner-to-requester
       data, each unordered; bank-to-pool operations and pool messages are
       first in, first out, as the relay is
   * - bank
     - directory entry in pointer or vector mode, the in-flight entries of
       each agent and line, the per-line queue of waiting requests in order of
       acceptance, the recall table
   * - pool
     - vectors with sharer bits and back-pointer, recall slots, watermark,
       refused-allocation flag, ``PR_WAKE``
   * - rest of the slice
     - other lines take vectors from the pool at any time, and their recall
       is answered at once and sends nothing to the modelled bank

The bank decides each request with the protocol table of the specification
in one step, so the bank pipeline is not part of this model. The ordering
rules 2 and 5 to 11 are modelled as stated, including the three exceptions of
rule 2. A request answered at once whose pool operation is still outstanding
(a third sharer, a joiner, a removal, a vector-mode hit) moves to a second
in-flight entry of its agent and line, because the agent can then send its
next request to the line. An operation short of a pool credit waits in its
entry.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - agents
     - 3
   * - lines
     - 1
   * - pointers
     - 2
   * - vectors
     - 1
   * - recall slots
     - 1
   * - pool operation queue
     - 2 (``PQ_CREDITS``)
   * - pool message queue
     - 3
   * - watermark
     - 0 or 1, changed by a configuration write at any time
   * - data values
     - 2 per line

The checks are these:

- at most one owner, and no shared copy beside an owner;
- every copy holds the latest stored value (the data check);
- the directory covers every copy, by a pointer, a vector bit, an
  allocation that the agent waits in, or a snoop in flight to it;
- an owner is the owner in the directory entry;
- a quiet pool holds exactly the vectors of vector-mode lines, and no vector
  is freed twice or used after it is freed;
- every message is expected by its receiver (a second response, a response
  without a request, an acknowledgment that no entry waits for, and a forward
  to an agent that owns nothing are errors);
- from every state, a state is reachable in which every request has completed
  and every in-flight entry is free (deadlock and livelock).

Order is checked through the data and ownership checks, since the bank
replays requests to a line in order of acceptance.

Pipeline model
--------------

The pipeline model runs one bank set cycle by cycle. Each clock edge moves
the pipeline one stage and applies the decision of cycle 4, with the SRAM,
the write buffer, the in-flight table and the recall table.

.. list-table::
   :header-rows: 1

   * - part
     - contents
   * - stages
     - cycle 2 (SRAM address), cycle 3 (SRAM read, merged with the write
       buffer), cycle 4 (decision)
   * - forwarding
     - the word written by a decision replaces that word in the lookup then in
       cycle 3
   * - write buffer
     - one image per word, written by every decision, drained to the SRAM in
       a cycle without a lookup
   * - in-flight table
     - ``INFLIGHT`` entries: waiting for an older request, waiting for a way,
       waiting for acknowledgments, or waiting for a free cycle to replay or
       write
   * - recall table
     - one recall of a shared line, which holds requests to the line and
       invalidates the way through the pipeline when the recall ends
   * - crossbar
     - dispatches any request in any cycle while the in-flight table has an
       entry for every lookup in flight, or leaves the cycle to the bank

The protocol table is applied in pointer mode (read shared, read own, and a
release that stands for evict clean and write back). A write that follows
acknowledgments or a recall enters the pipeline again, reads the current word
and writes it, as ordering rule 4 requires. A miss into a full set takes a
victim with the victim pointer, claims the way and writes the new line after
the victim's acknowledgments.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - agents
     - 2
   * - lines
     - 3
   * - ways
     - 2, in one SRAM word
   * - in-flight entries
     - 2
   * - recall slots
     - 1

The checks are these:

- every decision, replay and write sees exactly the current contents of
  the set (DR1 and DR3);
- the SRAM merged with the write buffer equals the reference contents after
  every cycle, so no update is lost;
- a claimed way still holds what its entry expects when the entry writes it
  (DR2 and DR3);
- no way is claimed by two entries or by an entry and the recall (DR2);
- no line is held in two ways;
- every waiting entry waits for acknowledgments, for a claimed way, for an
  older request to its line or for a free cycle, and none of these waits for
  another waiting entry, so the table cannot deadlock;
- every request is answered exactly once.

Relay model
-----------

The relay model follows a vector-mode hit from its dispatch to its response,
cycle by cycle, through the bank decision, the relay buffer of its bank, the
two lanes to the pool, the pool and the response merge. It holds no line
state. The pipeline model holds the set images of one bank and has no ports,
relay, pool or merge, and its state space is already too large for a
reachability check of completion, so the relay path is checked in a model of
its own.

A dispatch in cycle 0 is decided in cycle 4. A vector-mode hit then sends its
add-sharer from the bank output register, and the relay recognizes it as due
in its arrival register in cycle 6, where it takes a lane at once. The
crossbar holds back the port's dispatch in that cycle. The pool's answer
reaches the merge in cycle 8, and the response is on the port by cycle 13, in
the slot that the hold-back freed or earlier in another free slot. The model follows port 0 to its
responses and one bank, the own bank, with its relay buffer and credits in
full.

.. list-table::
   :header-rows: 1

   * - part
     - contents
   * - crossbar
     - port 0 dispatches to the own bank, to another bank or not at all in any
       cycle, except in the cycle of its due notice and to the own bank while
       the bank's relay stop is up; port 1 dispatches to the own bank in any
       cycle in which the stop is down and port 0 does not
   * - own bank
     - decision in cycle 4; a vector-mode hit sends its add-sharer at once, and
       in a cycle without one the bank may send another operation (a replayed
       or late add-sharer, a removal, an allocation, a free); each send takes a
       relay credit, and the credit count and its input register are modelled
   * - other banks
     - a vector-mode hit of port 0 sends its due add-sharer in cycle 4
   * - relay buffer
     - arrival register, the number of waiting operations, the owed credits,
       the credit register and the stop, with the rules of ``top_relay_buffer``
   * - lanes
     - a due add-sharer leaves in its arrival cycle; the own bank's other
       offer may leave in any cycle with a free lane, or wait
   * - pool
     - answers two cycles after the lane; may retry an add-sharer, which then
       sends no response
   * - merge, port 0
     - the dispatches of the last six cycles, which own the slots, and the due
       responses by age; a free slot goes to the oldest due response

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - ports
     - 2, of which port 0 is followed to its responses
   * - banks
     - 3, of which one is modelled in full
   * - lanes to the pool
     - 2
   * - relay credits per bank
     - 4 (``PQ_CREDITS``)
   * - relay buffer
     - arrival register and 8 waiting operations
   * - due queue
     - 4 responses
   * - bound
     - response within 13 cycles of acceptance

Three banks are the smallest number at which a due add-sharer meets two other
offers for the two lanes. Each cycle chooses port 0's target, a dispatch of
port 1 to the own bank, the outcome of each decision, the own bank's send, the
own bank's lane and a pool retry.

The checks are these:

- every due vector-mode hit of port 0 is answered within 13 cycles, that is,
  no due response of age 13 still waits;
- a dispatched request finds a relay credit at its decision
  (``credit_at_decision`` in the RTL);
- a due add-sharer leaves in its arrival cycle (``due_leaves_at_once``);
- the relay buffer has room for every arrival and covers every credit of the
  bank, and no more credits are owed than the bank holds
  (``queue_has_room``, ``buffer_covers_credits``, ``owed_in_range``);
- the due queue holds at most four responses (``due_queue_short``);
- every credit is with the bank, on its way back or owed.

Six cover properties must each be reached: a due response that waits for the
slot of its own hold-back and leaves at age 12, two due add-sharers in one
cycle, a due add-sharer that passes waiting operations, a decision with the
bank's last credit, the relay stop up with a decision on its way, and a full
relay buffer.

The following is abstracted:

- The waiting operations of a relay buffer are counted, not stored, and the own
  bank's offer may be passed over in any cycle. This stands for an add-sharer without
  room in the vector-response queue and for lost round-robin turns, so every
  drain that the relay can give is in the model, and more.
- The other banks hold a relay credit at each decision. The own bank is given
  every dispatch pattern and every drain that a bank can see, so its check
  covers them.
- Port 1's responses are not followed, since they behave as port 0's. Its due
  add-sharers in other banks take only lanes that the own bank's offer may
  also lose by choice.
- Responses other than due ones (other vector-hit responses, late responses)
  are not modelled. In the merge they take only free slots that no due
  response wants. The crossbar's hold-backs for them and for starvation leave
  more slots free, and a dispatch may be left out in any cycle, which also
  stands for an empty request queue, a missing response credit, a bank
  scheduler stop and ``pool_hold``.
- A retried due add-sharer leaves the due class, because its request is
  replayed and answered late.

The following is not checked: the fixed four cycles from dispatch to
decision, the pool's answer two cycles after the lane and the pairing of
``vrsp_due`` with the pool's lanes, which the model assumes; the latency of
non-due operations, the vector-response queue and its room check, late
responses and starvation; the fourth bank; reset. The model is written from
the rules of ``top_crossbar``, ``top_relay``, ``top_relay_buffer``,
``top_merge`` and ``bank_output``, and nothing checks that the RTL follows
them.

Four fault runs, listed under Runs, show that the checks fail on a wrong
relay, credit return, stop or merge priority.

The figures below are from ``make -C model BUILD=/var/cache/model-build``
with the five relay runs as its targets, on commit 6bb1f29 with four threads,
beside a release run of the sign-off command, so the times vary between
runs. The call took 4 minutes. An earlier call of ``make -C model`` with the
same model ran every configuration in 14.5 minutes with every expected
result. A fault run stops at its first error, so its count depends on the
order of the threads.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - ``relay``
     - 4,913,344
     - 102,256,236
     - 170 s
   * - ``relay-no-due-priority``
     - 1,077,102
     - 7,500,324
     - 12 s
   * - ``relay-late-credit``
     - 1,380
     - 1,381
     - under 1 s
   * - ``relay-no-stop``
     - 1,579,940
     - 15,663,212
     - 24 s
   * - ``relay-due-behind-vector``
     - 1,831,026
     - 17,415,689
     - 29 s

All six covers were reached in the ``relay`` run. A copy with ``RETRY`` set to
0, generated and run by hand with the same options in a scratch folder,
reached the same 4,913,344 states (79
million rules fired, 142 s), so pool retries lead to no state that the run
without them misses. The ``relay`` run takes more than half of the 300 s
limit, so following port 1 to its responses or a fourth bank in full would
need a further abstraction.

Vector mode and joiners
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 changes rule 2 for a read shared of a vector-mode line, and the
pipeline model above has no vector mode, so a second pipeline model holds the
case. It is the frozen model with ``eco/model_1.4.patch`` applied, and ``make
-C model`` builds it in a copy under ``build/model/release-1.4/``, never in
``model/``. The patch adds the following to the frozen model.

.. list-table::
   :header-rows: 1

   * - part
     - contents
   * - directory way
     - a vector-mode flag, and in vector mode the sharers are held by the pool
   * - waiting
     - a request that waits holds the entries that blocked it at its decision
       (``load_dep``) in place of the per-line queue, and is replayed when all
       of them have retired. A replay passes waiting entries, and a rank gives
       the order of acceptance of the live entries.
   * - allocation
     - a read shared of a shared line whose two pointers name other agents is
       answered at once and sends an allocation. The grant takes a free cycle
       and is applied through the decision, which writes the line in vector
       mode, and the entry retires.
   * - joiner
     - a read shared that finds only the allocation and other joiners ahead
       of it is answered at once and waits, silent, for them. After the grant
       it replays and only then sends its add-sharer, without a response.
   * - vector-mode hit
     - a read shared that hits a vector-mode line sends an add-sharer with a
       response and holds its entry until the pool replies
   * - bypass
     - a read shared, request or replay, that hits a vector-mode line with
       only add-sharers ahead of it is decided at once (``only_adds``)
   * - add-sharer
     - an entry whose add-sharer is at the pool, or a read shared of the line
       that waits or has been woken and waits to replay, joiners included
       (``entry_add_pending`` of release 1.4). A read shared of a vector-mode
       line only adds its agent, so it is counted before it is decided.
   * - pool
     - one queue of operations in order of arrival. An allocation writes the
       vector from the two pointers and the requester, an add-sharer sets its
       bit and answers its request if it has a response, and the reply
       reaches the entry in the same step.

The requests collide on one line. Five agents are the smallest number at
which two joiners wait at once (two pointers, the allocating agent and two
joiners), and four entries hold the allocation, two joiners and a waiting
read together.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - agents
     - 5
   * - lines
     - 1
   * - ways
     - 1
   * - pointers
     - 2
   * - in-flight entries
     - 4
   * - requests
     - read shared only (``READ_SHARED_ONLY``)
   * - recall slots
     - none (``RECALLS``)

Every check of the frozen model applies. The extension adds these:

- every waiting request waits only for older entries, except for an
  eviction, which waits for acknowledgments alone, so the waits cannot form
  a cycle;
- a read shared that hits a vector-mode line at its first decision waits
  only for a request that is not an add-sharer, which is the part of the
  vector-mode latency bound that the bank holds;
- every agent that was answered is listed, by a pointer or by its bit in the
  vector, once every entry has retired;
- a pool reply finds its entry waiting for it, no add-sharer reaches the pool
  before the grant, and a line takes one vector.

Four cover properties must each be reached: a read shared that joins the
allocation, a vector-mode hit decided while a joiner has not yet replayed, a
joiner's replay decided while a younger add-sharer is at the pool, and a
vector-mode hit that is decided at once while a read of its line that is not
a joiner waits. The covers of the frozen model that need a second line, a
victim or a recall are switched off by the size.

The fourth cover is the case that the count of waiting reads is for. A read
shared from an agent that a pointer already lists (one that used the data of
a read once, as rule 2 of the agent rules of the interface document allows)
finds the allocation in flight, cannot join, and waits for the allocation and
the joiners. A read from an agent that is not listed then cannot join either,
because a waiting entry that is not a joiner is ahead of it, and it waits as
well. A read shared that hits the line after the grant passes both.

Four fault runs show that the new checks fail on a wrong rule. With
``FAULT`` set to 5, a replay does not take the bypass, which is release
1.4's count of add-sharers without its change to the decision. A joiner's
replay then waits for a younger read, and the first check fails. With
``FAULT`` set to 6, only an add-sharer at the pool is counted and the bypass
is for requests alone, which is release 1.3's rule. A vector-mode hit decided
after the grant then waits for the joiner (review row DR41), and the second
check fails. With ``FAULT`` set to 8, a read shared that waits or replays is
counted only if it is a joiner, which was an earlier draft of release 1.4's
rule. Reads from listed agents then wait behind the allocation, a
vector-mode hit decided after the grant waits for them, and the second check
fails. With ``FAULT`` set to 7, the joiner's replay retires without its
add-sharer, and the third check fails. The checks of the pool's replies have
no fault run.

The late answer itself cannot be checked, because the model counts no cycles
after the decision and the pool replies after any number of steps. The second
check is the part of the bound that the bank decides, and the relay model
holds the 13 cycles from such a decision. The model is written from the terms
of release 1.4's change to ``bank_inflight`` and ``bank_decision``, and
nothing checks that the RTL follows it.

The figures below are from ``make -C model THREADS=4``, run in a worktree
at commit 810b43c with ``eco/model_1.4.patch`` and the new targets of
``model/Makefile`` in place before they were committed. The call ran every
configuration in 697 s with every expected result, the frozen ``pipeline``
run taking 72 s of it, beside other jobs on the machine, so the times vary
between runs. A fault run stops at its
first error, so its count depends on the order of the threads.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - ``pipeline-vector``
     - 4,586
     - 13,120
     - under 1 s
   * - ``pipeline-vector-replay-waits``
     - 587
     - 1,123
     - under 1 s
   * - ``pipeline-vector-joiner-blocks``
     - 187
     - 299
     - under 1 s
   * - ``pipeline-vector-lost-add``
     - 2,598
     - 5,528
     - under 1 s
   * - ``pipeline-vector-listed-blocks``
     - 445
     - 856
     - under 1 s

All four covers were reached. The following were generated from the same
patched copy and run by hand with the same options, outside ``make``.
Without symmetry reduction the ``pipeline-vector`` configuration has 459,487
states. With four agents it has 1,785 states and reaches the four covers. A
cover of two joiners waiting at once, added to a copy, is reached with five
agents and not with four. The patched model with the frozen model's
constants passed with 3,877,338 states (93 s), against 3,800,362 states for
the frozen model, since the dependencies and ranks of waiting entries are
stored. It fails as expected with ``FAULT`` set to 1, 2, 3 and 4, each with
the message of its fault run. A copy without the exception for evictions in
the first new check fails on the frozen model's constants: an older request
replays after a younger read has taken its line's way as a victim, and waits
for that eviction.

The model leaves out the following:

- read own and release, so there is no invalidate-all, remove-sharer or
  free, and the line never leaves vector mode;
- the recall, with the retry of an add-sharer and the replay of a joiner as a
  read after it (rules 8 and 9), and the recall hold of an entry
  (``hold``), which the RTL leaves out of the count of add-sharers;
- pool refusal, ``PR_WAKE`` and pool credits, and with them an entry that
  waits for ``PR_WAKE`` (``wait_wake``). The pool takes each operation at any
  later step, and its reply reaches the bank at once;
- a second line, victims and a second way;
- a second entry of one agent and line: an agent sends its next request to
  the line only after its entry has retired, so an agent that was answered
  as a joiner or allocating agent sends nothing more while its entry lives;
- the cycle of the allocation's retirement after the grant and the cycle of
  the joiner's wake, which are folded into the step that applies the grant;
- a read shared in other states than waiting, replaying or at the pool,
  which the RTL's term also counts. A read shared of a vector-mode line takes
  no other state in the model, because the add-sharer retires with the
  pool's reply.

The message model holds the recall but keeps rule 2 as the specification
states it up to release 1.3, with a vector-mode read shared passing only
add-sharers at the pool. The
wider count together with a recall is therefore checked in neither model.

Decisions
---------

The specification leaves the following open, and the models take the reading
given here.

.. list-table::
   :header-rows: 1

   * - subject
     - reading in the models
   * - an invalidate reaching an agent whose read shared is outstanding
     - acknowledged at once, and the data of that read is used once and not
       kept (see the findings)
   * - data of a forward shared
     - the owner's acknowledgment carries the data to the home agent, since
       later readers of the shared line read memory
   * - data of a write back
     - written to memory only when the write back changes the entry
   * - how long a forward is held
     - until both the response and the forwarded data of the agent's read have
       arrived
   * - the match in cycle 2
     - the decision in cycle 4 sees every in-flight entry and recall as they
       stand in that cycle, which is what the cycle 2 match with the requests
       in cycles 3 and 4 must deliver
   * - cycle 1
     - folded into cycle 2, as the input register adds no choice
   * - an eviction's requester
     - sends its next request to the line only after the eviction has ended
   * - a remove reaching zero
     - "another request to the line waiting" means any unanswered request to
       the line, and any other pool operation of the line outstanding

Left out
--------

The message model has no victim eviction, no miss hints, no error statuses
and no parity. Two lines with three agents were run and passed 13 million
states without an error in 300 s but did not finish, so the second line is
replaced by vectors that other lines take and give back. Four agents with two
pointers were not run for the same reason, and the joiner case is reached
with one pointer instead. The pipeline model has no vector mode and no pool
operations: a pool reply is a write after an external event, as an
acknowledgment is, and the recall stands for the recall of a vector-mode
line. The pipeline model therefore does not hold the decision's vector-mode
read (``op_vector_read``) or a grant of the same line in the cycle before it,
so the fault of review row DR33 and its fix in release 1.3 are outside it;
the bench's grant round and ``make vector-window`` test them instead. The
patched copy of release 1.4 (section Vector mode and joiners) adds vector
mode, the allocation and joiners on one line, and leaves out what that
section lists. The
relay model has no line state and takes every vector-mode hit as decided in
cycle 4, so it does not hold that case either. A reachability check of
completion (``liveness``) in the pipeline
model did not finish within 300 s at 3.8 million states, so deadlock freedom
there rests on the waiting-cause check above.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - case
     - counterexample
     - smallest fix
   * - invalidate before data (DR14)
     - Agent 2's read shared is answered from memory. Agent 3's read own sends
       ``SNP_INVALIDATE`` to agent 2, which arrives first and is acknowledged
       at once, as the agent rules require. Agent 3 becomes owner and stores.
       Agent 2's response then arrives, and agent 2 keeps a stale copy that
       the directory does not list.
     - An agent that acknowledges ``SNP_INVALIDATE`` while its read shared of
       the line is outstanding uses the data of that read once and does not
       keep it. Holding the invalidate until the data arrives deadlocks
       instead: a sharer whose remove was retried by a recall reads again,
       its read waits for the recall, and the recall waits for the held
       invalidate.
   * - joiner under recall (rules 2 and 9)
     - Agent 1 holds the line. Agent 2's read shared is the sharer that needs
       a vector and is answered at once. Agent 0's read shared joins the
       waiting allocation and is answered at once. The grant is written and
       the joiner's add-sharer is sent, but a recall of the new vector starts
       first, so the add-sharer is retried. After the recall the bank replays
       agent 0's request as a read, which misses and answers agent 0 a second
       time. Without that response agent 0 would keep a copy that no
       directory state covers.
     - A retried add-sharer that was sent without a response is replayed
       after the recall as a read that sends no response and no hint, so the
       joiner becomes a pointer sharer of the line.
   * - write back that changes nothing
     - Owner 5 sends a write back. Agent 7's read own was accepted first and
       its forward is served from the data that owner 5 keeps. Agent 7 stores
       and writes back, and its write back is accepted before owner 5's.
       Owner 5's write back then changes nothing, and if the home agent
       writes its data, memory holds the old value for the next reader.
     - The home agent writes the data of a write back only when the
       directory acted on it. The response status does not say so, so the
       interface needs a way to tell the two ``ST_DONE`` cases apart.

The first and third findings are found by the model with the reading of the
interface document (fault runs 1 and 3 below), and the second by the
one-pointer configuration. No counterexample was found in the pipeline
model with the stalls and bypasses of the specification.

Runs
----

Every check is seen to fail on a model with one known fault, set by the
constant ``FAULT`` or ``POINTERS`` in a copy of the model.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - expected result
   * - ``messages``
     - none
     - no error
   * - ``pipeline``
     - none
     - no error
   * - ``relay``
     - none
     - no error
   * - ``messages-stale-copy``
     - an agent keeps the data of a read shared after an invalidate
     - the directory covers every copy, violated
   * - ``messages-held-invalidate``
     - an agent holds an invalidate while its read shared is outstanding
     - every request completes, violated
   * - ``messages-stale-write-back``
     - a write back that changes nothing writes memory
     - every copy holds the latest value, violated
   * - ``messages-joiner-recall``
     - one pointer, so that three agents reach a joiner
     - second response in flight, the open finding above
   * - ``pipeline-no-forward``
     - no forwarding from cycle 4 to cycle 3
     - a lookup missed an older update of its set
   * - ``pipeline-unclaimed-victim``
     - victim and free-way choice ignore claimed ways
     - no way is claimed twice, violated
   * - ``pipeline-stale-write``
     - a write after acknowledgments uses the word of its first lookup
     - the SRAM and the write buffer hold every update, violated
   * - ``pipeline-lost-wake``
     - a retirement does not replay reads waiting for a way
     - every waiting request has a cause, violated
   * - ``relay-no-due-priority``
     - due add-sharers rank with other add-sharers with a response, so two
       other banks can take both lanes
     - a due add-sharer leaves in its arrival cycle, violated
   * - ``relay-late-credit``
     - credits returned only as operations leave the relay
     - a dispatched request finds a relay credit at its decision, violated
   * - ``relay-no-stop``
     - no relay stop
     - a dispatched request finds a relay credit at its decision, violated
   * - ``relay-due-behind-vector``
     - other responses ahead of due responses in the merge
     - every due vector-mode hit is answered within 13 cycles, violated
   * - ``pipeline-vector``
     - release 1.4's patched copy, one line, five agents
     - no error, every cover reached
   * - ``pipeline-vector-replay-waits``
     - a replay does not take the vector-mode exception (``FAULT`` 5)
     - every waiting request waits only for older entries, violated
   * - ``pipeline-vector-joiner-blocks``
     - release 1.3's rule 2 (``FAULT`` 6)
     - a vector-mode hit waits only for a request that is not an
       add-sharer, violated
   * - ``pipeline-vector-lost-add``
     - the joiner's replay sends no add-sharer (``FAULT`` 7)
     - every answered sharer is listed once the entries retire, violated
   * - ``pipeline-vector-listed-blocks``
     - only joiners counted among the reads that wait (``FAULT`` 8)
     - a vector-mode hit waits only for a request that is not an
       add-sharer, violated
