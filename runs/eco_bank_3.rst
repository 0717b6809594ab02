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
pointer, case d port 0 alone, case e two in a row to each bank (0, 0, 1,
1) and case f five in a row to each bank (from 1d9b0d8, see Mutant draws
below). No set needs a victim.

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
   * - ``write_spread`` f, five in a row to each bank
     - 1,666 (CI at 9159b27, ``write-spread-case``)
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
routed bank is ``final.def`` sha256 ``52ebc794a00062ac...`` (the first
layout's was ``203e2ddec2583e8b...``); the start still equals release 1.3's
routed bank (``make eco-start``, ``4867321c...``). The figures of release 1.5
are those of the whole run at a8a05b2 (run ``signoff_a8a05b2_bank_eco`` of the
table of runs), with the first layout's in the column beside them.

.. list-table:: The bank at sign-off (``dir_bank_eco``)
   :header-rows: 1

   * - figure
     - release 1.4 (run at a96f668)
     - release 1.5, first layout (run at 52682e2)
     - release 1.5 (run at a8a05b2)
   * - cells synthesized, registers
     - 22,089, 4,417
     - 22,494, 4,489
     - 22,418, 4,489
   * - placed cells, cell area
     - 27,417, 4,018.1 um2
     - 28,191, 4,102.1 um2
     - 28,462, 4,112.2 um2
   * - setup at SS (5% OCV), mode func
     - +75.5 ps
     - +39.2 ps
     - +71.0 ps
   * - hold at FF / SS
     - +19.0 / +50.7 ps
     - +19.1 / +53.7 ps
     - +21.3 / +52.4 ps
   * - wire length
     - 242,900 um
     - 253,933 um
     - 248,343 um
   * - static drop
     - 0.13%
     - 0.15%
     - 0.11%
   * - cells added, removed, resized, moved; nets rerouted (against release 1.3's bank)
     - 1,511, 1,867, 15,480, 25,901; 29,530
     - 2,879, 2,461, 16,538, 25,304; 30,454
     - 3,416, 2,727, 16,413, 25,039; 30,672

The 72 new registers are the order matrix and the replay marks. In the
sign-off's setup report at SS the worst path runs from
``u_lookup.op_entry[1]`` to ``u_write_buffer.count[3]`` (+71.0 ps), and the
next four from the recall records and the lookup's set to the in-flight
entries' index (+82.3 to +84.2 ps); on the first layout all five had run
from the ``rst_n`` port, with its 575 ps input budget, to the snoop output
registers (+39.2 to +45.4 ps). Power is not compared with release 1.4, since
the run that gives it (``+test=workload``) now also holds the
``write_spread`` round (30.83 mW over 17.6 us, against 30.62 mW over
6.2 us).

Flat timing and own checks
--------------------------

The project's own checks of the layout ran on the ECO's set in ``make -j2
signoff`` at a8a05b2 (``make eco-NAME``), and each passed and rejected its
bad case, the view timing check included (below). In the flat layout with
the changed bank in its four places, the worst setup path at SS is the
pool's (+55.9 ps), and inside each changed bank it runs from
``u_lookup.op_entry[1]`` to ``u_write_buffer.count[3]`` (+57.2 ps); the
worst hold path at FF keeps +11.1 ps. On the first layout the worst path
inside each bank had run from ``u_lookup.internal_valid`` to
``u_schedule.free_needed[0]`` (+46.4 ps)::

    func   SS  setup all      worst         55.9  u_pool/u_engine.slot[5].index[6]$_SDFFE_PP0P_/QN -> u_pool/u_engine.slot[3].drain[2]$_SDFFE_PP0P_/D
    func   SS  setup u_bank0  inside        57.2  u_bank0/u_lookup.op_entry[1]$_SDFF_PP0_/QN -> u_bank0/u_write_buffer.count[3]$_SDFF_PP0_/D
    func   FF  hold  all      worst         11.1  u_bank2_channel.spine_snp_data[44]$_DFF_P_/QN -> u_relay.g_bank[2].u_buffer.u_queue.g_entry[2].stored[58]$_SDFF_PP0_/SI

The changed bank's clock reaches its registers a little earlier than the
frozen bank's: their mean lies -15.5 to +5.9 ps from the top's registers'
mean over the four places and both corners (limit 20 ps), against -5.4 to
+11.8 ps with the frozen banks (``make eco-clock-report``, ``make
clock-report``).

The equivalence checker of the project proves the routed bank equal to the
patched RTL from reset (``make eco-equivalence``). The reference of the
first patch (2e7559f) was reported to read past the last row of the order
matrix, a read that simulation gives as x; commit 60c15b0 selects the row by
compare, and the reference then had no open value.

The form of the need and the timing view
----------------------------------------

The view timing check compares the changed bank's timing views, read in the
top's netlist, with flat timing. On the release's first layout of the bank
(the whole runs at 60c15b0 and 52682e2) it failed on the channel input group
of banks 0, 1 and 3, where the view claimed 5.1 to 5.4 ps more setup slack at
SS than flat timing (tolerance 5 ps), on the path from the bank's
``req_valid`` input to ``u_schedule.free_needed[0]``::

    SS  setup u_bank0  channel  input      357.3     362.7    +5.4  u_bank0_channel.bank_req_valid$_DFF_P_/QN -> u_bank0/u_schedule.free_needed[0]$_SDFF_PP0_/D

The difference lay in the view itself. ``make ECO=1 view-slew-probe``
(``scripts/view_slew_probe.tcl``, a measurement run by hand, outside ``make
signoff`` and CI) times the routed bank alone at SS from the constraints that
the views are written from, and reads the view's setup table at the same
slews. ``graph`` is the bank's own timing with every fan-in's slew merged at
each pin; ``path`` the same with the other inputs of each cell on the worst
path turned off; ``side off`` a view written by the same writer in that
second state; ``no out-out`` the bank's own timing with the path's arcs from
one output pin of a cell to another turned off. At commit 34b3849, on the
first layout::

    slew      graph     path     view  side off no out-out graph-path view-graph  view drop    view-no
    20        443.7    438.9    437.7     433.0      438.3       +4.9       -6.0       +4.8       -0.5
    80        462.0    457.1    455.9     451.2      456.5       +4.9       -6.0       +4.8       -0.5
    160       477.8    472.9    471.8     467.0      472.3       +4.8       -6.0       +4.8       -0.5
    endpoint u_schedule.free_needed[0]$_SDFF_PP0_/D, 19 side inputs turned off
    output-to-output arcs on the path: _38117_/CON -> _38117_/SN

The first form added ``!req_valid`` into the count of free cycles, and
synthesis put it on the carry input of a full adder (``FAx1``); the worst
path ran from the carry input to the carry output and on from the carry
output to the sum, an arc of the cell's Liberty from one output pin to
another. With that arc turned off the bank's own timing came within 0.5 ps
of the view, so the view writer leaves such arcs out (see ``tools/``). Merged
slews were not the cause: the view followed them (4.8 ps lower with the side
inputs off, against 4.9 ps in the bank's own timing). The probe over every
input pin at 80 ps (``make ECO=1 view-slew-probe-inputs``, at 64de907) found
no other pin more than 0.2 ps off.

Commit a8a05b2 gives the need a form whose path the view times as flat
timing does. ``req_valid`` now selects one of two needs made without it,
the work beyond the free cycles of stages 2 to 4 and that work less one more
free cycle, so its path into the bank runs through a select and no adder.
The next state of every register is unchanged: ``make need-form-proof``
(``scripts/need_form_proof.sh``, by hand, outside ``make signoff`` and CI,
since it reads the first form from the patch at 05f6de3) proves the two
forms of ``bank_schedule`` equal register by register, and its case, with
one free cycle dropped from the need without a dispatch, fails on
``free_needed``::

    need form: Found 58 $equiv cells in equiv: Of those cells 58 are proven and 0 are unproven.
    NEED FORM PASS
    need form: Found 58 $equiv cells in equiv: Of those cells 53 are proven and 5 are unproven.
    NEED FORM FAIL: the forms differ, or the proof did not end (exit 1, build/eco/need_form_case/proof.log)

In the synthesized bank the worst path from ``req_valid`` to
``free_needed`` takes 128.8 ps at SS with no adder, against 486.3 ps through
three full adders in the first form (the synthesized netlists of both forms,
timed alone without wires, by hand). The bank was laid out again from the
new netlist by the same ECO flow, in the run at a8a05b2 below. On that
layout the probe gives the view equal to the bank's own timing on
``req_valid``, with no such arc on the path (at a8a05b2)::

    slew      graph     path     view  side off no out-out graph-path view-graph  view drop    view-no
    20         63.3     60.4     63.3      60.4       63.3       +2.9       -0.0       +2.9       -0.0
    80         81.7     78.8     81.7      78.8       81.7       +2.9       -0.0       +2.9       -0.0
    160        97.3     94.4     97.3      94.4       97.3       +2.9       -0.0       +2.9       -0.0
    endpoint u_schedule.free_needed[3]$_SDFF_PP0_/D, 13 side inputs turned off
    output-to-output arcs on the path: none

Over every input pin at 80 ps (``make ECO=1 view-slew-probe-inputs`` at
a8a05b2), 137 of 152 pins gave a result, and on each the view lies 0.0 to
0.6 ps under the bank's own timing (0.6 ps on ``req_data[52]``,
``req_data[50]`` and ``req_data[46]``, whose ``view-no`` column shows the
same, so no output-to-output arc causes it). The 15 pins without a result are
those of the first layout: the eleven unread bits of ``ack_data``,
``pr_data[0]`` and ``req_data[23:22]`` with no timed path, and ``rst_n``,
whose worst path moves to another endpoint once the side inputs are off.
Outputs and the hold arcs were not probed.

The view timing check then passes on the ECO's set (``make
eco-view-timing`` in ``make -j2 signoff`` at a8a05b2). The channel input
group of each bank, whose worst setup path is the one from ``req_valid``,
reads 0.3 to 0.5 ps more slack through the view than flat, and no view is
more than 0.9 ps optimistic::

    SS  setup u_bank1  channel  input      682.7     683.1    +0.4  u_bank1_channel.bank_req_valid$_DFF_P_/QN -> u_bank1/u_schedule.free_needed[3]$_SDFF_PP0_/D
    most optimistic view: +0.9 ps at SS hold u_pool scan output (tolerance 5 ps)
    view timing: PASS (135 groups)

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

With them the ECO top's draw caught 26 of 30 and 18 of 20 (CI at 52682e2).

The need's new form (a8a05b2) moved the ECO top's draw once more: in the
whole run at a8a05b2 it caught 25 of 30. The new survivor 24 inverts bit 3
of ``work - 5'(stage_free)`` in bank 1's need without a dispatch, so that
bank asks for up to eight free cycles more whenever its work exceeds the
stages' free cycles by two or more and no lookup comes next. Run by hand on
the sign-off draw's mutated bench (its own binary, ``+signoff_mutant=24``),
every run passes, and the mutant changes only timing: ``+test=vector``
ends 9 cycles later, ``+test=corners`` 2 cycles later with one hint dropped
less, and ``+test=exhaust``, whose mass recall depends on timing, 47 cycles
later with 870 recalls against 867; the other runs print the same. A
scratch copy of the
``write_spread`` round with longer runs to each bank found where it costs
acceptance::

    runs to each bank        1 to 4    5       6       8
    both ports, unmutated    2,000     2,000   2,000   2,000
    both ports, mutant 24    2,000     1,909   1,923   1,942
    port 0 alone, mutant 24  1,000     909     923     942

Commit 1d9b0d8 adds case f to ``write_spread``, read shareds of lines
without an entry five in a row to each bank, which must reach 2,000 per
1,000 cycles. It does on the patched RTL, and the mutated bench fails::

    BENCH FAIL write spread: case f, read shareds of lines without an entry, five in a row to each bank: 1909 requests accepted per 1,000 cycles, expected 2000 (cycle 15567)

With it the ECO top's draw catches 26 of 30 and 18 of 20 again (whole run at
f9a3ab6), with survivors 0 (a recall record ignored by the joiner's test in
bank 0), 1 (one dependency bit of one entry's wait-any wake), 10 (a bit of
the relay buffer's reach above what its own assertion allows) and 17, and
control survivors 97 and 106; 0, 1 and 10 were not answered. The bank's draw
is unchanged by the new form: 29 of 30 and 14 of 20, with the same
survivors.

The two hand mutants of the need that survived above were written again
for the new form, each selected by a plusarg in a scratch copy of the
patched RTL (``req_valid`` always taken as a dispatch; one free cycle more
counted in both needs), and run by hand at 1d9b0d8 in ``+test=workload``
only, which holds ``write_spread``: both still pass it, case f included.

Sign-off
--------

The ECO's configurations on the layout of a8a05b2 with the bench of 1d9b0d8,
whole runs with ``--record`` (run record ``whole_signoff``): ``dir_bank_eco``
at 1d9b0d8 and ``betelgeuse_dir_eco`` at f9a3ab6::

    SIGNOFF PASS dir_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS betelgeuse_dir_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ECO top reads the frozen top's layout, so its setup (+93.2 ps at SS) and
hold (+10.5 ps at FF) equal the frozen top's. Their release runs are in the
run record ``whole_signoff``::

    SIGNOFF PASS dir_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS betelgeuse_dir_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``dir_bank_eco``'s ran at f9a3ab6 and ``betelgeuse_dir_eco``'s at 9159b27.
