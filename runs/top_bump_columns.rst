Bump columns over the west arm
==============================

When the spine grew to 100 um the estimated static drop of the top at
placement rose to 2.14 % on VDD, over the top's share of 2 %, and 1.84 % on
VSS. The estimate lumps each partition's power (25 mW a bank, 22 mW for the
pool) at one node near the partition's centre, and the worst drops were at the
nodes of banks 1 and 0 in the west arm.

Bumps land on every other M9 strap of their net, 50 um apart, and the M9
straps started 6.25 um into the core. The VDD columns fell at x 20.91, 70.91
and 120.91 um, and the third lies east of the arm's core edge at 119.45 um,
where the arm has no strap. The arm above the spine was fed by two VDD columns
and three VSS columns. The M9 straps now start 3.75 um into the core, which
puts the VDD columns at x 18.41, 68.41 and 118.41 um and the VSS columns at
5.91, 55.91 and 105.91 um, three of each over the arm. The M8 straps and the
pitch of 50 um per rail are unchanged.

.. list-table:: Estimated static drop at placement (placement stage, SS, default activity)
   :header-rows: 1

   * - node
     - M9 from 6.25 um
     - M9 from 3.75 um
   * - bank 0
     - 1.76 %
     - 0.76 %
   * - bank 1
     - 2.14 %
     - 1.11 %
   * - bank 2
     - 0.92 %
     - 0.90 %
   * - bank 3
     - 1.34 %
     - 1.44 %
   * - worst on VDD
     - 2.14 % (bank 1)
     - 1.44 % (bank 3)
   * - worst on VSS
     - 1.84 %
     - 0.90 %

Bank 3's node lies 20 um west of the nearest VDD column and is now the worst.
The pdn stage writes the feed points, five along the strap under each 16 um
pad (250 on VDD and 265 on VSS), and the same points are the sign-off
configuration's supply sources, so that sign-off no longer feeds the grid over
every M9 strap. Its drop at the typical corner and the workload's activity is
in the run record "Top sign-off".
