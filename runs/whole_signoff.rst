Whole sign-off of every level
=============================

Release 1.1 was closed by one ``make -j2 signoff`` at commit d241c2b, in a
clean checkout whose ``build/`` was a link to an empty folder. It built every
level from its sources to GDS, ran the whole sign-off runs with ``--record``,
the partitions side by side and the top after both had passed, then the
project's own checks with their bad cases and the hand-off::

    signoff run signoff/dir_bank.toml -j 6 --record --out build/signoff/dir_bank
    signoff run signoff/dir_pool.toml -j 6 --record --out build/signoff/dir_pool
    signoff run signoff/betelgeuse_dir.toml -j 12 --record --out build/signoff/betelgeuse_dir

``--record`` rewrote the top's figures in ``runs/signoff.csv`` and left the
partitions' unchanged. The partitions' synthesized netlists, DEF, routed
databases and GDS equal those of release 1.0.1 byte for byte (``final.odb``
sha256 ``055ebeb8dc3dfede...`` for the bank, ``4fa264c58e9bc52d...`` for the
pool, as in release 1.0), since the flow repeats exactly at a fixed thread
count and the RTL change of commit 5301d86 lies in the top. The top was
placed and routed anew around its new relay (``final.odb`` sha256
``0b6c6e4c3155e95b...``, ``final.def`` ``b70ca57c5a6a3fff...``). The check
lines below are those of each run's report, without their times.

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
     - 9 to 13 cycles (13 in ``workload``)
     - 9 to 13 cycles (13 in ``workload``)
   * - DRC (windows run)
     - 0 (36 of 156)
     - 0 (36 of 140)

Every figure equals release 1.0.1's but the vector-mode hit latency, whose
maximum over the bench's runs fell from 14 to 13 cycles with the top's due
path. Each partition's bench runs in the top's testbench, so the latency
figures are the same at every level.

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
   * - setup at SS, mode func
     - +121.9 ps between registers, a relay queue's read pointer of bank 2
       to the owed credits of bank 1's buffer; the 500 ps bound of ``rst_n``
       +175.7 ps
   * - setup at SS, mode shift
     - +175.7 ps, the ``rst_n`` bound
   * - hold at FF / SS
     - +14.2 / +37.4 ps
   * - clock latency, skew and port skew at SS
     - 413 ps, 39 ps, 24.6 ps
   * - power (workload run, each partition at its own run's power)
     - 153.8 mW (standard cells of the top 7.31 mW, leakage 0.02 mW),
       952.5 nJ over the workload
   * - static drop
     - 0.80 % on VDD (5.58 mV), 1.00 % on VSS (7.00 mV)
   * - standard cells of the top's own (logic)
     - 49,666 (25,373; 141,776 logic cells over all levels)
   * - registers of the top's own, scan chains
     - 10,360, 24 chains of at most 431 flops
   * - lines and branches covered
     - 99.90 %, 99.20 %
   * - mutants, all and control
     - 26 and 19 of 30 and 20
   * - DRC (windows run)
     - 0 (368 of 1,836)

Against release 1.0.1 the top's setup between registers rose from +108.9 to
+121.9 ps, and the ``rst_n`` bound from +90.0 to +175.7 ps, since the
router's repair built its tree anew with eight buffers. Hold at FF fell from
+16.4 to +14.2 ps. The top's own cells rose from 40,548 to 49,666 and its
registers from 7,272 to 10,360 with the relay's eight-deep buffers, the
dispatch records and the merge's due queues.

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

``make -j2 signoff`` ended with ``29 passed, 0 failed`` after 121 minutes,
with CI on a clean clone at low priority sharing the machine for its first
49 and ``make release`` for its last 28. The first step is now
``make relay-seeds``. The own checks and their bad cases printed::

    relay seeds: 16 passed, 0 failed
    flat timing: every slack met
    flat timing: the bad case is rejected
    port budgets: the bad case is rejected
    port budgets: the pool outputs held to 500 ps are rejected
    clock report: PASS
    clock report: both bad cases are rejected
    PASS whole design SLVT 0.0% of 194,823 standard cells, each partition once per instance, limit 28%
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
place: setup at SS +55.9 ps (inside the pool), hold at FF +15.0 ps (from a
relay arrival register to its queue, on the scan path), and across a
partition's edge at least +138.1 ps of setup at SS (the relay's queue to the
pool's lanes) and +40.4 ps of hold at FF (a scan input of bank 0). Mode
``shift`` is bound by ``rst_n``, +167.0 ps at SS against the sign-off run's
+175.7 ps on the same path; the gap is the router's extraction, as run
record ``top_reset_net`` found for release 1.0.1. The tag compare keeps
+291.8 ps in every bank context. The partitions' register means lie -16.5 to
+8.2 ps from the top's at SS, within the project's 20 ps. No timing view is
more than 1.4 ps optimistic against flat timing (``make view-timing``, hold
at FF on bank 0's pool outputs).

``make port-budgets`` now holds every functional pin of every context
against its group's budget from the partition's constraints. Every pin is
within its budget: the bank's pool outputs need at most 598.3 ps of their
800 (bank 3's ``pq_valid`` needed 824.7 ps in release 1.0.1), and the nearest
are the pool's ``pr_data`` at 415.8 of 425 ps and ``vrsp_valid`` at 863.2 of
875 ps.

The top's ``rst_n`` (``make reset-tree``) runs through eight buffers to its
16 loads; the latest load, copy 3, is reached at 367.4 ps at SS and 181.2 ps
at FF.

Release runs
------------

``make release`` ran ``signoff run --release`` on the same layouts, in the
same checkout at commit d241c2b with its ``runs/signoff.csv`` as the run above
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

``make release`` started while the hand-off step of ``make -j2 signoff`` ran
(its last 28 minutes), on layouts that step does not change. The bank's
release run took 23 minutes, the pool's 40 and the top's 32 (72 in all).
``signoff/pending`` was empty.

CI (``.ci/run``) on a clean clone of commit d241c2b with an empty ``HOME``,
at low priority beside the run above, passed all 18 steps in 49 minutes.
