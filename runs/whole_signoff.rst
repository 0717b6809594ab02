Whole sign-off of every level
=============================

Release 1.5
-----------

Release 1.5 was signed off on a new machine, in worktrees under the
project's folder, each with ``build/`` a link to its own folder under
/var/cache, so ``lock`` judged the locked limits in every run.

At commit a8a05b2, whose need of free cycles takes ``req_valid`` as a select
(run record ``eco_bank_3``), an empty build folder first got the frozen
design's three levels, their views and layout checks and release 1.3's
routed bank (``make -j2`` of those targets, then ``make eco-start``), and
the ECO's bank, its abstract, hand-off and view timing (``make eco-layout
eco-abstract eco-handoff eco-view-timing``). ``make -j2 signoff`` then ran
every step in the same folder, and those whose sources had not changed found
their results current. It ended with ``60 passed, 1 failed``::

    signoff run signoff/dir_bank.toml -j 5 --record --out build/signoff/dir_bank
    signoff run signoff/dir_pool.toml -j 5 --record --out build/signoff/dir_pool
    signoff run signoff/dir_bank_eco.toml -j 5 --record --out build/signoff/dir_bank_eco
    signoff run signoff/betelgeuse_dir.toml -j 7 --record --out build/signoff/betelgeuse_dir
    signoff run signoff/betelgeuse_dir_eco.toml -j 7 --record --out build/signoff/betelgeuse_dir_eco

    SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_pool: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS betelgeuse_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL betelgeuse_dir_eco (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The failed step was ``signoff-tops``: the new form of the need moved the ECO
top's draw, and its survivor 24 (bank 1's need without a dispatch off by
eight) was not caught. Commit 1d9b0d8 adds case f to the bench's
``write_spread`` round, which catches it (run record ``eco_bank_3``), and
changes nothing else. A copy of the build folder, checked out at 1d9b0d8,
ran the ECO's two configurations again side by side::

    SIGNOFF PASS dir_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 2217 s
    fail dir_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL betelgeuse_dir_eco (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's run had started while the bank's was emptying and rewriting its
folder, so it found no passed run of the changed bank: ``levels`` failed,
and its power counted the banks at their Liberty alone (31.05 mW against
154.4 mW). Its figures were not kept. It ran again alone after the bank's
run had passed, on the same folder, at commit f9a3ab6, which adds
``runs/signoff.csv`` of the runs above and changes nothing else::

    PASS  mutants      2 of 2 items passed, 2343 s
    PASS  drc          3 of 3 items passed, 2510 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS betelgeuse_dir_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its draw catches 26 of 30 and 18 of 20, its power is 153.73 mW, and its
setup (+93.2 ps at SS) and hold (+10.5 ps at FF) equal the frozen top's, whose
layout it reads.

The frozen design's databases equal release 1.2's: ``final.odb`` sha256
``055ebeb8dc3dfede...`` (bank) and ``4fa264c58e9bc52d...`` (pool),
``final.def`` ``cebbc03eabd6...``, ``6b94bdfc7091...`` and
``198b16b6880a0ba7...`` (top), so their figures are those of release 1.4
below. The ECO's start equals release 1.3's routed bank (``4867321c...``),
and the ECO's bank is ``final.def`` sha256 ``52ebc794a00062ac...``. The
ECO's figures are in the run record ``eco_bank_3``.

The own checks of ``make -j2 signoff`` at a8a05b2 passed on the frozen set
and on the ECO's (``make eco-NAME``), each rejecting its bad case: flat
timing worst +55.9 ps of setup at SS in both sets (inside the pool; +57.2 ps
inside each changed bank) and +11.1 ps of hold at FF; every pin within its
group's budget; the clock report (register means of the partitions -5.4 to
+11.8 ps from the top's in the frozen set and -15.5 to +5.9 ps in the ECO's,
limit 20 ps); the SLVT share; scan shift of every chain; the reset check and
the reset tree; the hand-off; and the view timing, now also on the ECO's
set::

    most optimistic view: +0.9 ps at SS hold u_pool scan output (tolerance 5 ps)
    view timing: PASS (135 groups)
    view timing: the shifted arcs are found

The bench steps of ``make signoff`` (the relay seeds, the vector window and
the bad cases on older RTL) ran at a8a05b2, before case f; CI at the final
commit runs the ECO's bad cases and its design runs on the bench with case f.

Release runs of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release runs ran on the same build folders, with the
``runs/signoff.csv`` of the whole runs above: the frozen configurations
and ``dir_bank_eco`` at commit f9a3ab6, ``dir_bank`` and ``dir_pool`` side
by side first, and ``betelgeuse_dir_eco`` at 9159b27, which adds the ECO
top's figures to ``runs/signoff.csv`` and changes nothing else. The frozen
top's release run ran beside the ECO top's whole run, ``dir_bank_eco``'s
release run, the ECO top's release run and CI; the ECO top's release run
beside the frozen top's and CI::

    signoff run signoff/dir_bank.toml -j 5 --release --out build/release/dir_bank
    signoff run signoff/dir_pool.toml -j 5 --release --out build/release/dir_pool
    signoff run signoff/dir_bank_eco.toml -j 5 --release --out build/release/dir_bank_eco
    signoff run signoff/betelgeuse_dir.toml -j 7 --release --out build/release/betelgeuse_dir
    signoff run signoff/betelgeuse_dir_eco.toml -j 7 --release --out build/release/betelgeuse_dir_eco

    SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS betelgeuse_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS betelgeuse_dir_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed in every run; ``record`` passed with 18 (``dir_bank``,
``dir_pool``), 25 (``dir_bank_eco``), 19 (``betelgeuse_dir``) and 26
(``betelgeuse_dir_eco``) items, and ``levels`` with 2 of 2 at both tops.
Their figures equal the whole runs': setup at SS +74.6, +27.9, +71.0, +93.2
and +93.2 ps, hold at FF +19.3, +19.9, +21.3, +10.5 and +10.5 ps in that
order; mutants 29 of 30 and 14 of 20 (both banks), 29 and 15 (pool), 26 and
19 (frozen top), 26 and 18 (ECO top).


The first layout of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release's first layout of the bank, with the need in its first form,
passed its whole and release runs on the earlier machine (whole runs at
60c15b0 and 52682e2, ``make release`` at 5f75c48, rows ``signoff_60c15b0_*``,
``signoff_52682e2_*`` and ``release_5f75c48_*`` of the table of runs), but
its own view timing check failed: the view was 5.1 to 5.4 ps optimistic on
the channel inputs of banks 0, 1 and 3 (tolerance 5 ps), so that ``make
signoff`` ended with ``58 passed, 3 failed``. The cause and the change that
ended it are in the run record ``eco_bank_3``.

Release 1.4
-----------

Release 1.4 was closed by one ``make -j2 signoff`` at commit a96f668, in a
clean worktree whose ``build/`` was a link to an empty folder. It built the
frozen design's three levels from their sources to GDS, release 1.3's routed
bank from the frozen one by its own stages (the ECO's start), the ECO's bank
from the patched netlist with its views and GDS, and the top's GDS with the
changed bank; it ran the five whole sign-off runs with ``--record``, the
partitions and the ECO's bank side by side and then both tops side by side,
and then the project's own checks with their bad cases on the frozen set and
on the ECO's (``make eco-NAME``)::

    signoff run signoff/dir_bank.toml -j 5 --record --out build/signoff/dir_bank
    signoff run signoff/dir_pool.toml -j 5 --record --out build/signoff/dir_pool
    signoff run signoff/dir_bank_eco.toml -j 5 --record --out build/signoff/dir_bank_eco
    signoff run signoff/betelgeuse_dir.toml -j 7 --record --out build/signoff/betelgeuse_dir
    signoff run signoff/betelgeuse_dir_eco.toml -j 7 --record --out build/signoff/betelgeuse_dir_eco

The five whole runs' last lines::

    SIGNOFF PASS dir_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_pool: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS betelgeuse_dir_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    make[2]: *** [Makefile:438: signoff-betelgeuse_dir] Killed

The frozen top's run was killed by the kernel's out-of-memory killer (one
of its tools at 7.2 GB), while the release runs of the partitions below ran
beside both tops; that was a fault of the runs' scheduling, not of the
design. It was started again alone, on the same build folder, with the same
command, and passed in 53 minutes::

    SIGNOFF PASS betelgeuse_dir: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its layout is release 1.2's (``final.def`` sha256 ``198b16b6...``).

The own checks then ran on the frozen set and passed, each rejecting its
bad case: flat timing worst +55.9 ps of setup at SS (inside the pool),
+11.1 ps of hold at FF, inside each frozen bank +73.9 ps; every pin within
its group's budget; the clock report; the SLVT share 0.0% of 189,961 cells;
scan shift 92 of 92 chains at the top; the reset check and the reset tree.
The same checks on the ECO's set (``make eco-NAME``) were still running
when this record was written; the figures of the ECO record that they give
(flat timing inside the changed bank +60.7 ps, the pool output group at
608.2 of 800 ps, the hand-off's read-back) come from a scratch build at the
sources of a96f668, outside this run.

The ECO's start equals release 1.3's routed bank (``eco-start``, sha256
``4867321c...``), and the ECO's bank is ``final.def`` sha256
``6aa12d41...``.

Release runs of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release-dir_bank release-dir_pool release-dir_bank_eco`` ran from the
project's checkout on the same build folder, with the ``runs/signoff.csv``
that the run above wrote, beside the tops' whole runs::

    SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` and ``record`` passed in each. The release runs of
``betelgeuse_dir`` and ``betelgeuse_dir_eco`` were not run at this commit.

Release 1.3
-----------

Release 1.3 was closed by one ``make -j2 signoff`` at commit cab7e8d, in a
clean worktree whose ``build/`` was a link to an empty folder. It built the
frozen design's three levels from their sources to GDS and the ECO's layouts
(the bank's ECO stages, its views and GDS, the top's GDS with the changed
bank), ran the five whole sign-off runs with ``--record``, the partitions and
the ECO's bank side by side and then both tops side by side, and then the
project's own checks with their bad cases on the frozen set and on the ECO's
(``make eco-NAME``)::

    signoff run signoff/dir_bank.toml -j 5 --record --out build/signoff/dir_bank
    signoff run signoff/dir_pool.toml -j 5 --record --out build/signoff/dir_pool
    signoff run signoff/dir_bank_eco.toml -j 5 --record --out build/signoff/dir_bank_eco
    signoff run signoff/betelgeuse_dir.toml -j 7 --record --out build/signoff/betelgeuse_dir
    signoff run signoff/betelgeuse_dir_eco.toml -j 7 --record --out build/signoff/betelgeuse_dir_eco

The run ended with ``58 passed, 0 failed`` after 123.3 minutes on 15 cores.
The ECO's own checks of a trial build shared the machine for its first 20
minutes, and the release runs below for its last 46. Every own check of the
layout passed on both sets and rejected its bad case; on the ECO's set the
port budget report measured 2,734 pins, every one within its group's budget
and the bank's groups within 0.3 ps of release 1.2's, the clock report put
the partitions' register means -5.3 to +11.7 ps from the top's (release 1.2:
-5.4 to +11.6), the view timing passed on 135 groups and the hand-off
read-back on 237 items.

The frozen design's databases equal release 1.2's byte for byte:
``final.odb`` sha256 ``055ebeb8dc3dfede...`` (bank), ``4fa264c58e9bc52d...``
(pool) and ``f37a1b7c1ed837d2...`` (top, ``final.def``
``198b16b6880a0ba7...``). The ECO's bank is ``final.def`` sha256
``4867321c1aecbbeb...``, the same as the trial ECO's. The whole runs' last
lines::

    SIGNOFF PASS dir_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_pool: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN betelgeuse_dir_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS betelgeuse_dir: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The worktree lay outside the project's own folder, where the locked files
cannot be seen, so ``lock`` had nothing to judge, and ``record`` wrote the
figures rather than compare them; both are judged by the release runs below,
which ran in the project's checkout on the same build folder. The ECO's
figures are in the run record ``eco_bank``; the frozen design's equal release
1.2's below.

Release runs of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` then ran ``signoff run --release`` on the same build folder
from the project's checkout at the same sources, with the
``runs/signoff.csv`` that the run above wrote: the partitions and the ECO's
bank side by side, then both tops. It took 57.8 minutes, the first 46 of them
beside the run above::

    SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL betelgeuse_dir_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS betelgeuse_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed in every run and ``record`` passed with 18, 18, 18, 19 and
19 items. A release run allows nothing open, so the ECO's top fails on its
pending ``frozen`` row, the only check of that run that did not pass::

    ERROR frozen       0 of 1 items passed, 7 s
            error run: frozen.start is the final layout itself [open: tool: ...]

Release 1.2
-----------

Release 1.2 was closed by one ``make -j2 signoff`` at commit 9bd1083, in a
clean checkout whose ``build/`` was a link to an empty folder. It built every
level from its sources to GDS, ran the whole sign-off runs with ``--record``,
the partitions side by side and the top after both had passed, then the
project's own checks with their bad cases and the hand-off::

    signoff run signoff/dir_bank.toml -j 6 --record --out build/signoff/dir_bank
    signoff run signoff/dir_pool.toml -j 6 --record --out build/signoff/dir_pool
    signoff run signoff/betelgeuse_dir.toml -j 12 --record --out build/signoff/betelgeuse_dir

The run ended with ``29 passed, 0 failed`` after 75.6 minutes, with CI on a
clean clone at low priority sharing the machine for its first 30.
``--record`` rewrote the top's figures in ``runs/signoff.csv`` and left the
partitions' unchanged. The partitions' netlists, DEF, routed databases and
GDS equal those of release 1.1 byte for byte (``final.odb`` sha256
``055ebeb8dc3dfede...`` for the bank, ``4fa264c58e9bc52d...`` for the pool,
``final.def`` ``cebbc03eabd6...`` and ``6b94bdfc7091...``), since release 1.2
changes only the top's outline and its flow settings, and the shared flow
scripts run the same commands for a partition. The top was laid out anew on
its lower spine (``final.odb`` sha256 ``f37a1b7c1ed837d2...``, ``final.def``
``198b16b6880a0ba7...``, the same DEF as the 50.22 um trial of the run record
"Spine height of release 1.2"). The check lines below are those of each run's
report, without their times.

Partitions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``dir_bank``
     - ``dir_pool``
   * - setup at SS, mode func
     - +74.6 ps
     - +27.9 ps
   * - hold at FF / SS
     - +19.3 / +47.7 ps
     - +19.9 / +56.8 ps
   * - setup at SS, mode shift
     - +4.95 ns
     - +5.10 ns
   * - clock latency and skew at SS
     - 227 ps, 22 ps
     - 174 ps, 20 ps
   * - power (workload run)
     - 30.70 mW
     - 23.65 mW
   * - static drop
     - 0.12 %
     - 0.16 %
   * - standard cells (logic)
     - 27,768 (22,160)
     - 34,085 (27,763)
   * - lines and branches covered
     - 99.81 %, 98.56 %
     - 99.59 %, 98.56 %
   * - mutants, all and control
     - 30 and 14 of 30 and 20
     - 29 and 15 of 30 and 20
   * - vector-mode hit latency over the bench's runs
     - 9 to 13 cycles (13 in ``workload``)
     - 9 to 13 cycles (13 in ``workload``)
   * - DRC (windows run)
     - 0 (36 of 156)
     - 0 (36 of 140)

Every figure equals release 1.1's. Each partition's bench runs in the top's
testbench, so the latency figures are the same at every level.

``dir_bank``::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  placement    4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  corners      11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  sdc          20 of 20 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dir_bank

``dir_pool``::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  placement    4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  corners      11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  sdc          20 of 20 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dir_pool

Top
~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (9bd1083)
     - release 1.1 (d241c2b)
   * - die, bounding box
     - 359.64 by 456.30 um, 164,104 um2 (goal at most 176,000)
     - 359.64 by 506.25 um, 182,068 um2
   * - spine
     - 50.22 um
     - 100.17 um
   * - setup at SS, mode func
     - +93.2 ps
     - +121.9 ps
   * - setup at SS, mode shift
     - +265.0 ps, the ``rst_n`` bound
     - +175.7 ps, the ``rst_n`` bound
   * - hold at FF / SS
     - +10.5 / +38.2 ps
     - +14.2 / +37.4 ps
   * - clock latency, skew and port skew at SS
     - 386 ps, 36 ps, 19.7 ps
     - 413 ps, 39 ps, 24.6 ps
   * - power (workload run, each partition at its own run's power)
     - 153.9 mW (partitions 146.5 mW)
     - 153.8 mW (partitions 146.5 mW)
   * - static drop
     - 0.80 % on VDD (5.59 mV at bank 2), 1.00 % on VSS (7.00 mV at bank 3)
     - 0.80 % on VDD (5.58 mV), 1.00 % on VSS (7.00 mV)
   * - standard cells of the top's own, cell area
     - 44,804, 7,216.0 um2
     - 49,666, 7,566.0 um2
   * - wire length
     - 614,708 um
     - 607,228 um
   * - lines and branches covered
     - 99.90 %, 99.20 %
     - 99.90 %, 99.20 %
   * - mutants, all and control
     - 26 and 19 of 30 and 20
     - 26 and 19 of 30 and 20
   * - DRC (windows run)
     - 0 (332 of 1,656)
     - 0 (368 of 1,836)

The die lost 17,964 um2 (9.9 %). Setup between registers fell from +121.9 to
+93.2 ps and hold at FF from +14.2 to +10.5 ps, with the shift hops now
repaired to 15 ps of hold and the top's cells packed into half the spine. The
``rst_n`` bound rose from +175.7 to +265.0 ps through the planned tree, five
buffers to its last flop at 273.9 ps at SS (367.4 ps through eight in release
1.1). The top's own cells fell by 4,862, most of them hold buffers (6,362
against 11,901, run record "Spine height of release 1.2"). Wire length rose
by 1.2 %, since more of the western banks' wires run through the lower band.

``betelgeuse_dir``::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  structure    6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  placement    4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      5 of 5 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  corners      11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  sdc          20 of 20 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  levels       2 of 2 items passed
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS betelgeuse_dir

Own checks of the same run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The own checks and their bad cases printed::

    relay seeds: 16 passed, 0 failed
    flat timing: every slack met
    flat timing: the bad case is rejected
    port budgets: the bad case is rejected
    port budgets: the pool outputs held to 500 ps are rejected
    clock report: PASS
    clock report: both bad cases are rejected
    PASS whole design SLVT 0.0% of 189,961 standard cells, each partition once per instance, limit 28%
    vt report: the bad case is rejected
    scan shift: 14 of 14 chains pass, 0 fail
    scan shift: 12 of 12 chains pass, 0 fail
    scan shift: 92 of 92 chains pass, 0 fail
    scan shift: the crossed chains are found
    XCHECK PASS
    xcheck: the register without reset is found
    handoff check: 237 passed, 0 failed
    handoff case: the truncated view, the missing constraints and the constraints that source sdc.tcl are found
    view timing: PASS (135 groups)
    view timing: the shifted arcs are found

Flat timing across the levels, with every partition's netlist and wires in
place: setup at SS +55.9 ps (inside the pool, as in release 1.1), hold at FF
+11.1 ps (from bank 2's channel register to the relay's queue, on the scan
path), and across a partition's edge at least +106.2 ps of setup at SS (into
the pool) and +31.8 ps of hold at FF (a scan input of bank 0). The tag
compare keeps +291.8 ps in every bank context. The partitions' register means
lie -5.4 to +11.6 ps from the top's at SS and -1.1 to +11.8 ps at FF, within
the project's 20 ps. No timing view is more than 1.1 ps optimistic against
flat timing (``make view-timing``, hold at FF on bank 2's pool outputs).

``make port-budgets`` holds every functional pin of every context against its
group's budget from the partition's constraints, and every pin is within it.
The nearest are the pool's lane inputs (``pq1_data[57]``, 897.6 of 975 ps),
the banks' pool outputs (609.9 of 800 ps) and the pool's relay outputs
(``pr_data[142]``, 376.3 of 425 ps, against 415.8 in release 1.1). The
pool's ``vrsp_valid`` needs 732.0 of its 875 ps (863.2 in release 1.1).

Release runs
~~~~~~~~~~~~

``make release`` ran ``signoff run --release`` on the same layouts, in the
same checkout at commit 9bd1083 with its ``runs/signoff.csv`` as the run above
had rewritten it, so the record check compared every figure with that run::

    signoff run signoff/dir_bank.toml -j 6 --release --out build/release/dir_bank
    signoff run signoff/dir_pool.toml -j 6 --release --out build/release/dir_pool
    signoff run signoff/betelgeuse_dir.toml -j 12 --release --out build/release/betelgeuse_dir

Each ended in SIGNOFF PASS. The record check passed 18 of 18 items for each
partition and 19 of 19 for the top, and the top's levels check found both
partitions' release reports passing::

    SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS betelgeuse_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make release`` started after ``make -j2 signoff`` had ended and took 40.5
minutes: the partitions side by side for about 21 minutes, then the top for
about 19. ``signoff/pending`` was empty.

CI
--

CI (``.ci/run``) on a clean clone of commit 13a992b with an empty ``HOME``,
at low priority beside the run above, passed all 18 steps in 1,260 s with
the steps side by side. Alone on the idle machine, after ``make release``, a
clean clone of commit 635f18c with an empty ``HOME`` passed all 18 in 501 s,
the longest step being the top's design checks (472 s).
