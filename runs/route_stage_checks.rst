Checks of the routing and finishing stages
==========================================

Each check that stops one of the later stages was seen to stop it once.

.. list-table::
   :header-rows: 1

   * - check
     - input that broke it
     - what the stage printed
   * - overflow after global route
     - the top with a spine of 30 um
     - ``FAIL: global route left overflow``, with the router's message and the path of its congestion report
   * - violations after detailed route
     - the top with a spine of 100 um
     - ``FAIL: 114 router violations and 0 antenna violations, see .../route_drc.rpt``
   * - a placed cell without layout in the GDS merge
     - the pool's final DEF with the LVT cell GDS alone
     - ``no layout for 82 cells: AND2x2_ASAP7_75t_R, ...``
   * - an SRAM not named as a black box
     - the pool's final DEF without ``--blackbox``
     - ``no layout for 1 cells: fakeram_256x64``
   * - a black box that has shapes
     - the pool's final DEF with ``AND2x2*`` among the black boxes
     - exit status 1, ``black boxes with shapes``

The antenna check has not been seen to fail, since the kit's technology LEF
has no antenna rules and no net can break one. The first top route, before
the stage stopped ahead of extraction, also showed that extraction refuses a
layout with shorts (641 of them).

The repair round on a routed database was run once by hand on the pool, with
the clock of a scratch copy of the constraints tightened to 1,220 ps. The
extracted timing then missed setup at 139 endpoints by up to 13.4 ps, so the
round ran: incremental global route, setup and hold repair, legalization and
detailed route. The setup repair found no gain when timed in full and took
its changes back, the hold repair found nothing to do, no net was routed
again, and the router left no violation. A round that changes cells has not
been seen yet.
