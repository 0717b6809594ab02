betelgeuse-dir specification
============================

betelgeuse-dir is one slice of the sparse coherence directory in the home agent
of a chiplet server I/O die. The die carries 32 slices, which together track 48
caching agents on six compute chiplets. A slice receives requests on two ports,
looks each line up in one of four bank partitions, and answers with a response,
snoops to the agents and a miss hint to the memory controller's scheduler.
Lines with more than two sharers keep their sharers in a 48-bit vector taken
from a shared pool partition.

The slice runs on one clock of 1.25 ns (800 MHz) in ASAP7 and is built in two
levels: the top ``betelgeuse_dir`` holds four copies of the bank partition
``dir_bank`` (``u_bank0`` to ``u_bank3``), one pool partition ``dir_pool``
(``u_pool``) and its own logic. Ports, message formats and encodings are given
in the interface document; this document gives the behaviour behind them.

Directory entry
---------------

Each bank holds 256 sets of eight ways. A way is 64 bits, and each 128-bit
word of an SRAM holds two ways: SRAM *j* of a bank holds ways 2\ *j* (bits
[63:0]) and 2\ *j*\ +1 (bits [127:64]) of every set, so a lookup reads the
whole set from the four SRAMs at the set address. The SRAMs have no write
mask, so a write stores both ways of its word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:50]
     - unused, written as zero
   * - [49:18]
     - tag, line address bits [41:10]
   * - [17:16]
     - state: 0 invalid, 1 shared, 2 owned
   * - [15]
     - mode: 0 pointers, 1 vector
   * - [14:1]
     - payload: pointer mode {valid 0, agent 0, valid 1, agent 1}; vector mode
       the pool index in [10:1]
   * - [0]
     - parity, even over bits [63:1]

The owner of an owned line is pointer 0, with pointer 1 invalid. A shared line
in pointer mode has one or two valid pointers. A way whose state is invalid
ignores the other fields. An all-zero way is invalid with good parity, which
is what the clearing after reset writes.

The pool holds 1,024 vectors, index *i* in word *i* div 4 of SRAM *i* mod 4.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:62]
     - unused, written as zero
   * - [61:60]
     - back-pointer: bank
   * - [59:52]
     - back-pointer: set
   * - [51:49]
     - back-pointer: way
   * - [48:1]
     - sharer vector, bit *a* for agent *a*
   * - [0]
     - parity, even over bits [63:1]

Protocol table
--------------

The bank decides each lookup from the opcode, the agent *A* of the request and
the entry that it finds for its line. "Slotted" responses leave in the slot
that the crossbar reserved at dispatch; "late" ones leave after their snoops or
pool operation, in a free slot. A hint is sent for every read whose line has no
entry, together with the decision that allocates its way.

.. list-table::
   :header-rows: 1

   * - request
     - entry found
     - next entry
     - snoops and pool operations
     - response
   * - read shared
     - none
     - shared, pointer 0 = *A*
     - hint; victim eviction if the set is full
     - ``ST_SHARED_MEM``, slotted
   * - read shared
     - shared, pointers, *A* listed
     - unchanged
     - none
     - ``ST_SHARED_MEM``, slotted
   * - read shared
     - shared, pointers, a pointer free
     - *A* added
     - none
     - ``ST_SHARED_MEM``, slotted
   * - read shared
     - shared, two pointers, *A* not listed
     - vector mode once the allocation is granted
     - allocate with the three sharers
     - ``ST_SHARED_MEM``, slotted
   * - read shared
     - shared, vector
     - unchanged
     - add-sharer *A*, answered by the pool
     - ``ST_SHARED_MEM`` from the pool (vector-mode hit)
   * - read shared
     - owned by *A*
     - unchanged
     - none
     - ``ST_DONE``, slotted
   * - read shared
     - owned by *B*
     - shared, pointers *B* and *A*
     - forward shared to *B*
     - ``ST_SHARED_FWD``, source *B*, late
   * - read own
     - none
     - owned by *A*
     - hint; victim eviction if the set is full
     - ``ST_OWN_MEM``, slotted
   * - read own
     - shared, pointers, no sharer but *A*
     - owned by *A*
     - none
     - ``ST_OWN_MEM``, slotted
   * - read own
     - shared, pointers, other sharers
     - owned by *A* once all acknowledge
     - invalidate each other sharer
     - ``ST_OWN_MEM``, late
   * - read own
     - shared, vector
     - owned by *A*, pointer mode, once the pool reports done
     - invalidate-all except *A*; the pool frees the vector
     - ``ST_OWN_MEM``, late
   * - read own
     - owned by *A*
     - unchanged
     - none
     - ``ST_DONE``, slotted
   * - read own
     - owned by *B*
     - owned by *A*
     - forward own to *B*
     - ``ST_OWN_FWD``, source *B*, late
   * - evict clean or write back
     - none
     - unchanged
     - none
     - ``ST_DONE``, slotted (``ST_DONE_STALE`` for a write back)
   * - evict clean or write back
     - shared, pointers
     - *A*'s pointer cleared if listed; invalid when none is left
     - none
     - ``ST_DONE``, slotted (``ST_DONE_STALE`` for a write back)
   * - evict clean or write back
     - shared, vector
     - unchanged; invalid and the vector freed when the count reaches zero
     - remove-sharer *A*
     - ``ST_DONE``, slotted (``ST_DONE_STALE`` for a write back)
   * - evict clean or write back
     - owned by *A*
     - invalid
     - none
     - ``ST_DONE``, slotted
   * - evict clean or write back
     - owned by *B*
     - unchanged
     - none
     - ``ST_DONE``, slotted (``ST_DONE_STALE`` for a write back)
   * - illegal opcode
     - any
     - unchanged
     - none
     - ``ST_ERR_OPCODE``, slotted
   * - agent above 47
     - any
     - unchanged
     - none
     - ``ST_ERR_AGENT``, slotted
   * - any legal request
     - a way of the set fails parity
     - unchanged
     - none
     - ``ST_ERR_PARITY``, slotted

A configuration write goes to the pool, which answers it with ``ST_DONE``,
``ST_ERR_AGENT`` or ``ST_ERR_CONFIG`` in the slot of cycle 7.

A request that must wait (rules 2, 3 and 8 below) takes an in-flight entry,
and is decided by the table when it is replayed. Its response is then late.

Victim choice
-------------

A read that finds no entry takes the lowest-numbered invalid way that no
in-flight entry and no older request in the pipeline has claimed. When there
is none, it takes as victim the first valid, unclaimed way counting up from
the bank's victim pointer, which then moves one past the chosen way. The
pointer is way 0 after reset. When no way is unclaimed, the read waits until
an in-flight entry of its set retires.

The victim's sharers are invalidated before the new entry is written: each
pointer sharer of a shared victim receives ``SNP_INVALIDATE``, the owner of
an owned victim ``SNP_INVALIDATE_OWNER``, and a vector-mode victim is sent to
the pool as an invalidate-all with no exception. The in-flight entry holds both
line addresses until the new entry is written, so requests to either line
wait. The read itself is answered at once, with its hint.

Ordering rules and hazards
--------------------------

1. A younger lookup sees every older request to its bank. The match in cycle
   2 covers the in-flight table, the write buffer and the requests in cycles 3
   and 4, and each decision forwards its new word to the lookup behind it.
2. A request to a line with an in-flight entry takes an entry of its own and
   waits, and is replayed when the older entry retires, so requests to one
   line complete in order of acceptance. A new request that the table answers
   with an error status does not wait, and is answered in its slot also when
   its line has an in-flight entry. Two further exceptions hold.

   A read shared that finds its line waiting for an allocation that it would
   join (a joiner) is answered at once as a plain hit and keeps its agent in
   its own in-flight entry. Once the grant is written, the joiner is replayed
   and sends its add-sharer, with no response from the pool.

   Add-sharers of one line commute, since each sets one agent's bit in the
   same vector. A vector-mode read shared, a new request or a replay, does not
   wait for entries of its line that only add a sharer: an add-sharer queued
   for or waiting on the pool, a read shared that waits or replays, and a
   joiner until its add-sharer is answered. Likewise a remove-sharer that
   waits only for the pool does not block a later remove of the same line. A
   read shared decided after the grant and the joiner's replay therefore wait
   for neither each other nor a stream of later reads, and their add-sharers
   reach the pool in either order. Either order leaves both agents in the
   vector. Every request that changes the vector in another way (a remove, a
   read own, an evict) waits for both entries, and a recall holds both and
   replays them after its end (rule 9), so the sharers stay covered and no
   request waits for a younger one.
3. Victim and free-way choice skip every way that an in-flight entry or an
   older request in the pipeline has claimed. A read that finds no way free
   waits.
4. A write that follows acknowledgments or a pool reply reads the current word
   first. A write copies the other way of the word exactly as read, parity
   included. Parity is checked on every way of every read.
5. A write back or an evict clean from the owner invalidates the line; from a
   listed sharer it clears that sharer's pointer or vector bit. From any
   other agent it is answered and changes nothing. Neither ever allocates an
   entry.
6. A remove-sharer reply carries the remaining sharer count. At zero the pool
   keeps the vector. The bank then invalidates the entry and sends a free
   operation for the vector, unless another request to the line is waiting
   or has a pool operation outstanding, in which case both stay. Read own of a
   vector-mode line invalidates every sharer but the requester, the pool
   frees the vector when every acknowledgment is in, and the line becomes
   owned in pointer mode.
7. An allocation that finds the pool empty, or an invalidate-all that finds no
   free recall slot or finds its vector under recall, is answered with retry.
   It waits in its in-flight entry until the pool broadcasts ``PR_WAKE`` or
   the recall of its line ends. No operation ever waits at the pool's input.
8. When the free vectors plus those being recalled fall below the watermark,
   or an allocation was refused since the last recall began, and a recall
   slot is free, the pool recalls the vector under its victim hand. The hand
   skips free vectors, vectors with a pool operation in progress and vectors
   whose count has reached zero. The pool sends ``PR_RECALL_BLOCK`` to the
   owning bank, which holds requests to that line and answers with the tag
   once every operation it sent for that vector has been answered. The answer
   lands in a register of its recall slot, so it needs no credit. The engine
   then invalidates every sharer in the vector, counts acknowledgments, frees
   the vector and sends ``PR_RECALL_DONE``, on which the bank invalidates the
   entry. A vector is freed exactly once. While a recall is due, the hand moves
   on by one vector in each cycle in which it skips one and takes two cycles
   for a vector that it reads, longer while the SRAM serves other work. No
   bound is set on the start of a recall after a watermark write, nor on the
   engine's pace, which sends at most one invalidate a cycle and only while it
   holds a snoop credit.
9. An add-sharer or remove-sharer that arrives for a vector under recall is
   answered with retry. A read is then replayed after the recall, when the
   line is a miss; a remove retires, since the recall invalidates every
   sharer. An add-sharer that was sent without a response (the deferred one
   of rule 2) is replayed as a read that sends no response and no hint, so
   that the entry written after the recall lists the agent that already
   holds the data. A retried victim invalidation resumes only the eviction.
   Requests of one line that the recall retried replay in their order of
   acceptance, so the oldest takes the miss and its hint. A recall whose
   block arrives between the add-sharers of two reads shared that passed
   each other (rule 2) retries only the later add-sharer, so an older read
   can take the miss and its hint after a younger one was added to the
   recalled vector. Every request gets exactly one response and at most one
   miss hint.
10. Pool messages, recall blocks and acknowledgments are taken in every cycle.
    A bank operation short of a pool credit waits in its in-flight entry and
    never stalls the pipeline.
11. Agents obey the agent rules of the interface document: a sharer
    acknowledges an invalidate at once, an agent with a read outstanding
    holds a forward or an owner invalidate for that line until its data has
    arrived, and an agent that acknowledged an invalidate while its read
    shared was outstanding uses that read's data once and keeps no copy.
12. After reset every bank clears its SRAMs in 256 cycles. No port returns a
    credit until the clearing ends.

A bank answers a recall block at once for a vector that none of its
operations uses. It holds requests to the blocked way from the cycle in which
the block reaches its input register; a request already past cycle 2 then
may still send an operation for the vector, which the pool answers with
retry.

Pool operations
---------------

.. list-table::
   :header-rows: 1

   * - operation
     - fields used
     - pool action
     - reply to the bank
   * - allocate
     - entry, way, line address (bank and set), three agents
     - takes a ready free index, writes the vector and back-pointer
     - ``PR_GRANT`` with the index, or ``PR_ALLOC_RETRY`` when none is free
   * - add-sharer
     - entry, index, agent, and for a response transaction ID, port and
       ``respond``
     - sets the agent's bit; with ``respond`` sends ``ST_SHARED_MEM`` on the
       vector response lane of the port
     - ``PR_ADD_DONE``, or ``PR_ADD_RETRY`` for a vector under recall (no
       response then)
   * - remove-sharer
     - entry, index, agent
     - clears the agent's bit, counts the rest
     - ``PR_REMOVE_DONE`` with the count, or ``PR_REMOVE_RETRY``
   * - invalidate-all
     - entry, index, agent (the exception, or ``AGENT_NONE``), line address,
       transaction ID
     - takes a recall slot, sends ``SNP_INVALIDATE`` to every set bit but the
       exception, counts acknowledgments, frees the vector
     - ``PR_INVALIDATE_DONE``, or ``PR_INVALIDATE_RETRY``
   * - free
     - index
     - frees a vector whose count is zero
     - none

Operations for one vector take effect in their order of arrival. The add-sharer
reply and its response leave the pool's output registers in the cycle after the
operation reaches the pool's input register. The per-SRAM update queue holds
the sharer-bit changes until the SRAM port is free, and forwards its contents
to later reads of that vector. When any update queue has room only for the
operations that dispatches already in flight can bring, ``pool_hold`` stops
dispatches to the banks, so that every accepted vector-mode hit finds room. A
pool word that fails its parity check is taken as having every agent's bit set:
invalidations then reach every possible sharer, and a remove-sharer reports a
count of 47.

An addition at the head of an update queue is merged with the addition behind
it when both are for the same vector, and the two are applied with one read and
one write of the word. Additions to one vector that arrive one a cycle, while
no other operation uses that SRAM, therefore never occupy more than three
entries of the queue, and a stream of vector-mode hits on one line never
raises ``pool_hold``. Without the merge, each addition would take a read and a
write, and six additions in consecutive cycles would fill the four entries at
which ``pool_hold`` rises.

The allocator keeps a ready free index for each of the four SRAMs, so
allocations in consecutive cycles, or two in one cycle, receive different
vectors. Two allocations in one cycle take vectors in different SRAMs. The
SRAM that is tried first moves on by one in every cycle with a grant, so
allocations in consecutive cycles can take vectors of one SRAM (four
allocations accepted within two cycles were given vectors 0, 1, 5 and 2). The pool's ``PR_WAKE`` follows every cycle in
which a vector or a recall slot was freed, and reaches each bank after any
retry that the pool sent to it earlier.

Acceptance, pipeline and latency
--------------------------------

Requests enter on the ports whenever the sender holds a credit, and wait in
order in their ingress queue. A request is accepted when the crossbar takes it
from the queue and dispatches it; its credit pulse leaves in that cycle. Two
requests are accepted per cycle when the two queue heads go to different
destinations, and the older goes first when they clash. A hit is a lookup that
finds the line and needs no snoop.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - dispatch (acceptance) to the channel register of the bank
   * - 1
     - bank input register
   * - 2
     - match against the in-flight table, the write buffer and older requests;
       SRAM address
   * - 3
     - SRAM read, tag compare and hit select
   * - 4
     - decision, response formed, bank output register
   * - 5
     - channel register
   * - 6
     - response merge to the port register
   * - 7
     - response valid on ``rsp0`` or ``rsp1``

A plain hit answers in 7 cycles, inside the bound of 8. A response leaves on
the port of its request. A vector-mode hit sends its add-sharer from the bank
output register (loaded at the end of cycle 4), which passes the relay's
arrival register (end of cycle 5) and the pool input register (end of cycle
6); the pool answers at the end of cycle 7 and the response merge beside it
can place the response from cycle 9. The bank's vector-hit notice reaches the
crossbar in cycle 6, which holds back that cycle's dispatch of the port and so
frees the slot of cycle 13. A vector-mode hit therefore answers within 13
cycles, inside the bound of 14.

A hit counts as vector-mode for the decision in cycle 4, and sends its
add-sharer from the bank output register, when its request or replay is a read
shared and either the entry read in cycle 3 is in vector mode or the decision
one cycle ahead applies the pool grant of the same line (same set and tag). A
grant always writes its line in vector mode. A grant decided two cycles ahead
reaches the hit through the last-write merge of cycle 3, so the entry read
already holds it. A grant decided one cycle ahead is written only at the end
of the hit's cycle 3, too late for the read, so the hit takes vector mode from
the grant itself (``op_vector_read`` in ``rtl/bank_lookup.sv``). Add-sharers
of one line therefore reach the pool in the order of their decisions, as rule
2 of the ordering rules requires, and none passes an older one.

The top keeps these 13 cycles for every vector-mode hit that its bank decides
in cycle 4, called a due hit. The relay keeps the port, agent and transaction
ID of each request dispatched to a bank for five cycles, and an add-sharer with
a response that arrives from that bank five cycles after its request's
dispatch, with the same three fields, is due. Each step of a due hit is held
as the table gives.

.. list-table::
   :header-rows: 1

   * - step of a due hit
     - held by
   * - add-sharer sent from the bank output register in cycle 4
     - a relay credit of the bank, which the relay stop keeps free for every
       dispatched request (below)
   * - arrival register to the pool input register in cycle 6
     - due add-sharers leave the relay ahead of every other operation. At
       most two are due in a cycle, from different banks and ports, because
       the crossbar dispatches at most two requests a cycle, one a port, to
       different targets, and the relay has two lanes
   * - pool answer in cycle 7
     - the pool answers in the cycle after the operation reaches its input
       register, whatever its update queues hold
   * - room for the response
     - due responses have a queue of their own in the merge for each port,
       which holds at most four, since each arrives in cycle 8 of its hit and
       leaves by cycle 12
   * - hold-back in cycle 6
     - a due notice holds back its port's dispatch in its own cycle. Other
       notices are held back in the next cycles without a due notice, and the
       starvation hold-back only in a cycle without either
   * - response slot of cycle 13
     - due responses take free slots ahead of every other response, in order
       of arrival, which is the order of their hold-backs. Each arrives four
       cycles before the slot that its own hold-back freed, so every earlier
       due response has left by then and it leaves in that slot at the latest

No other traffic delays a due hit: replays, removals, allocations,
invalidate-alls, frees and the operations of a recall wait behind due
add-sharers, and take only slots that no due response waits for. A due
add-sharer therefore never waits in the relay, and every vector-mode hit that
its bank decides in cycle 4 answers within 13 cycles, whatever the ports send.
A due add-sharer passes only operations of other lines or an add-sharer
without a response of its own line (a joiner's, sent or still to be sent),
which adds another agent to the same vector, because the bank holds a later
request to a line behind every other unanswered pool operation of that line
(rule 2). Over any *n* cycles the due
add-sharers take at most *n* + 6 of the relay's 2\ *n* lane slots, because each
due hit also costs its port the dispatch that its notice holds back. The
other operations wait for the remaining slots, which the relay gives round
robin over the banks, vector-mode hits first, and each bank's in order of
arrival.

Two kinds of vector-mode hit are not due, and both answer late, as a request
that must wait does (section Protocol table). A request that waited in its
bank (rules 2, 3 and 8) sends its add-sharer when its replay is decided, and
an add-sharer that the pool retries for a vector under recall is replayed
after the recall (rule 9), when its line no longer holds the vector. An
add-sharer of these leaves the relay after due ones and ahead of other
operations, while the 8-entry queue of the merge's other vector responses for
its port has room for it and for those already on the way. Its notice holds
back a later dispatch of its port, and its response takes a free slot after
the due responses and before late ones. The bound of 14 cycles applies to
every request that its bank decides in cycle 4; a line that a recall touches
can turn such a request into a replayed one.

Each bank holds ``PQ_CREDITS`` (4) relay credits. A credit spent in cycle
*s* is ready at the bank again in cycle *s*\ +4 when the relay returns it as
the operation arrives, so three are in flight while a bank sends in every
cycle and the fourth covers its next decision. Each relay buffer holds eight
operations of its bank, in the arrival register and a queue behind it. The
relay returns a credit as an operation arrives while the buffer can still take
every operation that the bank could send with the credits it then holds, and
otherwise as operations leave. It raises its relay stop for the bank while
more than one operation waits in the buffer after the cycle's departures, or
while a credit is owed. A request dispatched in the next cycle is decided four
cycles later. The waiting operations grow by one a cycle at most, so at most
four wait when the credits for that decision are returned, all of them are
returned at once, and the bank holds a credit for the request's add-sharer.

The crossbar dispatches to a bank only while it holds no ``sched_stop``, no
``sched_free`` of the current cycle, no ``pool_hold`` and no relay stop, and
on a port only while that port's response credits cover every response of the
port still in flight. A response that has waited 16 cycles for a slot makes
the crossbar hold back one dispatch of its port. No bound is set on the whole
wait of a late response, nor on the cycle in which it leaves after its last
acknowledgment.

A bank raises ``sched_stop`` early enough that every dispatch finds an
in-flight entry and a place in the write buffer. The write buffer holds 8
words. A decision that changes an entry writes its word there at the end of
cycle 4, and the buffer writes one word to the SRAM in each cycle in which no
lookup presents its address (cycle 2). A request holds an in-flight entry
while it waits (rules 2, 3 and 8) and while a pool operation that it sent,
other than free, is unanswered, so a vector-mode hit holds one until its
``PR_ADD_DONE`` returns. The stop that a bank computes in cycle *k* holds back
the dispatch of cycle *k*\ +2, so four dispatches are not yet counted by it:
those of cycles *k*\ -1 to *k*\ +2. The bank raises the stop when its entries in
use, plus the requests in cycles 2 to 4, plus four, exceed ``INFLIGHT``, or when
its buffered words, plus the lookups in cycles 2 to 4, plus four, exceed 8.

A bank raises ``sched_free`` when its buffered words, waiting replays and
applies, waiting recall operation and waiting late response outnumber the
cycles without a lookup among cycles 2 to 4 and the next cycle, by more than
the ``sched_free`` pulses of the last three cycles. A bank that receives a
writing lookup every other cycle therefore asks for no free cycle, and two
ports whose heads alternate between two banks each are accepted in every
cycle.

Reset
-----

``rst_n`` is synchronized by two flops and then reaches every partition and
the top's own registers through the same number of register stages. While
reset is asserted every register of the slice returns to its reset value in
one edge, and every valid and credit output is low. After the synchronized
reset ends, each bank writes zeros to all 256 words of its four SRAMs and the
pool writes zeros to its four, in 256 cycles; then ``init_done`` rises. When
all five partitions report it, the top sends eight credit pulses on each
request port and ``ACK_CREDITS`` on ``ack_credit``, one a cycle. The watermark
returns to 8 and every vector to free.

Sizes and margins
-----------------

The plan sizes the slice at 116,000 cells and 20 SRAMs. The first synthesis of
the complete RTL gave the counts below (run record ``inflight_sizing``).

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed (scan flops, buffers, taps)
   * - ``dir_bank`` (``INFLIGHT`` 8), each of four
     - 21,000
     - 22,086
     - 26,336
   * - ``dir_pool``
     - 20,000
     - 28,055
     - 32,354
   * - ``betelgeuse_dir`` own logic
     - 12,000
     - 19,369
     - 31,693

``INFLIGHT`` is 8, the value of its range nearest the bank's estimate; each
entry costs about 1,200 cells, because every entry's line address is matched
against each lookup in cycle 2 and against the other entries at retirement.
The pool's 1,024-bit free map, eight recall slots and 80 update-queue entries,
and the top's two eight-entry ingress queues, channel registers, relay buffers
and merge queues, account for their excess over the plan; no logic serves a
size.

Each update queue holds 20 entries. The crossbar sees ``pool_hold`` two cycles
after the pool loads it and a dispatch reaches the pool input six cycles
after the crossbar's decision, so up to 2 x 8 = 16 operations can still
arrive when it rises, and four more keep the SRAM busy while a read and a
write of one word take two cycles. ``pool_hold`` therefore rises at four
occupied entries.

Each relay buffer holds eight operations of its bank. A bank holds four
credits, so eight let the relay return every credit as its operation arrives
while up to four operations wait, which the relay stop needs (section
Acceptance, pipeline and latency). The top's own scan chains grow to 24 for
the relay's buffers, since no chain holds more than 500 flops.

A bank is 117.29 by 126.63 um: four SRAMs of 16.72 by 84 um in two facing
pairs around 20 um channels with 2 um halos make the 117.29 um width, and the
strip above them takes the remaining cells at 54% utilization. The pool is
97.31 by 136.89 um with 10 um channels at 52%. The top is an L whose spine
carries the routes to banks 2 and 3 and the crossing over bank 0 to bank 1.
The floorplan document derives the outlines and gives the top's size
(sections Top level and Routing), the constraints document gives the
partitions' port budgets, and the whole sign-off record gives the placed cell
counts of every level.
