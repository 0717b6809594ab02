Placement growth and starting utilization
=========================================

The partition outlines are derived from the synthesized cell area with every
flop at its scan size, times a growth factor for port buffers, taps and
repair, over the utilization target. With the first factor of 1.04 the bank
placed at 56.3 %, against 54 % within 2 points::

    outline: cells 4885.6 um2, core 115.128 x 145.260 um, strip 57.08 um
    cell_area_um2 5273.9
    utilization 0.5627

The placed cell area was 1.08 times the estimate. The pool grew 1.06 times
(4,476 um2 to 4,763 um2). The factors are now 1.08 for the bank and 1.06 for
the pool, and each partition's utilization is measured again at every
placement by the layout check.

.. list-table::
   :header-rows: 1

   * - level
     - growth factor
     - core
     - utilization
     - setup WNS
   * - bank
     - 1.04
     - 115.128 x 145.260 um
     - 56.3 %
     - +72.7 ps
   * - bank
     - 1.08
     - 115.128 x 148.230 um
     - 54.2 %
     - +75.3 ps
   * - pool
     - 1.04
     - 95.148 x 134.190 um
     - 53.4 %
     - +59.2 ps
   * - pool
     - 1.06
     - 95.148 x 135.810 um
     - 52.7 %
     - +67.1 ps
