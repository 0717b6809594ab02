Whole sign-off of every level
=============================

The closing run is one ``make -j2 signoff`` at commit 2b787e7, in a clean
checkout whose ``build/`` was a link to an empty folder. It built every level
from its sources to GDS, ran the whole sign-off runs with ``--record``, the
partitions side by side and the top after both had passed, then the
project's own checks with their bad cases and the hand-off::

    signoff run signoff/dir_bank.toml -j 6 --record --out build/signoff/dir_bank
    signoff run signoff/dir_pool.toml -j 6 --record --out build/signoff/dir_pool
    signoff run signoff/betelgeuse_dir.toml -j 12 --record --out build/signoff/betelgeuse_dir

The routed layouts of this run are identical, DEF for DEF, to those that the
run records "Rebudget of the partitions" and "Top clock tree against the
partitions" measured (commit 9ac64fa built from an empty folder), since the
flow repeats exactly at a fixed thread count and nothing of the layout changed
between the two commits. ``--record`` wrote the figures of all three levels
into ``runs/signoff.csv``.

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
     - 98.97 %, 98.08 %
   * - mutants, all and control
     - 30 and 14 of 30 and 20
     - 29 and 15 of 30 and 20
   * - DRC (windows run)
     - 0 (36 of 156)
     - 0 (36 of 140)

The bank's setup rose from +70.6 ps and the pool's from +17.8 ps in the runs
on the earlier budgets (commit 327f935), where the pool's operation lanes had
bound it. Both still keep their worst path on their own port: the bank on its
reset, the pool on its lanes.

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

The levels check found both partitions' passed runs of this checkout on the
same GDS and RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - ``betelgeuse_dir``
   * - setup at SS, mode func (the partitions by their views)
     - +105.2 ps
   * - hold at FF / SS
     - +20.0 / +53.9 ps
   * - setup at SS, mode shift
     - +106.8 ps (the ``rst_n`` bound)
   * - clock latency and skew of the top's own registers, SS
     - 409 ps, 73 ps
   * - power (workload run, each partition at its own run's power)
     - 152.1 mW
   * - static drop
     - 0.80 % on VDD (5.58 mV at ``u_bank2``), 1.00 % on VSS (7.00 mV at ``u_bank3``)
   * - standard cells of the top's own (logic)
     - 38,007 (19,254; 135,657 logic cells over all levels)
   * - lines and branches covered
     - 99.54 %, 98.52 %
   * - mutants, all and control
     - 26 and 19 of 30 and 20
   * - DRC (windows run)
     - 0 (368 of 1,836)

The worst setup path of mode func runs from the relay's read pointer into
the pool's operation lane ``pq1_data[60]``, timed against the pool's view
(+105.2 ps; +135.6 ps in the run on the earlier budgets and tree, commit
4cf84b3). The lanes' budget is now 975 ps, which leaves the pool 25 ps more
of their cycle inside. The flat run, which sees both sides, keeps +87.8 ps on
the same lanes. The worst of mode shift is
the 500 ps bound of the asynchronous ``rst_n`` to the reset synchronizer's
flops, +106.8 ps (338 ps before), where the repair after routing left a chain
of twelve buffers (``load_slew*`` and ``rebuffer*``); the cause of that chain
was not looked into. The top's own cells fell from 39,966 to 38,007, and hold
at FF moved from +21.5 to +20.0 ps.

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

``make -j2 signoff`` ended with ``25 passed, 0 failed`` after 94 minutes, with
other runs sharing the machine. The own checks and their bad cases printed::

    flat timing: every slack met
    flat timing: the bad case is rejected
    port budgets: the bad case is rejected
    clock report: PASS
    clock report: both bad cases are rejected
    PASS whole design SLVT 0.0% of 183,164 standard cells, each partition once per instance, limit 28%
    vt report: the bad case is rejected
    scan shift: 14 of 14 chains pass, 0 fail
    scan shift: 12 of 12 chains pass, 0 fail
    scan shift: 84 of 84 chains pass, 0 fail
    scan shift: the crossed chains are found
    XCHECK PASS
    xcheck: the register without reset is found
    handoff check: 117 passed, 0 failed
    handoff case: the truncated view and the missing constraints are found

The flat timing and the port budget report of this run equal, line for line,
those of the run records "Rebudget of the partitions" and "Top clock tree
against the partitions".

Release runs
------------

``make release`` ran ``signoff run --release`` on the same layouts, from a
checkout of the same commit with the new ``runs/signoff.csv``, so the record
check compared every figure with the run above::

    signoff run signoff/dir_bank.toml -j 6 --release --out build/release/dir_bank
    signoff run signoff/dir_pool.toml -j 4 --release --out build/release/dir_pool
    signoff run signoff/betelgeuse_dir.toml -j 8 --release --out build/release/betelgeuse_dir

Each ended in SIGNOFF PASS, with the record check holding 18 figures of each
partition and 19 of the top within 2 % of the record, and the top's levels check
finding both partitions' release runs on the same GDS::

    SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS betelgeuse_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's release run took 25 minutes, the pool's 42 and the top's 40,
while other runs shared the machine. ``signoff/pending`` was empty.
