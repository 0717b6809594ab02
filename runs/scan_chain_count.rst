Scan chain count
================

The scan stitch stops when a chain would pass 500 flops. With the chain
counts of the first package it stopped at two levels::

    scan stitch: 5831 flops on 10 chains of at most 584
    FAIL: 5831 flops need 12 chains, the level has 10

    scan stitch: 6439 flops on 8 chains of at most 805
    FAIL: 6439 flops need 13 chains, the level has 8

The pool, with its first complete RTL, needed 11 chains for 5,458 flops, and
after its next revision fitted ten at 484 each.

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chains in the package
     - longest chain
     - chains needed
   * - bank
     - 5,831, then 6,173
     - 10, then 12, then 14
     - 584, then 441
     - 12, then 13
   * - pool
     - 5,458
     - 10, then 12
     - 546, then 455
     - 11
   * - top
     - 6,439, then 7,348
     - 8, then 16
     - 805, then 460
     - 13, then 15

The pool's count was raised to 12 and the top's to 16, which leaves room for
RTL changes. The bank's went to 12, after which its next RTL (6,156 flops)
stopped the stitch again at 513 a chain, and then to 14::

    FAIL: 6156 flops need 13 chains, the level has 12

With 14 chains the bank's 6,173 flops make chains of 441. The bank figures of
the earlier records come from runs with the limit lifted to 600 in a scratch
copy of the settings.
