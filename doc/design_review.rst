Design review
=============

The plan was reviewed before design work from three sides: ordinary
operation, limits and errors, and the budgets. Every finding below comes with
a case that fails on the plan as it was first written. The fix is the one now
in the specification, and the last column names the top-level testbench run
(``+test=NAME``) or the flow check that covers it. Findings DR1 to DR23 come
from the first review, DR24 to DR29 from a second review of the plan. All six
of the second review's cases hold for the plan as written and are fixed in the
specification. DR30 and DR31 come from a review of release 1.0, whose bench
never raised ``pool_hold`` at the top and never loaded the relay from all
banks at once. DR32 comes from the same load with more removals and recalls,
and is a fault of the bench model, not of the design. DR33 was found by
tracing hits that the relay backlog round leaves unchecked, was open in
release 1.2, whose RTL and partitions are frozen, and is closed by the ECO of
release 1.3. DR34 to DR39 come from a review of the plan of the lower spine of
release 1.2 against the requirements and the measurements of release 1.1 and
of the trial layouts, made before the layout change was committed. ER1 to ER5
come from a review of the plan of the ECO of release 1.3, made before it was
carried out, and DR40 to DR42 from a review of the fix itself, which worked
the grant cases, recalls, replays, errors, reset and scan through the patched
RTL and ran 92 bench runs with a monitor on both RTL trees. ER6 to ER10 come
from a review of the plan of the second ECO, of release 1.4, and DR43 to
DR46 from a review of its fix, which worked eight groups of cases (reads one
to seven cycles after the grant, the joiner's replay, streams of reads, two
joiners and retries, removes and evicts, recalls and read own, a full
in-flight table, reset) through the patched RTL with directed runs and a
trace on release 1.3's RTL and on the fix. DR47 and DR48 were found on
release 1.4 by sustained writing lookups and by a recall that retries reads
in flight, and are closed by the ECO of release 1.5.

The testbench checks every response, snoop and miss hint against its
reference model in every run, so the runs named below add the sequence that
provokes each case and the check that the sequence reached it. Latency bounds
are checked on every hit whose line has no older request still waiting, and no
bound is applied to a request that meets a line a recall may have touched.
Where the message model or the pipeline model of the protocol models covers a
finding, the last column names the model and the fault run that shows the
case (Protocol models, Runs).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - serious
     - Read shared of two lines held in the two ways of one SRAM word reach a
       bank one cycle apart, and the second write drops the first sharer. Two
       misses one cycle apart take the same free way. A read own and a read
       shared of one line are both granted.
     - The cycle 2 match covers the requests in cycles 3 and 4, and each
       decision forwards its new word to the lookup behind it
       (Specification, Ordering rules and hazards, rule 1).
     - ``races``: each of the three cases at spacings of 1, 2 and 3 cycles,
       then a read own of each line whose snoops must name every sharer. The
       run fails unless the credit pulses show each pair accepted exactly that
       many cycles apart. Pipeline model, fault run ``pipeline-no-forward``.
   * - DR2
     - serious
     - A miss picks a way whose line has a read own waiting for
       acknowledgments. Two misses into one full set pick the same victim.
     - Victim and free-way choice skip claimed ways, and a miss with no way
       free waits (rule 3).
     - ``races``: two misses into a full set accepted 1, 2 and 10 cycles
       apart, each victim evicted once, and a miss into a full set while slow
       read owns claim its ways, which must meet at least one claimed way (it
       meets four). Slow read owns cannot claim all eight ways, since the bank
       stops dispatches before its in-flight table is full, so ``recall``
       claims them with eight recalls whose acknowledgments are held, sends a
       miss and a read own into the set, and releases the acknowledgments 60
       cycles later. Pipeline model, fault run ``pipeline-unclaimed-victim``.
   * - DR3
     - serious
     - A victim way is under invalidation while a read shared of the other
       way of its word writes. The new line is written from the stale word
       and the new sharer is lost.
     - A write that follows acknowledgments or a pool reply reads the current
       word first (rule 4).
     - ``races``: six ways claimed, the victim's sharer acknowledges 60 cycles
       late, and a read shared writes the other way of the word meanwhile (it
       must be accepted before the acknowledgment, and is accepted 4 cycles
       after the invalidate); read owns of both lines then check their sharers.
       Pipeline model, fault run ``pipeline-stale-write``.
   * - DR4
     - serious
     - With a channel register per partition a vector-mode hit answered in 16
       or 17 cycles. Two vector hits together collided on the relay.
     - One relay stage each way, the pool answers in one cycle, its reply goes
       straight to the response merge, and a held-back dispatch frees the
       slot.
     - ``vector``: pairs of vector hits dispatched together to two banks,
       each within 14, and the run fails unless all eight pairs are accepted
       in one cycle; figure ``vector_hit_latency`` in every run.
   * - DR5
     - serious
     - Hits measured from port capture answered in 9 or more cycles after a
       port clash, a hold-back or a queue backlog.
     - Acceptance is the dispatch, marked by the credit pulse. The crossbar
       owns every bank's lookup schedule. A plain hit answers in 7.
     - Figure ``hit_latency`` (bound 8) from the credit pulse in every run,
       among acknowledgments, replays and recalls in ``random`` and
       ``recall``.
   * - DR6
     - serious
     - A per-lookup credit loop gave one lookup per cycle, and random banks
       with head-of-line blocking gave 1.75.
     - No per-lookup credit loop. Throughput is stated for plain hits spread
       evenly over the banks.
     - ``workload``: figure ``lookups_per_kcycle`` (bound 2,000) and
       ``random_bank_lookups_per_kcycle`` beside it.
   * - DR7
     - serious
     - A raised watermark fills the eight recall slots, and an invalidate-all
       waiting for a slot at the pool input blocks the recall answers. An
       allocation waiting on an empty pool does the same.
     - Refused operations get retry and wait in their in-flight entry, recall
       answers land in per-slot registers, and no bank operation stalls the
       pipeline (rules 7, 8 and 10).
     - ``recall``: watermark 1,024 with a read own of a vector-mode line and
       slow acknowledgments; ``exhaust``: invalidate-alls and allocations with
       the pool empty, then 1,024 as watermark over about 800 vector-mode lines
       while vector-mode hits arrive. Every request must be answered within
       6,000 cycles. New vector-mode lines take the vectors that probes and
       recalls free before each step, and the run fails unless the pool is
       empty then, eight allocations wait in each bank when the first recall
       acknowledgment leaves, the allocations with the pool empty are followed
       by recalls, and the watermark of 1,024 recalls at least every vector in
       use (873 recalls of 826). Message model, whose completion check covers
       rules 7 and 10.
   * - DR8
     - serious
     - A miss whose vector-mode victim is under recall gets retry, and the
       replay sends a second response and a second hint.
     - A retried victim invalidation resumes only the eviction (rule 9).
     - ``recall``: a miss into a set of eight vector-mode lines accepted 0,
       3, 6 and 12 cycles after the watermark is written as 1,024 (checked
       from the credit pulses), and once after all eight recalls have sent
       their first invalidate. One response and
       at most one hint per request in every run. None of these sequences
       makes a recall retry the victim's invalidate-all. ``corners``: a miss
       whose vector-mode victim is recalled between the victim choice and its
       invalidate-all, so that the retried eviction resumes; one hint and one
       response per request. Each of four rounds reads the recall slot from
       the tracker of the recall's invalidates and the spacing of the
       vector-mode hit beside the miss from the credit pulses, and the run
       fails unless a round holds the invalidate-all with the recall in slot
       3 and the hit one cycle behind (three rounds do). The relay lane that
       the invalidate-all takes is not visible at the ports. Not in the
       models, which have no victim eviction of a vector-mode line.
   * - DR9
     - serious
     - The owner's write back crosses a forward own and, replayed later,
       invalidates the new owner. An evict clean crossing an invalidate
       clears the new owner's pointer.
     - A write back or evict clean acts only from the owner or a listed
       sharer, and neither allocates (rule 5).
     - ``races``: write back against forward own and forward shared, evict
       clean against invalidate and invalidate-all, each in both port orders
       at three spacings, then a read own whose snoops must name exactly the
       sharers left. The run fails unless both requests of each pair are
       accepted before either is answered. Message model (rule 5).
   * - DR10
     - serious
     - Eight readers of one vector-mode line serialize behind each other's
       pool round trip.
     - Add-sharer operations waiting only for the pool do not block later
       vector-mode reads (rule 2).
     - ``vector``: eight readers sent within eight cycles, each answered
       within 14. The bank's in-flight stop holds the last reader until the
       first pool answers return. The run fails unless exactly seven readers
       are accepted before the stop, and at least six of the seven later
       readers before the reader ahead of them is answered, both derived
       from the stop rule of Acceptance, pipeline and latency. Message model
       (rule 2).
   * - DR11
     - serious
     - All sharers of a vector-mode line evict and the empty vector stays
       allocated.
     - The remove reply carries the count, and at zero the vector is freed
       (rule 6).
     - ``vector`` and ``recall``: after the evicts, the free count is read
       through the watermark (no recall at the expected count, exactly one
       recall one above it). Message model, whose quiet pool must hold exactly
       the vectors of vector-mode lines.
   * - DR12
     - serious
     - The recall hand reaches a vector whose invalidate-all is running, and
       the vector is freed twice.
     - The hand skips vectors with an operation in progress (rule 8).
     - ``recall``: watermark 1,024 while a read own with slow acknowledgments
       runs, then the free count read through the watermark. A double free
       is not visible at the ports by other means. Message model, which
       checks that no vector is freed twice.
   * - DR13
     - serious
     - Four 84 um SRAMs cannot face the port edge of a 115 um bank.
     - Two facing pairs around logic channels, with halos.
     - Floorplan check of the layout flow (orientation, halos) and the placed
       layout picture.
   * - DR14
     - minor
     - An invalidate from a later read own reaches a reader before its data.
     - Agents hold forwards and owner invalidates while a read is
       outstanding and answer an invalidate at once. An agent whose read
       shared is overtaken by an invalidate uses that read's data once and
       keeps no copy (Interface, Agent rules).
     - ``races``: agent 2's read shared and agent 3's read own of one line at
       spacings of 0 to 3, with and without a sharer already listed, and
       agent 2's response held 40 cycles on its way to the agent. The run
       fails unless the invalidate reaches agent 2 before its data, agent 2
       keeps no copy, and the line's next read own sends no second
       invalidate to agent 2. ``random`` delays the responses of four agents
       by 4 to 40 cycles. The agent models obey the agent rules in every run,
       and their copies are checked at every grant. Message model, finding
       invalidate before data, fault runs ``messages-stale-copy`` and
       ``messages-held-invalidate``.
   * - DR15
     - minor
     - Two banks miss in one cycle, and the hint output has no flow control.
     - An eight-entry hint queue that drops the newest when full.
     - ``races``: 96 misses at two a cycle, then misses one every other cycle
       with no drop allowed. A missing hint fails unless the hint output was
       busy long enough for the queue to fill.
   * - DR16
     - minor
     - Two vector operations a cycle saturate the pool SRAMs.
     - A per-SRAM update queue, with ``pool_hold`` as back-pressure.
     - ``vector``: 400 cycles of vector-mode hits on four lines allocated to
       one pool SRAM. Then vector-mode hits on one line from port 0 while plain
       hits to the other banks fill port 1, for eight lines: each stream
       reaches six hits back to back, and port 1 must never stop, so no
       ``pool_hold`` rises (Specification, Pool operations). The lines are
       allocated one at a time and lie two in each pool SRAM because the
       first SRAM that the allocator tries moves on by one with every grant
       (Specification, Pool operations).
   * - DR17
     - minor
     - A forwarded read finds no free slot while both ports hit every cycle.
     - A response that has waited 16 cycles holds back one dispatch.
     - ``races``: a forwarded read among sustained hits on both ports,
       answered within 100 cycles.
   * - DR18
     - minor
     - A bad parity bit in one way is hidden when the other way is written.
     - The other way is copied as read, and parity is checked on every way.
     - ``parity``: the SRAM simulation models invert one stored bit at a
       given cycle (``+sram_flipN=CYCLE:WORD:BIT:PATH``). With a bit flipped
       in an empty way of set 72 of bank 0 and in the way of a line in set 73
       of bank 2, a pointer addition, a read own, an evict clean, the owner's
       write back, a miss and a repeated read shared of each set are answered
       ``ST_ERR_PARITY`` within 8 with no snoop or hint, an illegal opcode and
       a bad agent keep their own errors, the next set is unaffected, and
       both sets work again after a reset. With a bit flipped in every pool
       word, two vector-mode lines stay in vector mode after their three
       sharers evict, and their read owns invalidate every other agent (44
       and 47). The models have no parity.
   * - DR19
     - minor
     - A third sharer found in pointer mode had no bound.
     - It is answered as a plain hit, and the grant is written later.
     - ``vector`` and ``exhaust``: third sharer within 8, also with the pool
       empty.
   * - DR20
     - minor
     - Two allocations in consecutive cycles got the same index.
     - The allocator keeps a ready free index for each pool SRAM
       (Specification, Pool operations).
     - ``races``: four allocations in two cycles, which the run checks from
       the credit pulses, then a read own of each line whose snoops must name
       exactly its three sharers.
   * - DR21
     - minor
     - Waiters on one hot line fill the in-flight table, leaving no room for
       recall blocks.
     - Recall blocks use their own table, and the bank stops dispatches when
       entries run low.
     - ``recall``: after a reset, 24 read owns of one line with slow
       acknowledgments, and the watermark written as 1,024 once four of them
       are accepted, so that the bank's eight vectors are recalled at once.
       The run fails unless exactly eight read owns of the line, one for each
       in-flight entry, are accepted and not yet answered when the first
       recall shows, as the stop rule of Acceptance, pipeline and latency
       gives. Message model, which holds the recall table beside the
       in-flight entries.
   * - DR22
     - minor
     - The order of requests to one line from different ports was undefined.
     - Order across ports is free and order within a port is kept
       (Interface, Ordering and outcomes at the ports).
     - The reference model orders each line's requests by their credit
       pulses, so either order is accepted. ``races`` sends such pairs in the
       same cycle.
   * - DR23
     - minor
     - The outline arithmetic did not add up.
     - Restated.
     - Outline measured at RTL freeze.
   * - DR24
     - serious
     - Two sharers both send read own. The second holds the invalidate of the
       first while its own request waits behind it, so neither completes.
       The same happens when a recall meets a sharer whose read own waits.
     - A sharer acknowledges an invalidate at once, also with a read own
       outstanding (Interface, Agent rules, rule 1).
     - ``races``: both orders and three spacings, pointer and vector mode,
       each pair accepted before either is answered; ``recall``: a recall
       started beside a sharer's read own at six offsets, each after a reset
       so that the recall starts at once, and the run fails unless a recall
       invalidates the sharer while its read own waits (all six do). Each
       must complete within 6,000 cycles. Message model, fault run
       ``messages-held-invalidate``.
   * - DR25
     - serious
     - The last sharer of a vector evicts while another agent's read shared
       follows. The vector is freed under the waiting read, and a late evict
       clean from a non-sharer clears a bit of the reallocated vector.
     - At zero the pool keeps the vector, and the bank frees it only when no
       other request to the line waits or has a pool operation outstanding
       (Specification, Ordering rules and hazards, rule 6).
     - ``recall``: the following read must leave the line in vector mode,
       which the next read own shows by an invalidate to the reader from the
       pool; a non-sharer's evict and a new allocation in the same cycles,
       then the new vector's sharers checked through a read own and the free
       count. Message model (rule 6).
   * - DR26
     - serious
     - The owner's write back crosses a forward. The owner has dropped its
       data, or the write back clears the pointer of the agent that was
       forwarded to.
     - The owner keeps its data until the write back is answered, and the
       write back then clears only its own pointer. A write back from an agent
       that no longer owns the line is answered ``ST_DONE_STALE``, so that its
       data is dropped (Interface, Agent rules, rule 3, and Messages).
     - ``races``: write back behind a forward shared, answered
       ``ST_DONE_STALE``, with the line's next read own checked for the
       sharers left. A write back held 150 cycles while the next owner's read
       own is served from the kept data, in both port orders, once with the
       new owner's own write back accepted first: the stale write back is
       answered ``ST_DONE_STALE``, the new owner's ``ST_DONE``, and the line's
       next read own sends the old owner no further snoop. Message model,
       finding write back that changes nothing, fault run
       ``messages-stale-write-back``.
   * - DR27
     - serious
     - After reset the sender could not tell which credit pulses announce the
       queue and which mark acceptance.
     - No credit before clearing ends, then eight pulses per request port,
       and request n is accepted at pulse n+8 (Interface, Credits and reset).
     - ``reset``: exactly eight pulses per port and four acknowledgment
       credits, none within 256 cycles, and a request sent in the first
       cycle a credit allows accepted at the ninth pulse, after a reset in
       mid-traffic and one during clearing.
   * - DR28
     - serious
     - A fourth sharer right behind the third waited for the allocation and
       broke the hit bound, and with the pool empty it waited for a recall.
     - A read shared that would join a waiting allocation is answered at once
       as a plain hit (rule 2). If a recall retries its add-sharer, it is
       replayed without a response or hint (rule 9).
     - ``vector`` and ``exhaust``: third and fourth sharer each within 8,
       accepted one cycle apart in ``vector``.
       ``recall``: eight rounds after a reset, in which eight held recalls
       fill the recall slots and leave the pool's hand on the next vector
       granted, a third sharer and a joiner follow, and the first slot is
       released 0 to 14 cycles after the third sharer's acceptance. When the
       recall's invalidates skip the joiner, its add-sharer was retried, and
       the joiner must have had one response and no hint and must be
       invalidated by the bank at the line's next read own. The run fails
       unless some round retries the add-sharer (six of eight do). Message
       model, finding joiner under recall, fault run
       ``messages-joiner-recall``.
   * - DR29
     - serious
     - Sustained vector-mode hits whose vectors sit in one pool SRAM overflow
       its update queue, and accepted hits answer late.
     - ``pool_hold`` stops dispatches while an update queue can take only the
       operations already in flight, so every accepted vector-mode hit finds
       room (Specification, Pool operations).
     - ``vector``: every hit of the 400-cycle run within 14. The vectors are
       allocated one at a time, so they follow the allocator's order of
       Pool operations in the specification.
   * - DR30
     - moderate
     - No top run raised ``pool_hold`` where a check could see it, so the
       crossbar's stop on a full update queue was never judged at the level
       that owns it (the mutant ``~pool_hold`` stuck at 1 survived).
     - None needed in the design: ``pool_hold`` rises at four occupied entries
       of an update queue and stops dispatch (Specification, Pool operations).
     - ``vector``: six vector-mode lines in one pool SRAM loaded from one
       port, each port in turn; the other port must be stopped, the load
       port must take nothing while it is, every vector-mode hit must answer
       within 14 and the stopped port must take at least 8 requests after its
       last stop.
   * - DR31
     - serious
     - Vector-mode hits on all four banks from both ports in every cycle,
       mixed with removals and a recall, answer 15 and 16 cycles after
       acceptance: an add-sharer waits behind an older removal in its bank's
       relay buffer, beside add-sharers of two other banks one of which was
       replayed, or in its bank for a relay credit, and its response misses
       the slot that its hold-back freed.
     - Every add-sharer that its bank sends in its request's decision cycle
       is due: it leaves the relay first, its notice holds back the dispatch
       of its own cycle, its response has a queue of its own and the first
       free slots, and a relay stop keeps a credit for every dispatched
       request (Specification, Acceptance, pipeline and latency; commit
       5301d86).
     - ``corners``: 3,000 cycles of that load, every vector-mode hit within
       14, worst 13. ``make relay-seeds``: sixteen other seeds, all within
       14, worst 13; in CI and ``make signoff``. ``make relay-draw``: 64
       seeds with a third of the requests on the removal lines and a recall
       every 400 cycles, worst 13 (run record ``relay_backlog``).
   * - DR32
     - moderate
     - With two requests in five on the removal lines and a recall every 400
       cycles, a recall invalidates an agent whose evict clean was answered
       up to 563 cycles before, and the bench model fails the run: its
       remove-sharer met the recall and was retried, so the agent's bit
       stayed in the vector.
     - None in the design, which follows rules 8 and 9. The bench model
       checks every recall's invalidates against every agent ever listed on
       the line, and takes a read that a pending remove may hold as waiting
       (commits 9ce4445 and a86200f, run record ``relay_backlog``).
     - ``make relay-removals``: 18 seeds of that load, each reaching such an
       invalidate, outside CI; 600 seeds with the single recall window pass.
   * - DR33
     - serious
     - A vector-mode hit whose line has its grant applied in the cycle before
       its decision is decided in cycle 4 but leaves its add-sharer queued:
       the bank reads the entry as vector-mode only through the decision's
       patch, ``op_vector_read`` (from the cycle-3 set, which holds the write
       two operations ahead but not the decision in cycle 4) stays 0, so
       ``pool_direct`` does not send it. The add-sharer reaches the relay after
       its fifth cycle, is not due, and the hit answers 15 to 19 cycles after
       acceptance. A younger due add-sharer of the same line then passes it,
       against the ordering rules.
     - Closed in release 1.3 by an ECO of the routed bank. ``op_vector_read``
       is also set when the decision one cycle ahead applies the grant of the
       same line (``eco/rtl.patch``, specification section Acceptance,
       pipeline and latency). The layout change is six gates on the next
       states of ``set_hit_entry[15]``, ``last_same_line`` and
       ``op_read_shared`` (run record ``eco_bank``).
     - The bench's grant round (``eco/tb.patch``, run within ``+test=vector``
       and alone as ``+test=grant_hit``), which drives the case from the
       ports in every bank and fails on the frozen RTL (``make
       grant-hit-case`` in CI); ``make vector-window`` on the patched copy in
       CI and ``make signoff``, and its bad case on the frozen RTL (``make
       vector-window-case``).
   * - DR34
     - serious
     - At 45.09 um, with the budget bounds, the pool's channel outputs still
       miss their 275 ps budget (``rsp_data[15]`` 275.6 ps). Hold repair put
       six buffers on that path and 568 in the pool's channel band, against
       35 at 50.22 um; the bounds hold only in the repairs' sessions, and the
       detailed route and extraction come after them.
     - The spine is 50.22 um, the lowest trial height that met every budget
       (run record "Spine height of release 1.2"). No margin was added to the
       bounds.
     - ``make port-budgets`` on the routed layout, a step of ``make signoff``
       whose failure fails the run.
   * - DR35
     - moderate
     - The drop figure of the first 83.16 um trial came from a run of the
       sign-off checks alone, in which the partitions drew no power (0.18 %),
       and sign-off's feed points were those of another outline: 105 VDD and
       15 VSS points lie outside a 50.22 um die.
     - The feed points are regenerated from the release layout's power grid
       (``make bump-sources``, all 620 VDD and 540 VSS points inside the
       die), and the drop is that of the whole sign-off run, with the
       partitions' power.
     - The ir check of the top's whole sign-off run.
   * - DR36
     - moderate
     - The wires do set a lower bound once the spine is low: the crossings at
       x 125 um grow from 1,122 (100.17 um) to 1,420 to 1,499 (50.22 um),
       since more of the western banks' wires run in the band, and M6 reaches
       83 to 89 % in routed squares. At 77 % of the tracks they need about
       42 um, not 26. At 40.23 um the flow of release 1.1 routed with no
       violation and the flow with the reset tree and the scan margin did
       not, and squares of 74.5 and 76.2 % routed, above the 70.8 % of
       release 1.1.
     - The height is set by the trials, not by the estimate: the lowest that
       routed without violation with the flow as committed and met every
       budget. Each trial names its flow, and the wire estimate and density
       figures are given as they were measured.
     - ``make spine-measure`` on the release layout (nets, tracks and density
       of every square), and the router's violation count of the release run.
   * - DR37
     - moderate
     - The units that the plan keeps at the west end spread on the lower
       spine: ``u_ingress1`` flops reach y 122 um and ``u_crossbar`` y 38 um,
       in the channel between the pool and bank 2 that carries the south pins,
       and about 60 relay cells stand in the channel between banks 0 and 1.
       Timing meets, so the cost is longer paths, not a missed budget.
     - None in the layout. Only the channel registers, hint queue and south
       port registers are fenced, since a fence of a whole unit holds its
       registers but not its logic (run record "Regions of the top's units").
     - The whole sign-off's port slack and port register skew, ``make
       port-budgets`` and ``make flat-timing`` on the release layout.
   * - DR38
     - minor
     - The planned reset tree is not kept whole: the net from the pin to the
       pin's own buffer is not fixed, and the repairs put buffers there and
       size the tree's cells. At 45.09 um ``rst_n`` reached its last flop in
       394.7 ps through eight buffers, against 367.4 ps in release 1.1, with
       130 ps of the 500 ps bound left. The trunk is a chain from the pin's
       buffer, one buffer per group.
     - None in this release: the bound is met.
     - ``make reset-tree`` (buffers, loads and arrivals of the net) and the
       ``rst_n`` bound of the top's whole sign-off run.
   * - DR39
     - minor
     - Trial figures of the plan were incomplete or wrong: ``rcl_data[138]``
       missed at 50.22 um (658.1 of 600 ps), the fence trials missed bank 3's
       ``pr_data`` by up to 828.1 (50.22 um) and 804.7 ps (58.05 um) and also
       ``vrsp_port[0]`` and ``pq1_data[11]``, and some trial folders held the
       port budget and flat timing reports of the release 1.1 build they were
       copied from.
     - The run record gives each trial's figures from reports written after
       its layout, and none from the copied reports.
     - The run record "Spine height of release 1.2".
   * - ER1
     - serious
     - An ECO'd bank written into the bank's own build folder changes the
       views on which every stage of the top is stamped, so the top would be
       laid out again from its floorplan, and the frozen bank configuration
       would read an ECO'd layout against the frozen RTL and fail ``rtl``.
       Written anywhere else, the own checks of the layout (flat timing, port
       budgets, view timing, the hand-off) would still read the frozen bank.
     - The ECO has its own build tree (``build/eco``). The frozen
       configurations read the frozen bank, and the top's stamps stay on its
       views. Every own check of the layout takes each level's layout folder
       (``LAYOUT_<level>``), and ``make eco-NAME`` runs check NAME on the
       ECO's set. The ECO's top GDS is a merge target of its own.
     - The sign-off runs of ``dir_bank_eco`` and ``betelgeuse_dir_eco``, and
       the own checks on the ECO's set in ``make signoff`` (``eco-flat-timing``
       to ``eco-handoff``).
   * - ER2
     - serious
     - Copying the fan-in cone of ``op_vector_read`` from a new synthesis
       would copy the tag compare, the word merge and the write buffer's
       forwarding, since gate and net names differ between syntheses: over a
       thousand cells on the path that must finish in the SRAM read cycle.
     - The patch is built from next-state nets that the start database
       already has, found by register name: the D pins of
       ``set_hit_entry[15]``, ``last_same_line`` and ``op_read_shared``, and
       the outputs of five more registers. It is six gates, and the sweep
       removed one. ``equiv`` proves the layout against the patched copy's
       synthesis.
     - ``equiv``, ``rtl`` and ``frozen`` of ``dir_bank_eco``; ``make
       eco-equivalence``; run record ``eco_bank``.
   * - ER3
     - serious
     - ``make vector-window`` binds into the banks. The sign-off bench may not
       reach inside ``dut``, takes at most twelve runs, and an extra bench
       does not count at a release. The figure
       ``bench_max_vector_hit_latency`` comes from the locked bench, which
       skips the hits on recalled lines where DR33 was seen, so it reads 14
       or less on the frozen RTL too.
     - The ECO's bench patch adds a round, seen from the ports, that reaches
       the DR33 case in every bank inside the run ``+test=vector``, so both
       ECO configurations keep their run lists (11 and 12 runs). It fails on
       the frozen RTL. ``make vector-window`` runs on the patched copy.
     - The bench check of both ECO configurations; ``make grant-hit-case``
       and ``make vector-window-case`` in CI.
   * - ER4
     - moderate
     - Ceilings on ``nets_rerouted`` taken from the size of the change are
       broken by the router, which also moves neighbouring wires and clock
       trunks. A repair that resizes a start cell moves it at legalization
       and fails ``placement``.
     - The ceilings come from the trial ECO (6 cells added, 18 nets
       rerouted; ceilings 6 and 24). The repair stage buffers only the
       touched nets and resizes no start cell. At the top, ``netlist`` and
       the layers are kept while the top is unchanged.
     - ``frozen`` of ``dir_bank_eco``. At the top, release 1.3 kept a copy of
       the top's layout with a ``[frozen]`` table, which the sign-off command
       rightly refused as a start equal to the final layout. From release 1.4
       the ECO's top reads the frozen top's layout in place and has no
       ``[frozen]`` table (ER10).
   * - ER5
     - moderate
     - A mutant that turns the new term off gives back the frozen RTL, which
       the locked bench passes. The bank's control draw and the top's draw
       stand exactly at the bar, so one such survivor fails ``mutants``.
     - The bank's draw runs on the patched copy. The grant round is what
       catches a mutant that turns the term off.
     - ``mutants`` of ``dir_bank_eco`` and ``betelgeuse_dir_eco``; the hand
       mutants of run record ``eco_bank``.
   * - DR40
     - moderate
     - Without a new test, every bench run, ``make relay-seeds`` and the
       relay draw pass on the frozen RTL as well as on the fix (92 runs with
       a monitor: 88 hits deferred on the frozen RTL, none on the fix). A
       regression of the fix, or a mutant that removes the new term, would
       go unseen.
     - The grant round and ``make vector-window`` join CI and ``make
       signoff``, each with its bad case on the frozen RTL.
     - ``make grant-hit-case``, ``make eco-vector-window`` and ``make
       vector-window-case`` in CI.
   * - DR41
     - moderate
     - A read shared decided one to five cycles after the grant of a line
       that has a joiner (a read shared answered at once and added after the
       grant) waits behind the joiner's add-sharer, and answers 22 to 24
       cycles after acceptance in an idle slice and up to 43 under the relay
       draw's load (31 requests in 27 of its 64 seeds on release 1.3). The
       joiner is not counted as a pending add-sharer until its replay has
       queued it, and a replay never took rule 2's vector-mode exception, so
       the joiner's replay would then wait for the younger read.
     - Closed in release 1.4 by a second ECO of the bank
       (``eco/rtl_1.4.patch``, specification rule 2). A read shared of the
       line counts as a pending add-sharer while it waits or replays, the
       joiner included, and a replayed read shared takes the vector-mode
       exception, so neither the read nor the joiner's replay waits for the
       other. The bank is placed and routed again from the patched netlist
       (ER6). After a recall of the new vector a retried joiner can still
       wait for a younger read, as two retried vector-mode hits can in
       release 1.2; no bound applies after a recall.
     - The bench's read-after-grant round (+test=vector) and
       ``make eco-vector-window``, whose check holds every hit and replay
       that finds only add-sharers and reads of its line; both fail on
       release 1.3's RTL (``read-after-grant-case``,
       ``vector-window-joiner-case`` in CI); ``make wait-causes`` (run record
       ``eco_bank_2``).
   * - DR42
     - minor
     - ``APPLY_GRANT`` is declared a second time, in ``bank_lookup`` beside
       ``bank_decision``, so a later change of the apply kinds could make the
       two disagree. The replay half of the new term had no reachable case
       in 135 decisions one cycle after a grant.
     - Kept for the ECO, which changes only ``bank_lookup``. Moving the kinds
       into ``dir_pkg`` needs a release of the RTL.
     - ``equiv`` of ``dir_bank_eco``; the grant round.
   * - ER6
     - serious
     - The read of DR41 waits because ``only_adds`` counts only the entries
       in ``entry_add_pending``, which leaves out every waiting entry, the
       joiner included. The change must join the reduction from ``blockers``
       to ``only_adds`` and the branch of the decision in cycle 4. Neither is
       a register, and rebuilding ``blockers`` would copy the hit-way compare
       and the patch mux that ER2 rules out.
     - A trial on release 1.3's routed bank came first (``make eco-trial``):
       the 107 register outputs that the change reads are found by name, but
       none of the 8 nets inside the decision that it must drive or read,
       since synthesis kept no name there. The bank is therefore placed and
       routed again from the patched netlist, as stages of the ECO, with the
       frozen design's floorplan, macro, grid and stage scripts and its pins
       taken from the start layout. ``[frozen]`` of ``dir_bank_eco`` keeps
       ports, pins, pin order and outline, and the abstract equals release
       1.2's.
     - ``make eco-trial``; ``frozen``, ``equiv`` and ``rtl`` of
       ``dir_bank_eco``; ``make eco-abstract`` and ``make eco-flat-timing``;
       run record ``eco_bank_2``.
   * - ER7
     - serious
     - The pipeline model has no vector mode and no pool operations, and the
       message model sends a joiner's add-sharer in the same step as its
       grant, so no model state holds DR41's window. A fault run in which a
       read's add-sharer passes the joiner's breaks no checked property,
       since additions to one vector commute.
     - The pipeline model is extended by a patch (``eco/model_1.4.patch``)
       with vector mode, the allocation and its grant, joiners and their
       replay, and the pool's add-sharers. Its fault runs break checked
       properties: a joiner's replay that waits for a younger read breaks
       the check that a waiting request waits only for older entries.
     - ``make model`` (section Vector mode and joiners of the protocol
       models).
   * - ER8
     - moderate
     - A grant writes the vector index only into the allocating entry, so the
       joiner has no add-sharer to send until it replays. A read that passes
       the joiner leaves a live entry, the joiner's replay meets it and waits
       for it, and a stream of reads of the line puts the joiner off for good,
       an older request waiting for a younger one.
     - The fix has two sides. A read shared of the line counts as a pending
       add-sharer while it waits or replays, so the read does not wait for
       the joiner, and the vector-mode exception of rule 2 holds for replays
       as well, so the joiner's replay waits for neither the read nor later
       reads. Rule 2 states that the two add-sharers reach the pool in
       either order, and why that keeps the sharers.
     - The read-after-grant round of the bench; the extended pipeline model.
   * - ER9
     - moderate
     - With both RTL patches in one copy, no tree holds release 1.3's RTL.
       The bad cases that run on the frozen RTL fail there through DR33,
       whether or not a new test reaches DR41, and ``make vector-window``
       read its check from ``tb/``, so a widened check in ``eco/`` would
       never run.
     - A third copy, ``build/eco/src_1.3``, holds release 1.3's RTL with the
       tests of both releases, and the new bad cases run on it in CI. ``make
       eco-vector-window`` reads its check from the patched copy.
     - The bad cases ``read-after-grant-case`` and
       ``vector-window-joiner-case`` in CI.
   * - ER10
     - moderate
     - It was proposed to keep the top's pending ``tool:`` row, since
       without the top's ``[frozen]`` table the claim that the top is
       unchanged would rest on the project's own byte comparison, which
       copies a check of the command.
     - Not taken. The command is right to refuse a start that is the final
       layout, since the ECO's top was a copy of the frozen top's files. The
       ECO's ``[frozen]`` table stands in ``dir_bank_eco``, the level that
       the ECO changes. The ECO's top reads the frozen top's layout files
       where the frozen design writes them, so there is no copy and nothing
       to compare, and the byte comparison is gone.
     - Both tops' sign-off runs read the same DEF
       (``build/betelgeuse_dir/final.def``).
   * - DR43
     - moderate
     - A read shared from an agent that a pointer already lists, accepted
       while the allocation is in flight, cannot join. It waits for the
       allocation and the joiners and answers 34 to 35 cycles after
       acceptance, against 7 for a hit that waits for nothing. With only
       joiners counted, a vector-mode read decided after the grant then
       waited for it as well (29 to 39 cycles).
     - Release 1.4 counts every read shared that waits or replays, so a
       later vector-mode read passes the listed read (7 to 9 cycles). The
       listed read itself still waits, as rule 2 makes every request behind
       an in-flight entry of its line wait. Letting a listed agent's read
       join, answered at once without an entry since the allocation already
       carries both pointers, would end that wait; it changes the join rule
       and is not part of this ECO. Open.
     - The pipeline model's fault run ``pipeline-vector-listed-blocks``; the
       window check's class of hits behind reads that wait. No committed test
       holds the listed read's own latency.
   * - DR44
     - moderate
     - A request that is neither a read shared nor a joiner (an evict clean
       from an agent that is no sharer) accepted between the allocation and
       the grant makes every later read of the line wait behind it, since
       none of them can join. Each waiting read is woken only when the one
       before it has retired, so a stream of ten reads answers 46 to 88
       cycles after acceptance, the same on release 1.3's RTL and on the
       fix.
     - Rule 2 makes the reads wait for the evict. That a waiting read is
       woken only by the retirement of the reads ahead of it is rule 2's wake
       as well. Waking a waiting read shared once every remaining dependency
       is a pending add-sharer would shorten the stream, but changes rule 2
       and the models. Open.
     - ``make wait-causes`` counts these waits under the evict or remove that
       heads them (run record ``eco_bank_2``). No committed directed test.
   * - DR45
     - minor
     - Joiners wait on one another from their load, so seven joiners replay
       about 11 cycles apart and hold the in-flight table for about 66
       cycles. The crossbar holds back dispatches to that bank meanwhile, and
       one read waited about 40 cycles before it was accepted. Latency counts
       from acceptance, so no bound is broken.
     - Loading a joiner's dependencies with the allocation alone would let
       the joiners replay together. Not tried. Open.
     - None.
   * - DR46
     - minor
     - By reading only: a queued add-sharer with a response, decided without
       a relay credit, can be passed by a younger due add-sharer of its line
       when the credit comes back in the younger one's cycle, against the
       statement that no add-sharer of a line passes an older one. Both add
       their agents to the same vector, so the sharers stay covered.
     - Open. An order check over 31 runs of the bench, the window runs and
       the relay seeds found no such case.
     - None.
   * - DR47
     - moderate
     - Writing lookups spread over the four banks, each bank receiving one
       every other cycle, are accepted 1,776 times per 1,000 cycles, not
       2,000, and port 0 alone alternating two banks 889 times, not 1,000.
       The bank asks for a free cycle for every buffered word, although its
       own traffic leaves every other cycle free, and about one pulse in nine
       falls on the cycle of the port's next dispatch to it.
     - Release 1.5 counts the cycles without a lookup among cycles 2 to 4
       and the next cycle as free cycles that the bank already has, and asks
       only for the work beyond them (``bank_schedule``). Closed.
     - The bench round ``write_spread``, which fails on release 1.4's RTL
       (``make write-spread-case``).
   * - DR48
     - moderate
     - Reads of one line whose add-sharers a recall retries are released
       together when it ends, and the youngest replays first: it misses and
       takes the hint, and the older reads find its entry. A joiner's silent
       replay can likewise come after a younger read's.
     - Release 1.5 keeps the order of acceptance of the in-flight entries
       (``bank_inflight``). A replay passes younger entries that replay and
       waiting entries, but never an older waiting entry of its line, and
       waits only for older entries (``bank_decision``), so the oldest
       replays first whatever the entry numbers. Closed.
     - The bench round ``recall_order``, which fails on release 1.4's RTL
       (``make recall-order-case``).
