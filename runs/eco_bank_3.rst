ECO of the bank for DR47 and DR48 (release 1.5)
===============================================

Release 1.5 is release 1.4 with a third change to the bank partition
(``eco/rtl_1.5.patch`` after the patches of releases 1.3 and 1.4, and
``eco/tb_1.5.patch`` for the bench). It mends two faults of release 1.4's RTL
(review rows DR47 and DR48) and gives the reason that holds for the bound on
the scan ports in mode ``func``. Every figure below comes from the whole
sign-off runs of this release (run record ``whole_signoff``): those of
``dir_bank_eco`` and ``betelgeuse_dir_eco`` at commit 52682e2 (runs
``signoff_52682e2_bank_eco`` and ``signoff_52682e2_top_eco`` of the table of
runs) and the project's own checks at 60c15b0, whose RTL and layouts are the
same, unless a line names another run.

Writing lookups spread over the banks (DR47)
--------------------------------------------

Two ports whose heads alternate between two banks each, with lookups that
write the bank (read shareds and read owns of lines with no entry, read
shareds that add a second pointer), were accepted 1,776 to 1,778 times per
1,000 cycles, not 2,000, and port 0 alone 889 times, not 1,000. The bench's
throughput round measures hits, which write nothing, and could not see it.

``bank_schedule`` took every buffered word, waiting replay and apply,
waiting recall operation and waiting late response as a free cycle needed,
and raised ``sched_free`` while that need exceeded the pulses of the last
three cycles. A bank that receives a writing lookup every other cycle always
holds a buffered word, since each drains two cycles after it is written, so
the pulses never stopped. About one in nine fell in the cycle in which the
port's head was to go to that bank, and the port dispatched nothing in it.

The need now counts only the work beyond the cycles that the bank's own
traffic already leaves free: the cycles of stages 2 to 4 and of the next
dispatch (the bank's ``req_valid``) that carry no lookup. Such a bank asks for
no free cycle, and its buffer drains in the cycles between its lookups.

Replay order after a recall (DR48)
----------------------------------

An in-flight entry whose pool operation a recall retries is parked on the
recall's slot alone, so the entries of one line that a recall retries are
released in the same cycle and kept no order among themselves. The replay
pick takes the lowest-numbered entry, and a replay passed only waiting
entries, so the oldest saw the younger released entries as blockers and
waited again, and the youngest replayed first, missed and took the hint.

``bank_inflight`` now keeps the order of acceptance of its entries, a
matrix of one bit for each pair (``older``, 64 registers at ``INFLIGHT`` = 8)
set when an entry takes a request and cleared as entries retire, and marks an
entry whose replay is in the pipeline (``replay_issued``). In
``bank_decision`` a replay passes younger entries that replay and waiting
entries, but never an older waiting entry of its line, and waits only for
older entries. The wait graph therefore runs from younger to older entries
and the recall's records, and a replay that only younger entries held goes
again at once.

Tests
-----

Both rounds are in ``eco/tb_1.5.patch`` and run inside the bench runs that
the ECO's configurations already have, since a configuration allows at most
12 runs: ``write_spread`` after the throughput round of ``+test=workload``,
``recall_order`` after the recall round of ``+test=recall``. Each also runs
alone by its own test name. Both watch only the slice's ports.

``write_spread`` sends, after start-up and with receivers of 24 entries that
return their credits at once, read shareds of lines without an entry from
port 0 to banks 0, 1, 0, 1 and from port 1 to banks 2, 3, 2, 3, keeps both
ingress queues full and counts the requests accepted in 1,000 cycles after a
warm-up of 200. Case b sends read owns, case c read shareds that add a second
pointer, case d port 0 alone, and case e two in a row to each bank (0, 0, 1,
1). No set needs a victim.

``recall_order`` runs 16 cases on a line of bank 2, each from a fresh start:
4 on a line with three sharers and 12 in which agent 3's read allocates and
agent 4's read joins it one cycle later. A configuration write sets the
watermark to 1,024 so that the pool recalls the line's vector, while six or
seven reads from agents without a copy arrive one a cycle on alternating
ports. The line's sharers hold their acknowledgments until the watermark is
back at 8, so the line is recalled once. The reads whose agent the recall did
not invalidate are the ones left out of the vector. Among them, oldest first,
the round checks that the oldest takes the one miss hint (none when it is the
joiner), that the replays with a response answer in order of acceptance, and
that a read own afterwards invalidates every one of them once.

.. list-table:: The tests of release 1.5 on release 1.4's RTL and on the patched RTL
   :header-rows: 1

   * - round
     - release 1.4
     - release 1.5
   * - ``write_spread`` a, b, c (per 1,000 cycles)
     - 1,778, 1,778, 1,778
     - 2,000, 2,000, 2,000
   * - ``write_spread`` d, port 0 alone
     - 889
     - 1,000
   * - ``write_spread`` e, two in a row to each bank
     - 1,600
     - 2,000
   * - ``recall_order``, reads left out of the vector over 16 cases
     - 109, case 0 fails: the miss hint names agent 9, the youngest, not agent 5
     - 109, every case passes

Hand mutants of the change
--------------------------

Eight mutants of the change, each selected by a plusarg in one scratch copy of
the patched RTL with the test patch, ran all 12 runs of the ECO top's bench
(outside the run, with the RTL of 60c15b0 and the test patch of f02a1f9):

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - the stage 4 term left out of the free cycles
     - caught by ``write_spread`` (1,818)
   * - every entry taken as older
     - caught, no response after 6,000 cycles in 6 runs
   * - the older-waiting rule left out (a replay passes every waiting entry)
     - caught by ``recall_order`` (agent 8 answered before agent 7)
   * - a replay waits for every blocker, younger ones too
     - caught, no response after 6,000 cycles in ``recall``
   * - the next dispatch left out of the free cycles
     - survives
   * - one free cycle more counted
     - survives
   * - the pass of younger replays left out
     - survives
   * - a replay in the pipeline not marked as replaying
     - survives

The four survivors were argued from the RTL, not proved equivalent. Leaving
out the next dispatch, or counting one free cycle more, changes when the bank
asks for a free cycle, and in these runs no such pulse fell on a cycle in
which a port had a lookup for that bank. The stop rule still bounds the
write buffer, so the cost is latency of the bank's own work, which no
limit names. Without the pass of younger replays, the oldest replay is held
once by its younger neighbours, waits on no entry, and replays again at once,
by which time they wait behind it, so the order is kept at a cost of a few
cycles. No test that fails on these four was found in this release.

Layout
------

The bank is placed and routed again from the netlist of the patched copy,
with the frozen design's floorplan, macro, grid, scan and stage scripts and
release 1.3's pins, as for release 1.4 (run record ``eco_bank_2``). The
abstract equals release 1.2's (``make eco-abstract``: outline, 484 pins and
10 obstruction shapes, 0 differ), so the top is not laid out again. The
routed bank is ``final.def`` sha256 ``203e2ddec2583e8b...``; the start still
equals release 1.3's routed bank (``make eco-start``, ``4867321c...``).

.. list-table:: The bank at sign-off (``dir_bank_eco``)
   :header-rows: 1

   * - figure
     - release 1.4 (run at a96f668)
     - release 1.5
   * - cells synthesized, registers
     - 22,089, 4,417
     - 22,494, 4,489
   * - placed cells, cell area
     - 27,417, 4,018.1 um2
     - 28,191, 4,102.1 um2
   * - setup at SS (5% OCV), mode func
     - +75.5 ps
     - +39.2 ps
   * - hold at FF / SS
     - +19.0 / +50.7 ps
     - +19.1 / +53.7 ps
   * - wire length
     - 242,900 um
     - 253,933 um
   * - static drop
     - 0.13%
     - 0.15%
   * - cells added, removed, resized, moved; nets rerouted (against release 1.3's bank)
     - 1,511, 1,867, 15,480, 25,901; 29,530
     - 2,879, 2,461, 16,538, 25,304; 30,454

The 72 new registers are the order matrix and the replay marks. The five
paths of the sign-off's setup report at SS all run from the ``rst_n`` port,
with its 575 ps input budget, to the snoop output registers (+39.2 to
+45.4 ps). Power is not compared, since the run that gives it
(``+test=workload``) now also holds the ``write_spread`` round (30.87 mW over
17.6 us, against 30.62 mW over 6.2 us).

Flat timing and own checks
--------------------------

The project's own checks of the layout ran on the ECO's set in the run at
60c15b0 (``make eco-NAME``), and each passed and rejected its bad case but
the view timing check, below. In
the flat layout with the changed bank in its four places, the worst setup
path at SS is now inside each bank, from ``u_lookup.internal_valid`` to
``u_schedule.free_needed[0]`` (+46.4 ps), the term that this release adds;
the pool's worst path keeps +55.9 ps and the worst hold path at FF +11.1 ps::

    func   SS  setup u_bank0  inside        46.4  u_bank0/u_lookup.internal_valid$_SDFFE_PP0P_/QN -> u_bank0/u_schedule.free_needed[0]$_SDFF_PP0_/D
    func   SS  setup u_pool   inside        55.9  u_pool/u_engine.slot[5].index[6]$_SDFFE_PP0P_/QN -> u_pool/u_engine.slot[3].drain[2]$_SDFFE_PP0P_/D
    func   FF  hold  all      worst         11.1  u_bank2_channel.spine_snp_data[44]$_DFF_P_/QN -> u_relay.g_bank[2].u_buffer.u_queue.g_entry[2].stored[58]$_SDFF_PP0_/SI

The equivalence checker of the project proves the routed bank equal to the
patched RTL from reset (``make eco-equivalence``). The reference of the
first patch (2e7559f) was reported to read past the last row of the order
matrix, a read that simulation gives as x; commit 60c15b0 selects the row by
compare, and the reference then had no open value.

The view timing check compares the changed bank's timing views, read in the
top's netlist, with flat timing. It fails on the channel input group of
banks 0, 1 and 3, where the view claims 5.1 to 5.4 ps more setup slack at SS
than flat timing (tolerance 5 ps). The path is the new one from the bank's
``req_valid`` input to ``u_schedule.free_needed[0]``, with at least 281.5 ps
of flat slack, so no limit is at risk, but the check stands failed::

    SS  setup u_bank0  channel  input      357.3     362.7    +5.4  u_bank0_channel.bank_req_valid$_DFF_P_/QN -> u_bank0/u_schedule.free_needed[0]$_SDFF_PP0_/D

The difference lies in the view itself, not in the top's context. ``make
ECO=1 view-slew-probe`` (``scripts/view_slew_probe.tcl``, a measurement run
by hand, outside ``make signoff`` and CI) times the routed bank alone at SS
from the constraints that the views are written from, and reads the
committed view's setup table at the same slews. It was run at commit
34b3849 on the layouts of the run at 60c15b0. ``graph`` is the bank's own
timing with every fan-in's slew merged at each pin; ``path`` the same with
the other inputs of each cell on the worst path turned off; ``side off`` a
view written by the same writer in that second state; ``no out-out`` the
bank's own timing with the path's arcs from one output pin of a cell to
another turned off::

    slew      graph     path     view  side off no out-out graph-path view-graph  view drop    view-no
    20        443.7    438.9    437.7     433.0      438.3       +4.9       -6.0       +4.8       -0.5
    80        462.0    457.1    455.9     451.2      456.5       +4.9       -6.0       +4.8       -0.5
    160       477.8    472.9    471.8     467.0      472.3       +4.8       -6.0       +4.8       -0.5
    endpoint u_schedule.free_needed[0]$_SDFF_PP0_/D, 19 side inputs turned off
    output-to-output arcs on the path: _38117_/CON -> _38117_/SN

The view is 6.0 ps under the bank's own timing at every input slew from 20
to 160 ps. The worst path runs through a full adder (``FAx1``) from its
carry input to its carry output and on from the carry output to its sum
output, an arc of the cell's Liberty from one output pin to another. With
that arc turned off the bank's own timing comes within 0.5 ps of the view,
so the view writer leaves such arcs out, and takes the direct arc from the
carry input to the sum, which is 5.5 ps faster here. The merged slews of the
adder chain are not the cause: the view follows them (4.8 ps lower with the
side inputs off, against 4.9 ps in the bank's own timing). The same probe on
``rsp_credit``, a shallow input without such an arc, gives the view equal to
the bank's timing (``-0.0`` at every slew). Flat timing and sign-off take the
arc, so the view is the optimistic side.

The miss is a fault of the timing-view writer (see ``tools/``), not of the
bank: flat timing, which judges the real wiring, has 281.5 ps on the path.
The check stays failed as a listed miss, with its tolerance unchanged.

Since the check judges each port group by its worst path only, ``make ECO=1
view-slew-probe-inputs`` ran the probe at 80 ps on every input pin of the
changed bank's SS view but ``clk`` and ``scan_en`` (at 64de907, on the same
layouts, 11 minutes). Of 152 pins, 137 gave a result: the view lies 0.0 to
0.2 ps under the bank's own timing on 136 of them and 6.0 ps under it on
``req_valid``. 15 gave none: 14 have no timed path (the eleven unread bits
of ``ack_data``, ``pr_data[0]`` and ``req_data[23:22]``), and on ``rst_n``
the worst path moves to another endpoint once the side inputs are off, which
the probe refuses. Outputs and the hold arcs were not probed::

    view more than 1 ps under the bank's own timing: req_valid  462.0 457.1 455.9 451.2 456.5 +4.9 -6.0 +4.8 -0.5
    137 pins measured, 15 without a result

Mutant draws
------------

The bank's draw (``dir_bank_eco``) catches 29 of 30 and 14 of 20 control
mutants (bars 26 and 14), with mutant 8 and control mutants 93, 103, 106,
107, 108 and 110 left, as on release 1.4's bank but for 107. The ECO top's
draw moved with the new RTL, and CI at 60c15b0 caught 25 of 30 (bar 26).
Two rounds were added to the test patch at 52682e2:

* ``recall_records`` (in ``+test=corners``) recalls 48 vectors of bank 0 at
  once while the acknowledgments are held 24 to 52 cycles, so that the pool
  reuses each slot while the bank still holds its first record. It catches
  survivor 12, the pick of the second record of slot 4 stuck off, with which
  one recall never ends. This was run against the mutated netlist of the
  sign-off's own draw, rebuilt with this bench, outside the run.
* ``vector_rows`` (in ``+test=exhaust``) gives each of the 1,024 vector rows
  a fourth sharer and checks that the read own of its line invalidates all
  four once. It was written against survivor 17 and does not catch it: that
  mutant changes only the index field of the pool's replies other than a
  grant, which the bank does not read.

With them the ECO top's draw catches 26 of 30 and 18 of 20 (CI at 52682e2).
Survivors 0 (a recall record ignored by the joiner's test in bank 0), 1 (one
dependency bit of one entry's wait-any wake) and 10 (a bit of the relay
buffer's reach above what its own assertion allows) were not answered.

Sign-off
--------

Both ECO configurations at 52682e2, whole runs with ``--record`` (run record
``whole_signoff``)::

    PASS  mutants      2 of 2 items passed, 1525 s
    SIGNOFF PASS dir_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2134 s
    SIGNOFF PASS betelgeuse_dir_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ECO top reads the frozen top's layout, so its setup (+93.2 ps at SS) and
hold (+10.5 ps at FF) equal the frozen top's; its draw catches 26 of 30 and
18 of 20. Their release runs, ``make release`` at 5f75c48 on the same
layouts, passed with the same figures, beside those of the frozen
configurations (run record ``whole_signoff``)::

    SIGNOFF PASS dir_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS betelgeuse_dir_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
