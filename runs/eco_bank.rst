ECO of the bank for DR33 (release 1.3)
======================================

A vector-mode hit decided in the cycle after the decision that applied its
line's grant left its add-sharer queued, answered in 15 to 19 cycles against
the bound of 14, and could be passed by a younger add-sharer of its line
(review row DR33). The fix sets ``op_vector_read`` also when the decision one
cycle ahead applies the grant (``APPLY_GRANT``) of the same line, since a
grant always writes its line in vector mode (``eco/rtl.patch``, specification
section Acceptance, pipeline and latency). Release 1.3 carries it into the
bank's routed database of release 1.2 as an ECO, with the bank's outline,
pins and placed cells held and the pool and the top's own layout unchanged.

Every figure below comes from ``make -j2 signoff`` from an empty build
folder at commit cab7e8d (build folder ``build/``), which builds the frozen
design and the ECO and runs all five sign-off configurations, unless a line
names another run.

The change
----------

The new next state of ``op_vector_read`` is written from nets that the start
database already has, found by register name, so that the tag compare, the
word merge and the write buffer's forwarding in its fan-in are not copied
(review row ER2). Each register of the lookup is a scan flop with an inverted
output, and the synchronous reset is folded into the logic ahead of its D pin,
so the three next states read below already hold the reset.

.. list-table:: Nets that the change reads and drives
   :header-rows: 1

   * - net
     - register and pin
     - function
   * - ``_12943_``
     - ``set_hit_entry[15]``, D
     - vector bit of the hit entry, the latest of the three (tag compare)
   * - ``_21647_``
     - ``last_same_line``, D
     - the operation one ahead is of the same line
   * - ``_22238_``
     - ``op_read_shared``, D
     - read shared decode
   * - ``_04391_``, ``_04392_``
     - ``p3_request``, ``p3_replay``, QN
     - a request or a replay in cycle 3
   * - ``_04185_``
     - ``op_apply``, QN
     - the operation in cycle 4 is an apply
   * - ``_01064_``, ``_01065_``
     - ``op_apply_kind[1:0]``, QN
     - its kind is ``APPLY_GRANT`` (0)
   * - ``eco_vector_read``
     - ``op_vector_read``, D
     - new next state, in place of ``_22411_``

The six new gates form

    op_vector_read = vector bit & request & read shared
                   | same line & grant applied & request & read shared

so that the vector bit passes one gate (``AO32x1``). The RTL patch states the
same function, and ``equiv`` proves the layout against the patched copy's
synthesis.

.. list-table:: Cells
   :header-rows: 1

   * - cell
     - type
     - place (um)
   * - ``eco_cell_request_or_replay``
     - ``NAND2x1_ASAP7_75t_L``
     - 44.118, 110.430
   * - ``eco_cell_kind_not_grant``
     - ``NAND2x1_ASAP7_75t_L``
     - 52.218, 95.040
   * - ``eco_cell_grant_applied``
     - ``NOR2x1_ASAP7_75t_L``
     - 38.016, 104.490
   * - ``eco_cell_granted_line``
     - ``AND2x2_ASAP7_75t_L``
     - 33.426, 91.530
   * - ``eco_cell_read_request``
     - ``AND2x2_ASAP7_75t_L``
     - 68.634, 113.130
   * - ``eco_cell_vector_read``
     - ``AO32x1_ASAP7_75t_L``
     - 51.678, 95.040
   * - ``_40164_`` (removed)
     - ``OA211x2_ASAP7_75t_L``
     - the old next state of ``op_vector_read``, which nothing else read

Stages
------

Each step is a stage of ``flow/eco.mk`` that saves its database in
``build/eco/dir_bank``; the start is the bank's routed database as ``make``
builds it from the frozen design, ``build/dir_bank/final.odb``, sha256
055ebeb8dc3dfede..., equal to release 1.2's.

#. Synthesis of the patched copy (``build/eco/dir_bank/synth/synth.v``, the
   ECO configuration's ``files.synth``).
#. ``eco_patch``: the six gates on the nets above, and the sweep of the gates
   that nothing reads any more (one).
#. ``eco_place``: each new cell starts at the middle of the placed cells on
   its nets, and the one that drives a D pin beside that register. The fill
   cells within eight sites and a row of each target make way (28), every
   start cell is locked, and the detailed placer legalizes the new cells
   alone, at most 9.0 um from their targets.
#. ``eco_repair``: slew, capacitance and fanout of the touched nets, and setup
   and hold through the new cells at SS and FF on placement estimates. A miss
   on a touched net gets a buffer, a hold miss a delay buffer ahead of its
   register; nothing missed, so no buffer and no resized start cell. The
   buffering was seen to work once in a scratch run of the stage with a hold
   margin of 100 ps, which put one ``BUFx2_ASAP7_75t_R`` ahead of
   ``op_vector_read`` and took its hold at FF from +71.0 to +82.3 ps; that run
   is not part of the ECO.
#. ``eco_route``: the 17 touched nets lose their wires and are connected
   again, the incremental global route takes them, and the detailed router
   routes them without a violation; every other net keeps its wires.
#. ``eco_finish``: fill in the gaps, extraction and the routed views; the GDS,
   the abstract and the timing views follow.

A first trial built the new next state as ``AND3(request, read shared,
AO21(same line, grant, vector bit))``, each gate at the middle of its nets.
The vector bit then passed two gates and a 52 um wire, and setup through the
new cells missed by 3.8 ps at SS on placement estimates (``AO21`` output at
122 ps of slew). The gates were rearranged so that the vector bit passes one
gate, placed beside the register: +77.2 ps on the same estimates.

In the run at cab7e8d the five stages took 6 s from the start database to the routed
one (detailed route 0.9 s), the GDS 6 s and the three timing views 10 s: 22 s
in all, plus 5 s to synthesize the patched copy for the equivalence check.
The full build of the bank in the same run took 66 s from synthesis to its
views (50 s to its routed database, detailed route 6.7 s). The machine's
tools are fast at this size; the ratio, a third, is the figure to keep.

Results
-------

The bank's ECO configuration ``dir_bank_eco`` ends in SIGNOFF PASS (28
checks passed; lock, antenna, rebuilt, levels, faults and record not
applicable in that run, since it ran outside the project's own checkout and
wrote the record), and its release run passes 30 checks, lock and the
record's 18 items among them. ``frozen`` passes every kept item with no change but the
listed sweep::

    PASS  frozen       7 of 7 items passed
    figures: cells_added=6 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=18

The goals hold the ECO to ``cells_moved`` 0, ``cells_added`` at most 6 and
``nets_rerouted`` at most 24. The ceiling of 24 is the trial ECO's 18 with
room for the router, which also moves neighbours' wires; the trial and the
release run gave the same layout (``final.def`` sha256 4867321c1aecbbeb).
``equiv`` (6 of 6, against the patched copy's synthesis) and ``rtl`` (7 of
7) pass, and ``make eco-equivalence`` (the team's equivalence checker) found
the routed netlist equivalent to the patched RTL from reset. The abstract
equals release 1.2's byte for byte (``make eco-abstract``: outline, 484 pins
and 10 obstruction shapes), and every bank pin keeps its budget in all four
contexts: ``make eco-port-budgets`` measured 2,734 pins, every one within its
group's budget, with the bank's groups within 0.3 ps of release 1.2's. The
clock report puts the changed banks' register means -5.3 to +11.7 ps from
the top's (release 1.2: -5.4 to +11.6).

.. list-table:: The bank before and after the ECO
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, func
     - +74.6 ps
     - +75.2 ps
   * - hold at FF; at SS
     - +19.3 ps; +47.7 ps
     - +19.4 ps; +48.4 ps
   * - setup through the new cells at SS (the repair stage's estimate)
     - --
     - +77.2 ps
   * - placed cells, cell area
     - 27,768, 4,016.8 um2
     - 27,773, 4,017.2 um2
   * - wire length, vias
     - 248,414 um, 345,948
     - 248,578 um, 346,073
   * - power
     - 30.705 mW
     - 30.708 mW
   * - static drop
     - 0.12 %
     - 0.12 %
   * - mutants (all, control)
     - 29 of 30, 14 of 20
     - 29 of 30, 14 of 20
   * - top's power (``betelgeuse_dir``, ``betelgeuse_dir_eco``)
     - 153.919 mW
     - 153.933 mW

Flat timing with the changed bank in all four contexts (``make
eco-flat-timing``) meets every path. Inside each bank the worst setup at SS
is now the new path into ``op_vector_read``, from the write buffer's select
through the forward mux and the tag compare, at +69.1 ps with the tag SRAM's
10 % derate, against +73.9 ps for release 1.2's worst bank path (a clock gate
enable). Across a bank's edge the figures are within 0.1 ps of release 1.2's
(setup at SS at least +200.2 ps into a bank and +391.2 ps out; hold at FF at
least +31.8 ps into and +45.3 ps out), and the worst flat paths, +55.9 ps of
setup in the pool and +11.1 ps of hold at FF, are unchanged::

    func   SS  setup all      worst         55.9  u_pool/u_engine.slot[5].index[6]$_SDFFE_PP0P_/QN -> u_pool/u_engine.slot[3].drain[2]$_SDFFE_PP0P_/D
    func   SS  setup u_bank0  inside        69.1  u_bank0/u_write_buffer.select[24]$_SDFF_PP0_/QN -> u_bank0/u_lookup.op_vector_read$_SDFF_PP0_/D
    func   FF  hold  all      worst         11.1  u_bank2_channel.spine_snp_data[44]$_DFF_P_/QN -> u_relay.g_bank[2].u_buffer.u_queue.g_entry[2].stored[58]$_SDFF_PP0_/SI

The top's ECO configuration ``betelgeuse_dir_eco`` took the frozen top's
layout with the changed bank in its four places. Every check passed but
``frozen``, whose start DEF equalled the final DEF byte for byte; the command
stops there ("frozen.start is the final layout itself"), and the run ended in
SIGNOFF OPEN. That was a fault of this plan, not of the command: the ECO's
top was a copy of the frozen top's files, and the ``[frozen]`` table belongs
to the level that the ECO changes, the bank, which has it. From release 1.4
the ECO's top reads the frozen top's layout in place, has no ``[frozen]``
table, and the byte comparison (``make eco-top-unchanged``) is gone (review
row ER10, run record ``eco_bank_2``). The top's setup and hold at SS and FF,
die, wire and cells equalled ``betelgeuse_dir``'s; its power rose by 0.014
mW with the four changed banks.

Tests on the patched copy, in the same run unless named:

* The grant round (``+test=vector`` of both ECO configurations):
  ``grant hit: 8 hits in the cycle after their grant over 4 banks (2 2 2 2),
  worst 10 cycles; 504 hits of vector-mode lines, 0 later than 14 cycles,
  worst 13, 0 without their hold-back; 0 answered out of order``. On the
  frozen RTL (``make grant-hit-case``) the same hits answer in 18 cycles::

    BENCH FAIL grant hit: read shared of line 00000000120 by agent 4 answered 18 cycles after acceptance, bound 14

* ``make eco-vector-window``: 6 of 6 runs pass, 12,268 hits decided in cycle
  4, none without its add-sharer, worst 13; on the frozen RTL (``make
  vector-window-case``) all six fail (worst 19).
* ``make eco-relay-seeds`` 16 of 16. Outside the run, at the same sources:
  ``make eco-sim`` 12 of 12, ``make eco-relay-draw`` 64 of 64 (79,758 hits
  sent, 35,399 checked, none later than 14 cycles, worst 13) and ``make
  eco-relay-removals`` 18 of 18.
* Hit latency 7, vector-mode hit latency 13, and 2,000 and 1,748 lookups per
  1,000 cycles, in both ECO configurations' bench checks.
* The bank's draw on the patched copy (``signoff run
  signoff/dir_bank_eco.toml --only mutants``) met the bar with 29 of 30 and
  14 of 20; no mutant of the new term was drawn. Of 21 hand mutants of the
  new term on a scratch copy, the grant round caught the 15 that turn it off
  for its hits or invert it, three of them only by the port hold-back check.

Not checked, or not met
-----------------------

* Six hand mutants survive the grant round and every other run: the new
  term's ``same_line``, ``op_apply`` or tag compare stuck at 1, either kind
  bit stuck at 0, and the term's output stuck at 1. Each only sets
  ``op_vector_read`` in extra cycles, which can hold the bank's queued pool
  operations back and breaks no rule seen at the ports. They were not proved
  equivalent. Release 1.4 traced each of them to the ports and states in the
  interface document that the cycle of a queued operation is free (run
  record ``eco_bank_2``, section Mutants of release 1.3's term).
* The bank's draw was run after the trial ECO of the layout, not before it.
* The ECO's repair stage found nothing to buffer; its buffering was seen to
  work only in the scratch run named above, for a hold miss. The buffer for a
  slew or load miss was not exercised.
* The top's ``[frozen]`` table has no verdict of the sign-off command (above).
* A read shared behind a joiner right after the grant still answers late
  (review row DR41); the ECO does not change it.
