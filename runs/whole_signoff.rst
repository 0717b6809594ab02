Whole sign-off of every level
=============================

Each level was signed off whole with ``--record``, the partitions first and
side by side, the top after both had passed, each from a clean checkout of
its commit with the build folder of the layouts::

    signoff run signoff/dir_bank.toml -j 5 --record --out build/signoff_full/dir_bank
    signoff run signoff/dir_pool.toml -j 5 --record --out build/signoff_full/dir_pool
    signoff run signoff/betelgeuse_dir.toml -j 10 --record --out build/signoff_full/betelgeuse_dir

The partitions ran at commit 327f935 on their layouts of the RTL of commit
7bb0273, which has not changed since. The top ran at commit 4cf84b3 on its
layout of commit 8904bdb (RTL of c2d915d).

Partitions
----------

::

    SIGNOFF PASS dir_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dir_pool: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first whole run of each at commit fd9b887, with the bench before the
``corners`` run, was open only on the mutant draw over the partition's own
modules (24 and 25 of 30, bar 26); the run record "Mutant survivors of the
partitions" gives the tests that closed it. The figures that ``--record``
wrote equal those in ``runs/signoff.csv`` from the earlier runs, since the
layouts are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dir_bank``
     - ``dir_pool``
   * - setup at SS, mode func
     - +70.6 ps
     - +17.8 ps
   * - hold at FF / SS
     - +13.5 / +44.4 ps
     - +21.8 / +57.4 ps
   * - setup at SS, mode shift
     - +4.96 ns
     - +5.07 ns
   * - clock latency and skew at SS
     - 223 ps, 24 ps
     - 182 ps, 21 ps
   * - power (workload run)
     - 30.67 mW
     - 23.66 mW
   * - static drop
     - 0.11 %
     - 0.16 %
   * - standard cells (logic)
     - 27,632 (22,067)
     - 34,692 (27,889)
   * - lines and branches covered
     - 99.35 %, 98.19 %
     - 98.97 %, 98.08 %
   * - mutants, all and control
     - 30 and 14 of 30 and 20
     - 28 and 14 of 30 and 20
   * - DRC, router markers
     - 0, 0
     - 0, 0

Top
---

::

    SIGNOFF PASS betelgeuse_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The levels check found both partitions' passed runs on the same GDS and RTL,
and ``--record`` wrote the top's first row of figures to ``runs/signoff.csv``,
so both pending rows of the top are gone and ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - ``betelgeuse_dir``
   * - setup at SS, mode func (the partitions by their views)
     - +135.6 ps
   * - hold at FF / SS
     - +21.5 / +62.3 ps
   * - setup at SS, mode shift
     - +338 ps
   * - clock latency and skew of the top's own registers, SS
     - 428 ps, 79 ps
   * - power (workload run, each partition at its own run's power)
     - 152.0 mW
   * - static drop
     - 0.80 % on VDD, 1.00 % on VSS
   * - standard cells of the top's own (all levels)
     - 39,966 (135,411 logic cells over all levels)
   * - lines and branches covered
     - 99.54 %, 98.52 %
   * - mutants, all and control
     - 26 and 19 of 30 and 20
   * - DRC, router markers
     - 0, 0

The drop is far below the 2.61 % of the old grid (run record "Top upper
supply grid"). A whole run of the same layout with the earlier bench, made
while the pool's run was under way, read the same drop at 128 mW because it
took the pool at no power; it was otherwise open only on levels and record.

Report excerpts
---------------

The check lines of the three runs, with their durations left out.

``dir_bank``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        13 of 13 items passed
    PASS  power        3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dir_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``dir_pool``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        13 of 13 items passed
    PASS  power        3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dir_pool: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``betelgeuse_dir``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  rtl          6 of 6 items passed
    PASS  sdc          20 of 20 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS betelgeuse_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Not checked
-----------

The drc check ran its deck on 368 of the top's 1,836 windows (the bank's and
the pool's on their own windows), and it does not judge 526,200 markers in
16 rules that stock blocks break too. The top's timing takes the partitions
from their Liberty views; the flat timing across the levels (run record "Top
layout on the crossbar fix") times them from their netlists and extracted
wires. The partitions' port budgets have not been rebudgeted after the flat
run.
