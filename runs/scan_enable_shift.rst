Scan enable in the first bank sign-off
======================================

The first whole sign-off of the routed bank failed two timing items that the
layout stages had not seen, both on ``scan_en``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    fail hold/shift/SS: -0.029619 ns (at least 0), scan_en to
         u_inflight.g_entry[12].opcode_q[2]$_SDFFE_PP0P_/SE; 8 of 18699 endpoints miss

The constraints of mode ``func``, which the layout stages read, hold
``scan_en`` at 0 by case analysis. The placer buffers no input held so, and
the hold repair saw no path from ``scan_en``, whose hold checks exist only in
mode ``shift``. The clock tree stage now puts a ``BUFx4`` at the port ahead of
the buffer tree. For every repair after the tree the stages lift the case
analysis and give ``scan_en`` an input delay of 0 from the registers' mean
clock arrival, which is its earliest arrival in mode ``shift``, so that its
hold paths are repaired with the rest.

The same run left the functional hold at the fast corner with 3.6 ps, where
the layout stage had reported 12.7 ps. The hold margin of the repairs was
raised from 15 to 25 ps, since flat timing of a partition at the top reads a
few picoseconds worse than its own.

.. list-table:: Bank sign-off, routed database
   :header-rows: 1

   * - run
     - setup, func SS
     - hold, func FF
     - hold, shift SS
     - port buffers
   * - first
     - +75.4 ps
     - +3.6 ps
     - -29.6 ps (8 endpoints)
     - ``scan_en`` bare
   * - with the port buffer and shift hold repair
     - +70.6 ps
     - +13.5 ps
     - +44.4 ps
     - all buffered

The bank's RTL changed between the two runs (31,437 synthesized cells before,
22,082 after), so the setup figures do not compare.
