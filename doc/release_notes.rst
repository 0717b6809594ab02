Release notes
=============

The releases of the slice are listed newest first. A figure in a release's
section comes from the run that the section names first, unless it names
another.

Release 1.5
-----------

Release 1.5 is release 1.4 with a third functional ECO of the bank partition.
Its figures come from the whole sign-off runs of the run record
``whole_signoff``: the frozen configurations and the project's own checks at
commit a8a05b2, built from an empty build folder by the steps of ``make -j2
signoff``, ``dir_bank_eco`` at 1d9b0d8 and ``betelgeuse_dir_eco`` at f9a3ab6,
unless a row names another run. All five end in SIGNOFF PASS in their whole
runs and in their release runs, and every own check of the layout passes.

Writing lookups spread over the banks are accepted two a cycle (review row
DR47), and the reads of one line that a recall retried replay in their order
of acceptance, so the oldest takes the miss and its hint (DR48). The frozen
design is unchanged and still signs off.

Against release 1.4 the release changes:

- **RTL and bench, as patches.** ``eco/rtl_1.5.patch`` lets
  ``bank_schedule`` ask only for the free cycles that the bank's own traffic
  does not leave, with ``req_valid`` selecting one of two needs so that its
  path runs through no adder, and keeps the order of acceptance of the
  in-flight entries for the replays (``bank_inflight``, ``bank_decision``).
  ``eco/tb_1.5.patch`` adds the rounds ``write_spread`` (cases a to f) and
  ``recall_order``,
  which run inside ``+test=workload`` and ``+test=recall``. Specification
  rule 9 and section Acceptance, pipeline and latency say what holds now.
- **The bank's layout.** The bank is placed and routed again from the
  patched netlist, as for release 1.4; its outline, pins and abstract are
  release 1.2's (``make eco-abstract``, 0 differ). Its timing view agrees
  with flat timing within 0.9 ps (``make eco-view-timing``).
- **Constraints.** The reason for the 10,000 ps bound on the scan ports in
  mode ``func`` is the one that holds (``scan_en`` is 0, so no flop captures
  ``scan_in`` and nothing outside samples ``scan_out``), and the constraints
  document lists the bound.
- **Sign-off.** The unread-input waivers of the acknowledgment bus name only
  the unread bits: ``ack_data[7:0]`` and ``ack_data[15:13]`` in the bank,
  ``ack_data[7:0]`` in the pool.
- **Documents.** The interface and the specification close ten gaps at the
  ports and drop the release history.
- **CI** gains two bad cases on release 1.4's RTL, ``write-spread-case`` and
  ``recall-order-case``: 28 steps. ``eco-trial`` leaves ``make signoff`` and
  stays a target run by hand.
- **Review.** DR47 and DR48 closed.

.. list-table:: The bank at releases 1.4 and 1.5
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
     - run
   * - writing lookups spread over the banks, per 1,000 cycles
     - 1,778 (one port: 889; two in a row to each bank: 1,600)
     - 2,000 (one port: 1,000; two in a row: 2,000)
     - ``write_spread``
   * - reads replayed after a recall, oldest first
     - no, the youngest takes the hint
     - yes, in 16 of 16 cases
     - ``recall_order``
   * - setup at SS; hold at FF and SS
     - +75.5 ps; +19.0, +50.7 ps
     - +71.0 ps; +21.3, +52.4 ps
     - whole sign-off
   * - cells synthesized; placed; cell area
     - 22,089; 27,417; 4,018.1 um2
     - 22,418; 28,462; 4,112.2 um2
     - whole sign-off
   * - mutants caught by the ECO top's draw
     - 26 of 30
     - 26 of 30
     - whole sign-off
   * - CI steps
     - 26
     - 28
     - ``make ci``

Runs: ``make -j2 signoff`` at a8a05b2, from an empty build folder, passed
60 of its 61 steps; the ECO top's run failed its mutant draw (25 of 30), on
a survivor that the new form of the need brought and that case f of
``write_spread`` (1d9b0d8) catches. The ECO's configurations then passed
their whole runs at 1d9b0d8 and f9a3ab6 (run record ``whole_signoff``).
Every own check passed, the view timing of the changed bank included.
The release runs passed at f9a3ab6 (the frozen configurations and
``dir_bank_eco``) and 9159b27 (``betelgeuse_dir_eco``). CI, a clean clone
with an empty ``HOME``, passed 28 of 28 steps at 9159b27 (2,069 s, beside
release runs).

Release 1.4
-----------

Release 1.4 is release 1.3 with a second functional ECO of the bank
partition. Its figures come from one ``make -j2 signoff`` from an empty build
folder at commit a96f668, which builds the frozen design (release 1.2), the
start of the ECO (release 1.3's routed bank) and the ECO, and runs all five
sign-off configurations, and from ``make release`` on the same layouts,
unless a row names another run. All five end in SIGNOFF PASS in both runs.

A read shared decided one to five cycles after the grant of a line that has
a joiner no longer waits for the joiner's whole in-flight entry, and the
joiner's replay waits neither for that read nor for a stream of later reads
(review row DR41). The frozen design is unchanged and still signs off.

Against release 1.3 the release changes:

- **RTL and bench, as patches.** ``eco/rtl_1.4.patch`` counts a read shared
  of the line as a pending add-sharer while it waits or replays, and gives a
  replayed read shared rule 2's vector-mode exception. ``eco/tb_1.4.patch``
  adds the read-after-grant round, a wider vector window check, a wait-cause
  monitor (``make wait-causes``) and two rounds that kill control mutants of
  the bank's draw. Specification rule 2 and the interface document say what
  changed (the cycle in which a queued pool operation leaves is free).
- **The bank's layout.** The change needs nets that the routed bank does not
  name (``make eco-trial``: 0 of 8), so the bank was placed and routed again
  from the patched netlist with the frozen scripts, floorplan and release
  1.3's pins. Its outline, pins and abstract are release 1.2's (``make
  eco-abstract``, 0 differ).
- **The start.** Release 1.3's routed bank is rebuilt from the frozen design
  by its own stages and held to its DEF (``make eco-start``); ``dir_bank_eco``
  signs off against it with ``[frozen]`` ports, pins, pin order and outline.
- **The top.** ``betelgeuse_dir_eco`` reads the frozen top's layout in place
  and has no ``[frozen]`` table; the pending list is empty, and ``make
  eco-top-unchanged`` is gone (review row ER10).
- **Models.** The pipeline model gains vector mode, allocation, joiners and
  the pool, with four fault runs (protocol models, section Vector mode and
  joiners).
- **CI** gains two bad cases on release 1.3's RTL, ``read-after-grant-case``
  and ``vector-window-joiner-case``: 26 steps.
- **Review.** ER6 to ER10 from the review of the plan, DR43 to DR46 from the
  review of the fix; DR41 closed.

.. list-table:: The bank at releases 1.3 and 1.4
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
     - run
   * - read shared 1 to 5 cycles after the grant, idle slice
     - 21 to 24 cycles
     - at most 9 cycles
     - read-after-grant round
   * - vector-mode reads shared waiting behind reads or joiners, relay draw
     - 1,321 (worst 588 cycles)
     - 0
     - ``make wait-causes``, 64 seeds, outside the run
   * - cells added, removed, resized, moved; nets rerouted
     - 6, 1, 0, 0; 18
     - 1,511, 1,867, 15,480, 25,901; 29,530
     - ``frozen`` of ``dir_bank_eco``
   * - setup at SS; hold at FF and SS
     - +75.2 ps; +19.4, +48.4 ps
     - +75.5 ps; +19.0, +50.7 ps
     - whole sign-off
   * - power; wire length
     - 30.708 mW; 248,580 um
     - 30.619 mW; 242,900 um
     - whole sign-off
   * - flat setup at SS inside each bank
     - +69.1 ps
     - +60.7 ps
     - ``make eco-flat-timing``
   * - control mutants caught by the draw
     - 14 of 20
     - 15 of 20
     - whole sign-off
   * - CI steps
     - 24
     - 26
     - ``make ci``

Runs: ``make -j2 signoff`` from an empty build folder at a96f668 passed the
whole runs of ``dir_bank``, ``dir_pool``, ``dir_bank_eco`` and
``betelgeuse_dir_eco``; the frozen top's run was killed for lack of memory
and, started again alone, passed too (run record ``whole_signoff``). ``make release``
passed the three partition configurations; the tops' release runs were not
run at this commit. CI, a clean clone of a96f668 with an empty ``HOME``,
passed 26 of 26 steps in 2,286 s beside the whole run.

Release 1.3
-----------

Release 1.3 is release 1.2's design (commit 763df55) with one ECO of the
bank partition. Its figures come from one ``make -j2 signoff`` from an empty
build folder at commit cab7e8d, which builds the frozen design and the ECO
and runs all five sign-off configurations, and from ``make release`` on the
same layouts, unless a row names another run.

The ECO closes the last missed target. A vector-mode hit decided in the cycle
after its line's grant now sends its add-sharer at once and answers within 14
cycles, and no younger add-sharer of its line passes it (review row DR33).
The frozen design (``rtl/``, the flow's stages and the configurations
``dir_bank``, ``dir_pool`` and ``betelgeuse_dir``) is unchanged and still
signs off; its bank, pool and top databases equal release 1.2's byte for
byte.

Against release 1.2 the release changes:

- **RTL and bench, as patches.** ``eco/rtl.patch`` sets ``op_vector_read``
  also when the decision one cycle ahead applies the grant of the same line.
  ``eco/tb.patch`` adds the grant round, which drives that case from the
  ports in every bank within the run ``+test=vector``. ``make`` applies both
  to copies in ``build/eco/src``; the locked bench files are unchanged.
- **The bank's layout, by ECO.** Five scripted stages change the bank's
  routed database: six gates on existing next-state nets, one gate swept,
  the new cells placed with every start cell locked, the 17 touched nets
  routed again (run record ``eco_bank``). Outline, pins, abstract, clock tree
  and every start cell's place are those of release 1.2.
- **The top** keeps its own layout; its GDS and Liberty views take the
  changed bank.
- **Sign-off.** Two configurations, ``dir_bank_eco`` and
  ``betelgeuse_dir_eco``, with the same limits, ``[frozen]`` tables and the
  ECO's own goals. The top's ``[frozen]`` check cannot judge a layout equal
  to its start and stands as a ``tool:`` row of the pending list, with ``make
  eco-top-unchanged`` in its place.
- **Own checks.** Every check of the layout takes each level's layout folder
  and runs on the ECO's set (``make eco-NAME``); new checks compare the
  bank's abstract with release 1.2's and the top's files with the frozen
  design's, each with a bad case.
- **CI** gains the ECO's design runs, ``make eco-vector-window`` and two bad
  cases on the frozen RTL: 24 steps.
- **Review.** ER1 to ER5 from the review of the ECO's plan, DR40 to DR42
  from the review of the fix; DR41, a read shared behind a joiner right after
  the grant, is open.

.. list-table:: The bank and the top at releases 1.2 and 1.3
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - run
   * - vector-mode hit in the cycle after its line's grant
     - 15 to 19 cycles, add-sharer queued
     - at most 13 cycles (10 in the grant round), add-sharer at once
     - ``make vector-window``, grant round
   * - bank cells added, removed, resized, moved; nets rerouted
     - --
     - 6, 1, 0, 0; 18
     - ``frozen`` of ``dir_bank_eco``
   * - bank setup at SS; hold at FF and SS
     - +74.6 ps; +19.3, +47.7 ps
     - +75.2 ps; +19.4, +48.4 ps
     - whole sign-off
   * - bank placed cells, cell area, wire length
     - 27,768, 4,016.8 um2, 248,414 um
     - 27,773, 4,017.2 um2, 248,578 um
     - whole sign-off
   * - bank power; top power
     - 30.705 mW; 153.919 mW
     - 30.708 mW; 153.933 mW
     - whole sign-off
   * - bank abstract; top DEF, netlist, SPEF
     - --
     - equal to release 1.2's byte for byte
     - ``make eco-abstract``, ``make eco-top-unchanged``
   * - top setup at SS; hold at FF
     - +93.2 ps; +10.5 ps
     - +93.2 ps; +10.5 ps
     - whole sign-off
   * - flat setup at SS inside each bank; worst flat setup, hold at FF
     - +73.9 ps; +55.9 ps, +11.1 ps
     - +69.1 ps (the new path); +55.9 ps, +11.1 ps
     - ``make flat-timing``, ``make eco-flat-timing``
   * - CI steps
     - 18
     - 24
     - ``make ci``

Run times: ``make -j2 signoff`` from an empty build folder at cab7e8d took
123.3 minutes (58 passed, 0 failed), with the checks of a trial build beside
it for its first 20 minutes and ``make release`` for its last 46. ``make
release`` on its layouts took 57.8 minutes: SIGNOFF PASS for ``dir_bank``,
``dir_pool``, ``dir_bank_eco`` and ``betelgeuse_dir``, record check 18, 18,
18 and 19 items, and FAIL for ``betelgeuse_dir_eco`` on its pending
``frozen`` row alone (record 19 items). The ECO itself took 22 s from the
bank's routed database to its views, against 66 s for the bank's full build.
The bank's mutant draw reads 29 of 30 and 14 of 20 at both releases; the
README of release 1.2 gave 30 of 30. CI alone on an idle machine, a clean
clone of commit 300e026 with an empty ``HOME``, passed 24 of 24 steps in
903 s.

Release 1.2
-----------

Release 1.2 follows release 1.1 (commit d241c2b). Its figures come from one
``make -j2 signoff`` from an empty build folder at commit 9bd1083 and from
``make release`` on the same layouts, unless a row names another run.

The release recovers area at the top. The spine between the two arms of the
L is 50.22 um high instead of 100.17 um, and the die's bounding box shrinks
from 182,068 to 164,104 um2, within the top's area goal of at most
176,000 um2. The RTL, the bench and the partitions' layouts are those of
release 1.1: the partitions' netlists, DEF, databases and GDS are equal byte
for byte.

Against release 1.1 the release changes:

- **The spine.** The measurement of release 1.1's layout (run record "Spine
  crossings and crowding of release 1.1", ``make spine-measure``) found the
  spine's wires far from their limit and its east half almost empty. Trial
  layouts from 83.16 down to 40.23 um then set the height at 50.22 um, the
  lowest that routed without violation and met every partition budget (run
  record "Spine height of release 1.2").
- **Partition budgets in the repairs.** At 58.05 and 50.22 um the flat
  layout missed the pool's relay budget by up to 210 ps while every flat
  path met, since the flow timed the top through the partitions' views. The
  repairs after the clock tree and on the global routes now bound 1,479
  partition pins by their budgets.
- **Reset tree.** ``rst_n`` gets a planned tree after global placement: five
  buffers to its last flop at 273.9 ps, against the repairs' eight and
  367.4 ps.
- **Hold buffers.** Shift hops into scan inputs are repaired to 15 ps of hold
  instead of 25 ps: 6,362 hold buffers against 11,901.
- **Review and faults.** A review of the plan gave DR34 to DR39. A count of
  the vector-mode hits that the relay round leaves unchecked, and a trace of
  four of them, found DR33, a hit that answers in up to 19 cycles; it is
  open, with ``make vector-window`` as its failing check.
- **CI** runs its 18 steps side by side, and the README keeps only the
  design, status, targets, open items and commands, with the history here.

.. list-table:: The top at releases 1.1 and 1.2
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - run
   * - bounding box, L
     - 182,068 um2, 119,020 um2
     - 164,104 um2, 101,056 um2
     - whole sign-off; floorplan
   * - die
     - 359.64 by 506.25 um
     - 359.64 by 456.30 um
     - whole sign-off
   * - spine
     - 100.17 um
     - 50.22 um
     - floorplan log
   * - cell area, placed cells
     - 7,566.0 um2, 49,666
     - 7,216.0 um2, 44,804
     - whole sign-off
   * - scan and plain flops, logic
     - 10,360, 14,915 cells
     - 10,360, 15,189 cells
     - spine measurement
   * - hold buffers
     - 11,901 (964.7 um2)
     - 6,362 (509.1 um2)
     - spine measurement
   * - repair buffers
     - 10,818 (974.5 um2)
     - 11,211 (1,051.8 um2)
     - spine measurement
   * - clock tree cells, port buffers, reset tree
     - 993, 550, none
     - 1,015, 537, 4
     - spine measurement
   * - taps and end caps
     - 5,619
     - 3,953
     - spine measurement
   * - utilization of the top's rows
     - 15.1 % of 41,267 um2
     - 26.1 % of 23,518 um2
     - layout check
   * - densest 20 um square of the spine
     - 70.8 %
     - 64.6 %
     - spine measurement
   * - spine west and east of x 150 um
     - 43.7 %, 1.5 %
     - 52.3 %, 20.0 %
     - spine measurement
   * - wire length
     - 607,228 um
     - 614,708 um
     - whole sign-off
   * - power
     - 153.8 mW
     - 153.9 mW
     - whole sign-off
   * - setup at SS, func; the ``rst_n`` bound
     - +121.9 ps; +175.7 ps
     - +93.2 ps; +265.0 ps
     - whole sign-off
   * - hold at FF and at SS
     - +14.2 ps, +37.4 ps
     - +10.5 ps, +38.2 ps
     - whole sign-off
   * - flat setup, hold at FF
     - +55.9 ps, +15.0 ps
     - +55.9 ps, +11.1 ps
     - ``make flat-timing``
   * - worst static drop
     - 1.00 % on VSS (0.80 % on VDD)
     - 1.00 % on VSS (0.80 % on VDD)
     - whole sign-off
   * - tightest partition pins
     - ``pr_data`` 415.8 of 425 ps, ``vrsp_valid`` 863.2 of 875 ps
     - ``pq1_data`` 897.6 of 975 ps, ``pr_data`` 376.3 of 425 ps
     - ``make port-budgets``

The figures of release 1.1 come from its run at d241c2b and, for the
spine measurement, from ``make spine-measure`` on that run's layout. The
release 1.2 spine measurement is ``make spine-measure`` on the layout of the
run at 9bd1083. Placed cells leave out taps and end caps; the cell area is
sign-off's figure. Repair buffers rose by
393, since more long wires cross the crowded band; their cause was not
worked on.

Run times: ``make -j2 signoff`` from an empty build folder at 9bd1083 took
75.6 minutes (29 passed, 0 failed), and ``make release`` on its layouts 40.5
minutes (SIGNOFF PASS at every level, record check 18, 18 and 19 items). CI
(``.ci/run``) alone on the idle machine, on a clean clone of commit 635f18c
with an empty ``HOME``, passed 18 of 18 steps in 501 s (8.4 minutes, 4 steps
at a time, the top's design checks the longest at 472 s), against 27.5
minutes for the steps one after another at the landing of release 1.1.

Release 1.1
-----------

Release 1.1 follows release 1.0.1 (commit 642bff0). Its figures come from one
``make -j2 signoff`` from an empty build folder at commit d241c2b and from
``make release`` on the same layouts.

The release changes the top's relay, merge and crossbar so that every
vector-mode hit that its bank decides in its fixed cycle answers within 13
cycles, under any relay backlog (commit 5301d86). This is the second change to
the RTL since release 1.0, made for the failing ``make relay-seeds``. The
partitions' layouts equal those of release 1.0.1 file for file (netlist, DEF,
database and GDS). The top was laid out anew around the changed relay.

Against release 1.0.1 the release changes:

- **Vector-mode hits within 14 cycles under a relay backlog.** Traced on
  seven failing seeds, a hit answered in 15 cycles when a replayed request's
  add-sharer met two dispatched ones in the relay, or when its bank had run
  out of relay credits because an older operation waited in the relay. Every
  add-sharer that its bank sends in its request's decision cycle is now due.
  The relay knows it by the request dispatched to that bank five cycles
  before and sends it first, the crossbar holds back the dispatch of its
  notice's own cycle, and the merge gives due responses a queue of their own
  and the first free slots. The relay returns credits as operations arrive,
  into an eight-deep buffer behind a register at the bank's pins, and a relay
  stop keeps a credit for every dispatched request. The specification gives
  the argument in its section Acceptance, pipeline and latency. The change
  lies in the top alone (commit 5301d86, review row DR31).
- **Tests of the bound.** ``make relay-seeds`` passes (16 of 16, was 9 of 16)
  and runs in CI and in ``make signoff``. ``make relay-draw`` ran 64 seeds
  with a third of the requests on the removal lines and a recall every 400
  cycles and checked 35,859 hits, worst 13 (15 of the 64 failed, worst 16,
  on the RTL of release 1.0.1). The round takes its length, removal share and
  recall period as plusargs and prints its hit rates.
- **The model of the relay.** ``model/relay.m`` checks that every due hit
  answers within 13 cycles and that every dispatched request finds a relay
  credit at its decision, with four fault runs that break it (`Protocol
  models <models.rst>`__, section Relay model).
- **A recall after an evict clean.** The scratch run left undecided in
  release 1.0.1 was a fault of the bench model. A remove-sharer that meets a
  recall is retried and leaves its bit in the vector, so the recall may
  invalidate an agent that has evicted the line. ``make relay-removals``
  keeps that load as a case (review row DR32).
- **Bank 3's pool outputs within their budget.** The relay takes each bank's
  ``pq_valid`` and ``pq_data`` into a register at the pins, and ``make
  port-budgets`` now holds every functional pin of every context against its
  budget from the partition's constraints, and fails on one over it (bank 3's
  ``pq_valid`` had needed 824.7 ps against 800).
- **The reset bound seen by two timers.** The 10.5 ps between the flat timer
  and sign-off on release 1.0.1's ``rst_n`` bound lies in the top's
  parasitics. The router's extraction reads 1.14 times sign-off's capacitance
  at the median, and with sign-off's SPEF the flat timer reads 89.93 against
  89.96 ps (run record `Top reset net <../runs/top_reset_net.rst>`__).

The due path added 3,325 synthesized cells to the top. Its flops rose from
7,272 to 10,344, so it takes 24 scan chains instead of 16 (run record
`In-flight table size <../runs/inflight_sizing.rst>`__).

At commit d241c2b, ``make -j2 signoff`` took 121 minutes on 15 cores, with CI
sharing the machine for its first 49, and ``make release`` took 72 minutes
(bank 23 and pool 40 side by side, then the top 32). At the same commit
``make ci`` on a clean clone with an empty ``HOME`` passed all 18 steps in 49
minutes at low priority beside the closing run.

Release 1.0.1
-------------

Release 1.0.1 follows release 1.0. Its figures come from the run at commit
642bff0. It made the hand-off constraints plain SDC, recorded that ASAP7
defines no antenna values, held the timing views against flat timing
(``make view-timing``), caught the top's ``~pool_hold`` mutant, derived the
bench's directed counts and walked the reset net (``make reset-tree``).

It also gave each bank a relay buffer in which a vector-mode hit's add-sharer
passes older operations of other kinds (commit dfb1719). This was the first
change to the RTL since release 1.0, made for the failing relay backlog round
of the ``corners`` run. The relay buffers added 2,800 synthesized cells to the
top.

Release 1.0
-----------

The RTL was frozen at commit c2d915d for release 1.0.
