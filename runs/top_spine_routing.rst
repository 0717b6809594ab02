Top routing and the spine height
================================

The first top layouts placed without complaint but did not route. Each run
below was judged at global route, and a detailed route was tried only once the
global route had no overflow.

With the spine at its lower bound of 30 um the global route ended with
167,783 tracks of overflow, 14.8 % of the die above capacity. The router reported
2,744 nets that had to cross the east edge of the area from (0, 0) to
(139.7, 498.1) um, against 1,368 tracks across it.

Every wire between the west end of the spine (ingress, crossbar, merge, relay,
snoop arbiter, hint merge) and banks 2 and 3 runs along the spine beside the
west arm, where only M2, M4 and M6 run east to west. At 1,368 tracks over
30 um that is about 45 tracks per um, so 2,744 nets need 61 um at full use.
The spine was raised to 75 um. The overflow fell to 13,703 tracks, and the
next limit was bank 1, whose channels cross bank 0 on M7: 1,145 nets had to
cross the south edge of the area from (0, 265.1) to (139.7, 543.0) um, against
1,096 tracks.

M7 at the top carries only these straight wires and the straps, so its
global-route hold-back was set to 0, and the global route then passed. The
detailed route did not close. It fell from 34,914 violations to 2,979 in
eight rounds and stopped, since its count fell only from 3,588 to 3,492 in
the last 16 passes. The
violations lay in the spine below the east end of bank 0 (1,686 of 3,822 in
one 20 um square at x 120, y 200) and on M7 over bank 0, where the wires of
both western banks turn east. Extraction then refused the layout for its
641 shorts, and the route stage now stops before extraction when the
router leaves violations.

A try that spread the top's cells (placement density 0.40 for 0.55, and a
hint box of 60 by 20 um for 40 by 12 um) made it worse, with 72,424 and then
50,180 violations in the first two rounds and a new hot spot at the west
pins. It was stopped and reverted. The cells of the top sat in the west
120 um of the spine at 65 to 70 % of each 20 um square, so the spine was
raised to 100 um, which gives that end a third more area. The detailed route
then closed but for 114 violations at the miss-hint pins, which no wire can
mend. These are an end-of-line spacing and a short for each of the 57 pins, whose
M5 shapes end on the notch edge, which the router takes as an obstruction. In
a scratch copy of the floorplan script the pins were moved into the die. With
their ends 0.05 um inside the edge, 57 spacing markers were left, one a pin,
since the router holds them 0.072 um from the notch as from a wide shape.
With 0.1 um the markers at the pins were gone, but the global route of that
run ended with 39 tracks of overflow over the east part of bank 0 (206 % of
capacity at x 106, y 350), where bank 1's wires cross on M7. The crossing
is close to capacity, and a small change of the placement tips it.

.. list-table::
   :header-rows: 1

   * - spine
     - settings
     - global route overflow
     - router violations
   * - 30.24 um
     - M2 to M7 held back 25 %
     - 167,783
     - not tried
   * - 75.06 um
     - the same
     - 13,703
     - not tried
   * - 75.06 um
     - M7 held back 0
     - 0
     - 2,979 after 8 rounds
   * - 75.06 um
     - M7 0, density 0.40, hint box 60 by 20 um
     - 0
     - 50,180 after 2 rounds, stopped
   * - 100.17 um
     - M7 0
     - 0
     - 114, all at the notch pins
   * - 100.17 um
     - M7 0, notch pins 0.05 um inside
     - 0
     - 57, all at the notch pins
   * - 100.17 um
     - M7 0, notch pins 0.1 um inside
     - 39
     - not tried
   * - 100.17 um
     - the same, bank 1's band 4.32 um deep
     - 0
     - 0
   * - 100.17 um
     - the same, 2.16 um of rows east of banks 0 and 1
     - 708 nets across 482 tracks
     - not tried
   * - 100.17 um
     - the same, those rows closed to cells
     - 0
     - 1,718 after 8 rounds

The runs used the partitions' routed views of the RTL at the time of each run.
With the spine of 100 um and the bank of the latest RTL, which is shorter, the
die is 359.64 by 506.25 um.

A last run of the committed flow at commit 7bb0273, with the spine of 100 um
and the pins on the notch edge, passed the first global route. The repair on
the global routes then added buffers along the scan paths below, which it can
not mend, and the incremental global route ended with 5,460 tracks of
overflow. So the top will not route while those paths miss by hundreds of
picoseconds.

With the scan ports of mode ``func`` bounded by one shift period (commit
57be326), the last run of the committed flow placed the top with +70.6 ps of
setup slack and had +94.4 ps after the tree. The global route and its repair
passed without overflow, and the detailed route closed but for the same 114
violations at the miss-hint pins. The static drop at placement, an estimate,
rose to 2.14 % on VDD with the taller die, against 1.92 % at 30 um and a limit
of 2 %.

The setup figures in the table of runs are those after the clock tree, at the
slow corner. Before that commit every setup miss of the top was a scan path: with the spine of
100 um, bank 1's ``scan_out`` misses its 650 ps budget by 299 ps over about
350 um to the south pins, and ``scan_in[2]`` into bank 1 by 38.5 ps. The
functional paths meet.

Notch pins inside the die
-------------------------

The floorplan now ends each miss-hint pin 0.1 um inside the die, and bank 1's
channel registers are fenced in a band of 4.32 um along bank 1's port edge
instead of the whole channel (see the run record "Clock path to bank 1's
channel registers"). With both, the first global route of the committed flow
has no overflow. The incremental route after the repair starts with 8,402
tracks of overflow and the router clears it in its own passes. The detailed
route closed with no violation in 30 s, and the top reached its GDS.

A later try added 2.16 um of rows east of banks 0 and 1, so that every height
of the core has a row (the sign-off record "Top sign-off" gives the reason).
The placer then put cells there, whose wires all cross bank 0, and the global
route stopped with 708 nets across 482 tracks east of bank 0. With those rows
closed to cells the global route passed, but the detailed route stopped at
1,718 violations, 1,634 of them in one 20 um square at x 100, y 20 um, where
the south pins meet the channel between the pool and bank 2. The rows were
taken out again. The same flow without them, on the RTL of commit 51d0e5b,
routed with no violation and is the layout that was signed off.

