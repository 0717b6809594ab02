Whole sign-off of every level
=============================

Release 1.0.1 was closed by one ``make -j2 signoff`` at commit dfb1719, the
release's last design commit, in a clean checkout whose ``build/`` was a link
to an empty folder: ``28 passed, 0 failed`` in 92 minutes, every level in
SIGNOFF PASS, and ``runs/signoff.csv`` as committed at 5ba0912. The machine that held that build was replaced while its
``make release`` ran, and that release run's results were lost.

The run below repeats it at commit 642bff0, which differs from dfb1719
in documents and run records only, again in a clean checkout with ``build/``
a link to an empty folder. It built every level from its sources to GDS, ran
the whole sign-off runs with ``--record``, the partitions side by side and
the top after both had passed, then the project's own checks with their bad
cases and the hand-off::

    signoff run signoff/dir_bank.toml -j 6 --record --out build/signoff/dir_bank
    signoff run signoff/dir_pool.toml -j 6 --record --out build/signoff/dir_pool
    signoff run signoff/betelgeuse_dir.toml -j 12 --record --out build/signoff/betelgeuse_dir

``--record`` rewrote ``runs/signoff.csv`` unchanged: every figure of the
three levels equals that of the run at dfb1719. The
partitions' routed databases are those of release 1.0 (commit 2b787e7),
byte for byte (``final.odb`` sha256 ``055ebeb8dc3dfede...`` for the bank,
``4fa264c58e9bc52d...`` for the pool), since the flow repeats exactly at a
fixed thread count and nothing of the partitions changed. The top was placed
and routed anew around the relay buffers of commit dfb1719 (``final.odb``
sha256 ``e53a0429c8425763...``, ``final.def`` ``6bfbeabd61dd7a75...``). The check lines
below are those of each run's report, without their times.

Partitions
----------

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
     - 9 to 14 cycles (13 in ``workload``)
     - 9 to 14 cycles (13 in ``workload``)
   * - DRC (windows run)
     - 0 (36 of 156)
     - 0 (36 of 140)

Every figure equals release 1.0's but the pool's coverage (98.97 % and
98.08 % there), which rose with the bench's new rounds. Each partition's
bench runs in the top's testbench, so the latency figures are the same at
every level; their maximum, 14 cycles, comes from ``corners``. Both
partitions keep their worst path on their own port: the bank on its reset,
the pool on its lanes.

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
---

.. list-table::
   :header-rows: 1

   * - figure
     - ``betelgeuse_dir``
   * - setup at SS, modes func and shift
     - +90.0 ps, the 500 ps bound of ``rst_n`` to the reset synchronizer
       (recovery); between registers +108.9 ps, a relay buffer entry of bank
       2 to one of bank 0
   * - hold at FF / SS
     - +16.4 / +46.7 ps, a scan input of bank 2's channel registers
   * - output setup at SS
     - +164.0 ps (``req0_credit``)
   * - clock latency, skew and port skew at SS
     - 398 ps, 23 ps, 7.8 ps
   * - power (workload run, each partition at its own run's power)
     - 154.3 mW (standard cells of the top 7.87 mW, leakage 0.01 mW),
       955.9 nJ over the workload
   * - static drop
     - 0.80 % on VDD (5.58 mV at ``u_bank2``), 1.00 % on VSS (7.00 mV at ``u_bank3``)
   * - standard cells of the top's own (logic)
     - 40,548 (22,056; 138,459 logic cells over all levels)
   * - lines and branches covered
     - 99.90 %, 99.02 %
   * - mutants, all and control
     - 27 and 19 of 30 and 20
   * - DRC (windows run)
     - 0 (368 of 1,836)

Against release 1.0 the top's setup fell from +105.2 ps to +90.0 ps and its
worst path moved from the pool's operation lanes to the reset bound, after
the relay buffers of commit dfb1719 changed the placement
(``runs/top_reset_net.rst`` gives the net's new tree). Hold at FF fell from
+20.0 to +16.4 ps and the top's own cells rose from 38,007 to 40,548.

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
--------------------------

``make -j2 signoff`` ended with ``28 passed, 0 failed`` after 107
minutes, with CI on a clean clone sharing the machine for its first 34 and
``make release`` for its last 16. The
own checks and their bad cases printed::

    flat timing: every slack met
    flat timing: the bad case is rejected
    port budgets: the bad case is rejected
    clock report: PASS
    clock report: both bad cases are rejected
    PASS whole design SLVT 0.0% of 185,705 standard cells, each partition once per instance, limit 28%
    vt report: the bad case is rejected
    scan shift: 14 of 14 chains pass, 0 fail
    scan shift: 12 of 12 chains pass, 0 fail
    scan shift: 84 of 84 chains pass, 0 fail
    scan shift: the crossed chains are found
    XCHECK PASS
    xcheck: the register without reset is found
    handoff check: 237 passed, 0 failed
    handoff case: the truncated view, the missing constraints and the constraints that source sdc.tcl are found
    view timing: PASS (135 groups)
    view timing: the shifted arcs are found

Flat timing across the levels, with every partition's netlist and wires in
place: setup at SS +55.9 ps (inside the pool), hold at FF +16.0 ps (a scan
input of bank 2's channel registers), and across a partition's edge at least
+93.5 ps of setup at SS (the pool's operation lanes) and +37.0 ps of hold at
FF (the pool's vector responses). Mode ``shift`` is bound by ``rst_n``,
+79.4 ps at SS, 10.5 ps below the sign-off run's +90.0 ps on the same path
(the cause of the gap was not looked into). The tag compare keeps +291.8 ps
in every bank context. The partitions' register means lie -8.5 to +10.6 ps
from the top's at SS and +0.6 to +12.5 ps at FF, and each partition's clock
arrival alone equals its views' (206.9 and 153.8 ps at SS).

Every partition pin's outside time lies within its budget but one: bank 3's
``pq_valid`` needs 824.7 ps against 800, with +194.2 ps of flat slack; the
pool's lanes come next at 941.3 of 975 ps. The budgets were not changed
(constraints document, section on the top of release 1.0.1).

The top's ``rst_n`` (``make reset-tree``) runs through ten buffers to its 16
loads; the latest load is reached at 443.9 ps at SS and 216.7 ps at FF
(``runs/top_reset_net.rst``).

Release runs
------------

``make release`` ran ``signoff run --release`` on the same layouts, in the
same checkout at commit 642bff0 with its ``runs/signoff.csv``, so the record
check compared every figure with the run above::

    signoff run signoff/dir_bank.toml -j 6 --release --out build/release/dir_bank
    signoff run signoff/dir_pool.toml -j 6 --release --out build/release/dir_pool
    signoff run signoff/betelgeuse_dir.toml -j 12 --release --out build/release/betelgeuse_dir

Each ended in SIGNOFF PASS. The record check passed 18 of 18 items for each
partition (16 figures, each within 2 % of the record, and none missing on
either side) and 19 of 19 for the top (17 figures), and the top's levels check found
both partitions' release reports passing::

    SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS betelgeuse_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make release`` started while the hand-off step of ``make -j2 signoff`` ran
(its last 16 minutes), on layouts that step does not change. The bank's
release run took 24 minutes, the pool's 43 and the top's 32
(75 in all). ``signoff/pending`` was empty.
