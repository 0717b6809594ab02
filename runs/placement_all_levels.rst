Placement of every level
========================

Every level was taken through synthesis, floorplan, power grid, scan swap and
stitching and placement by make, in a build folder of its own, from the
sources of commit c9bc198 (``INFLIGHT`` = 8). The top was placed on the views
of the routed partitions that the same run made. Timing is at the slow corner
with ideal clocks, scan flops, clock gates, 5% OCV and the specification's
uncertainty; the target is a WNS no worse than -62 ps (5% of the period).

.. list-table::
   :header-rows: 1

   * - figure
     - ``dir_bank``
     - ``dir_pool``
     - ``betelgeuse_dir``
   * - die (um)
     - 117.29 x 126.63
     - 97.31 x 136.89
     - L, 359.64 x 506.25 bounding box
   * - placed cells
     - 26,336
     - 32,354
     - 31,693 (own logic)
   * - starting utilization
     - 54.3 %
     - 52.4 %
     - 11.6 %
   * - setup WNS, TNS
     - +67.6 ps, 0
     - +71.5 ps, 0
     - +68.4 ps, 0
   * - hold WNS
     - +20.6 ps
     - +45.6 ps
     - +41.6 ps
   * - SLVT share
     - 0 %
     - 0 %
     - 0 %
   * - static drop estimate, VDD
     - 0.34 %
     - 0.98 %
     - 2.14 %

The top's first placement on these sources missed by 182 ps, all of it on
``scan_out`` in mode ``func``: bank 1's chains reach the south pins over
about 350 um, and the functional constraints timed them against the south
edge's 650 ps output budget::

    Startpoint: u_bank1 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[27] (output port clocked by clk)
       619.15  408.19 ^ u_bank1/scan_out[13] (dir_bank)
                747.28   data arrival time
                565.00   data required time
               -182.28   slack (VIOLATED)

The scan ports carry data only in mode ``shift``, so the functional
constraints now bound them by one shift period and keep their hold checks
(commit 57be326, reason in the constraints). The next placement met, with the
figures above. The top's utilization is low because its spine grew to 100 um
for routing (``top_spine_routing.rst``), and its drop estimate exceeds its 2%
share; both are open in the routing and sign-off work. The drop figures are
the placement stage's own estimate, not the sign-off command's.
