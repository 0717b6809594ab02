Flat timing across the partitions
=================================

Sign-off times the top with each partition as its Liberty view, so paths
inside a partition and the exact wires at its pins are not seen together.
``make flat-timing`` reads the routed netlist of every level (``final.v``),
links the top with the partitions as modules, and reads the extracted wires
of the top and of each partition instance at its own path (``read_spef
-path``). It times both modes with their committed constraints, setup at SS
and hold at SS and FF, and for each partition instance it reports the worst
path into it, out of it and inside it. It exits non-zero on a negative slack,
on a context with no path, on a cell without a timing model other than fill,
decap and tap cells, and on a missing input.

The run below is on the layout of the whole sign-off run: the top of commit
51d0e5b with the flow of this change, and the partitions' routed layouts
from which the top's abstracts and views were written. It linked 510,096 instances, fill included, and read six
parasitic files. Both modes took 72 s on two threads.

.. list-table:: Worst slack in ps, mode func (setup at SS, hold at SS and FF)
   :header-rows: 1

   * - context
     - setup into
     - setup out
     - setup inside
     - hold FF into
     - hold FF out
     - hold FF inside
   * - ``u_bank0``
     - 268.4
     - 545.8
     - 73.3
     - 73.5
     - 48.1
     - 20.6
   * - ``u_bank1``
     - 359.9
     - 471.1
     - 73.3
     - 69.0
     - 54.7
     - 20.6
   * - ``u_bank2``
     - 432.5
     - 404.5
     - 73.3
     - 81.9
     - 62.0
     - 20.6
   * - ``u_bank3``
     - 202.8
     - 327.0
     - 73.3
     - 78.1
     - 51.0
     - 20.6
   * - ``u_pool``
     - 112.0
     - 253.1
     - 48.6
     - 85.9
     - 40.3
     - 22.8

The worst setup path of the whole design is inside the pool (48.6 ps, from
``u_engine.slot[4].index[4]`` to ``slot[4].drain[4]``), and the worst hold
path is ``scan_in[83]`` into ``u_ack.granted`` at FF (15.2 ps). Hold at SS is
45.7 ps or more everywhere. In mode shift setup has 180 ps or more (the reset
input's bound), the scan paths into and out of the partitions 6,210 ps or
more, and hold is the same as in mode func, since both modes share the clock
tree and the hold budgets.

Inside a bank the flat setup slack (73.3 ps) is within 3 ps of the bank's own
sign-off run (+70.6 ps), and hold at FF (20.6 ps) is 7 ps better than there
(+13.5 ps). Inside the pool setup is 48.6 ps against +17.8 ps in its own run.
These runs use the flow's extraction, while sign-off extracts afresh, and the
port budgets count from the mean arrival over every register of the linked
design, partitions included.

The bad case ``tests/cases/flat_timing_no_period.sdc`` reads the functional
constraints with a setup uncertainty of 1,000 ps. ``make flat-timing-case``
runs the check on it and passes only if the check exits non-zero with a setup
failure: it reported 16 failures, down to -891.7 ps inside bank 0. A run with
a partition's parasitics named at a file that does not exist stopped before
reading anything, with exit code 2. A run without the LVT OA library at both
corners first passed, because the timer reports a cell without a model as
``NULL`` and not as an empty name. With that mended it failed on 12 masters
(139 instances of ``OA21x2_ASAP7_75t_L`` among them), and the run on all
libraries gave the figures above again. No case was tried for a context
without a path.
