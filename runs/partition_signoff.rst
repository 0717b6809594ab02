Whole sign-off of the routed partitions
=======================================

Both partitions were run through every stage to GDS at commit 7bb0273 (the
bank's RTL as committed in 6f9f858, unchanged since) and signed off whole, one
at a time, with ``--record``. The layout, timing and deck checks pass at both, and
fail only on the pending rows that the first runs left, which are now
removed. What keeps each from a pass is outside the layout.

Bank::

    FAIL  slack        36 of 37 items passed, 669 s
            fail pending/*: nothing fails under the pending row *:slack: remove the row
    FAIL  drc          3 of 4 items passed, 1189 s
            fail pending/*: nothing fails under the pending row *:drc: remove the row
            note: 27491 markers lie in 11 rules that stock blocks break too, and are not judged
    OPEN  gatesim      0 of 18 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: top_fifo.sv:101:
            Assertion failed in betelgeuse_dir_tb.dut.u_ack.u_buffer.fill_in_range
    OPEN  mutants      0 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught
    OPEN  structure    5 of 6 items passed
            fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": ack_data[0], ...

The bench stops in the first cycle on an assertion of the top's FIFO, which
is armed while the synchronized reset is still unknown. It stops so on the
synthesized netlist too, so the layout is not its cause.

Pool::

    FAIL  slack        36 of 37 items passed, 819 s
            fail pending/*: nothing fails under the pending row *:slack: remove the row
    FAIL  drc          3 of 4 items passed, 1392 s
            note: 24075 markers lie in 12 rules that stock blocks break too, and are not judged
    OPEN  gatesim      0 of 18 items passed, 1349 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: top_fifo.sv:101: ...
    OPEN  mutants      1 of 2 items passed, 1910 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
    OPEN  structure    5 of 6 items passed, 32 s
            fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": ack_data[0], ...

The pool stops on the same assertion of the top's FIFO. Its setup slack of
17.8 ps at the slow corner is the smaller of the two, on the operation lanes
from ``pq1_data`` into ``op_q``, whose input budget is 1,000 ps.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - bank
     - pool
   * - setup slack, func SS
     - +70.6 ps
     - +17.8 ps
   * - hold slack, worst mode and corner
     - +13.5 ps (FF)
     - +21.8 ps (FF)
   * - clock latency, skew, slew at registers
     - 223 ps, 24 ps, 30.6 ps
     - 182 ps, 21 ps, 26.2 ps
   * - port skew
     - 16 ps
     - 12 ps
   * - power, static drop
     - 30.7 mW, 0.11 %
     - 23.7 mW, 0.16 %
   * - wire, router violations, DRC markers
     - 247,519 um, 0, 0
     - 240,450 um, 0, 0
   * - utilization (cells, taps and macros over the core)
     - 67.8 %
     - 61.6 %

The power takes each SRAM at its stated 4 mW or 2.5 mW, and the SRAM paths
rest on typical-only timing views, so those figures are estimates.
