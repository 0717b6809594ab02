Spine crossings and crowding of release 1.1
===========================================

The spine of the top is the band between the south arm (pool, banks 2 and 3)
and bank 0, y 139.05 to 239.22 um (100.17 um), over the core's full width of
x 2.16 to 357.48 um. Every figure below was measured on the layout of release
1.1, built by ``make -j2 signoff`` at commit d241c2b. The measurement is
``make spine-measure SPINE_LAYOUT=BUILD_OF_RELEASE_1.1``, which runs
``scripts/spine_measure.tcl`` on that layout's ``final.def`` (nets, tracks,
cells and density) and ``place.def`` (cells and density only), as committed
with this record. The band and arms are found from the
partitions' placements, and the cuts, the square size and the west end are
settings of the script.

Nets across the spine
---------------------

A net counts at a cut when one of its routed segments spans the cut with its
centre line inside the band. Few nets touch a partition pin there, since the
channel registers stand at each partition's port edge. A net is therefore
grouped by the partition pins of its buffer tree, and a net of the top's own
by the channel of the registers that it leads to or from (channel registers,
the relay's bank buffers, the snoop arbiter's source buffers), with logic
attributed as in the cell table below.

.. list-table:: Nets per cut by owner
   :header-rows: 1

   * - owner
     - x = 125
     - x = 150
     - x = 200
     - x = 250
   * - bank 0
     - 102
     - 19
     - 10
     - 2
   * - bank 1
     - 45
     - 0
     - 0
     - 0
   * - bank 2
     - 283
     - 116
     - 20
     - 0
   * - bank 3
     - 251
     - 250
     - 239
     - 217
   * - pool
     - 33
     - 4
     - 0
     - 0
   * - scan, clock and reset
     - 143
     - 42
     - 27
     - 14
   * - top's own, between units
     - 265
     - 110
     - 59
     - 43
   * - all nets
     - 1,122
     - 541
     - 355
     - 276

Bank 3 sets every cut east of x 150: its requests (76 to 80 nets up to x 200),
snoops (43 to 71), responses (35 to 42) and pool operations (58 at x 125, the
39 to 43 from its partition pins to the relay further east). At x 125 bank 2
adds 283 nets, mostly snoops (95 from its channel registers), pool operations
(115) and requests and responses (34 and 36), which turn south to bank 2
between x 125 and 150. The top's own nets between units at the cuts are almost
all inside the hint queue (256 at x 125), whose box stands at x 99 to 139 under
bank 0. Of the service nets, scan makes 68 at x 125 and clock 70. In 186, 82,
63 and 71 nets a buffer tree reaches more than one channel, and the first in
name order was taken.

Every crossing runs on M2, M4 and M6. At x 125 the band holds 358 M2 segments
against 2,226 free tracks, 552 on M4 against 2,087 and 331 on M6 against
1,365; at x 150 these fall to 179, 234 and 132. The vertical layers carry 49
short jogs at x 125 and none at x 150 or 200. Across the whole band no cut is
above 27 % of its free horizontal tracks.

Crowded squares
---------------

For each 20 um square of the west end the script takes the peak number of
wires of a layer across any line of the square and the DEF's tracks less those
within half a pitch of a supply wire. The fullest squares are in the bottom row
(y 139.1 to 159.1), where the wires to banks 2 and 3 and the pool channel run,
and in the top row below bank 0.

.. list-table:: Fullest squares (used / free tracks)
   :header-rows: 1

   * - square (x, y in um)
     - M2
     - M4
     - M6
     - M3
     - M5
     - M7
   * - 82.2-102.2, 139.1-159.1
     - 255/449
     - 318/417
     - 214/279
     - 362/556
     - 183/371
     - 90/246
   * - 102.2-122.2, 139.1-159.1
     - 205/445
     - 294/417
     - 201/279
     - 300/556
     - 200/364
     - 116/248
   * - 62.2-82.2, 139.1-159.1
     - 249/449
     - 295/417
     - 205/279
     - 317/555
     - 183/373
     - 121/238
   * - 102.2-122.2, 219.2-239.2
     - 116/448
     - 134/417
     - 95/278
     - 333/556
     - 234/364
     - 108/248
   * - 122.2-142.2, 219.2-239.2
     - 136/445
     - 146/417
     - 81/278
     - 311/555
     - 240/371
     - 86/237

The horizontal layers are fullest at x 82 to 102 above the pool channel, at
76 % on M4 and 77 % on M6. Where bank 0 and 1's wires drop into the spine
(x 102 to 142 under bank 0) the vertical layers take the load, with M5 at 64 to
65 % and M3 at 56 to 60 %. The square around x 120, y 200 um (x 110 to 130,
y 190 to 210), where the 75 um spine stalled, is nearly empty in this layout:
its peak is 6 of 444 M2 tracks, 9 of 416 on M4, 49 of 365 on M5 and 36 of 237
on M7 (15 %), and its cell density is under 8 %.

Cells by unit and kind
----------------------

Registers and clock gates take the unit of their name. Every other cell but
the clock tree, taps and fill takes the unit of the nearest register that it
feeds through logic (a walk back from every register's inputs, clock and scan
enable pins not followed), else that of the nearest register feeding it. Of
48,673 such cells, 10,470 were attributed by name, 31,203 by fan-out, 4,641
by fan-in, and 2,359 (203.7 um2, mostly repair buffers on scan and partition
to partition paths) are left unattributed.

.. list-table:: Placed cell area in um2, routed layout
   :header-rows: 1

   * - unit
     - flops
     - logic
     - hold buffers
     - repair buffers
     - all
   * - ingress 0 and 1
     - 544.6
     - 130.1
     - 167.0
     - 13.7
     - 874.9
   * - crossbar
     - 17.1
     - 25.5
     - 2.9
     - 5.1
     - 50.7
   * - dispatch history
     - 4.4
     - 1.1
     - 0.5
     - 0.3
     - 6.3
   * - merge
     - 546.0
     - 322.2
     - 108.5
     - 76.7
     - 1,073.4
   * - relay buffers
     - 1,329.7
     - 431.4
     - 397.2
     - 147.6
     - 2,317.3
   * - relay lanes
     - 293.8
     - 129.9
     - 46.3
     - 103.5
     - 574.0
   * - bank channels 0 to 3
     - 395.2
     - 209.2
     - 89.4
     - 211.7
     - 905.6
   * - pool channel
     - 76.2
     - 36.7
     - 5.6
     - 22.5
     - 141.1
   * - hint queue
     - 189.2
     - 182.3
     - 52.4
     - 77.7
     - 511.5
   * - snoop arbiter
     - 339.0
     - 123.8
     - 87.6
     - 126.0
     - 688.2
   * - ack router
     - 35.4
     - 8.3
     - 7.2
     - 8.2
     - 63.4
   * - reset
     - 6.1
     - 0.8
     - 0.1
     - 1.6
     - 9.3

The row totals also hold clock gates and port buffers, which the report lists
per unit. Flops are 10,344 scan flops (SDFH, whose scan mux is inside the cell,
so no separate scan muxes exist) and 16 plain flops of the reset logic.

.. list-table:: Cells by kind, routed layout
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - scan flops
     - 10,344
     - 3,770.4
   * - plain flops
     - 16
     - 6.1
   * - clock gates
     - 110
     - 46.9
   * - logic (synthesis and rebuilt cones)
     - 14,915
     - 1,614.8
   * - tie cells
     - 19
     - 0.8
   * - clock tree (``clkbuf_*``, ``clkdelay_*``)
     - 993
     - 146.6
   * - hold buffers (``hold*``)
     - 11,901
     - 964.7
   * - repair buffers (``rebuffer*``, ``load_slew*``, ``max_length*``)
     - 10,818
     - 974.5
   * - port buffers (``input*``, ``output*``, ``scan_en_port_buffer``)
     - 550
     - 41.2
   * - taps and end caps
     - 5,619
     - 163.9
   * - fill and decap, left out
     - 144,738
     - 33,536.8

The 49,666 placed cells are the 55,285 of the finish summary less 2,847 tap
cells and 2,772 end caps. They are the 24,996 cells that keep a synthesis name,
389 ``remap*`` cells of the cones rebuilt by repair, 11,901 hold buffers, 10,818
repair buffers, 993 clock tree cells, 550 port buffers and 19 tie cells. Of
the 25,399 synthesized cells, 403 are gone, replaced in the rebuilt cones (the
synthesized netlist held 2 of the tie cells). Hold buffers alone add 11,901
cells (964.7 um2), almost as many as the synthesized logic.

Density
-------

Density is cell area over row area in a square, taps counted and fill left
out.

.. list-table:: Densest 20 um squares of the west end
   :header-rows: 1

   * - square (x, y in um)
     - placed
     - routed
   * - 2.2-22.2, 199.2-219.2
     - 52.2 %
     - 70.8 %
   * - 62.2-82.2, 179.1-199.2
     - 53.8 %
     - 69.6 %
   * - 102.2-122.2, 139.1-159.1
     - 53.8 %
     - 68.9 %
   * - 82.2-102.2, 159.1-179.1
     - 53.3 %
     - 68.1 %
   * - 22.2-42.2, 159.1-179.1
     - 55.6 %
     - 64.5 %

The densest square that still routed in release 1.1 is x 2.2 to 22.2,
y 199.2 to 219.2 um at 70.8 %, beside the west request pins. The clock tree,
hold and repair buffers raise the west end's densest squares by 9 to 19 points from
placement to the routed layout.

The spine east of x 150 holds 316.5 um2 of cells in 20,783 um2 of rows, 1.5 %
(1.3 % at placement), and east of x 125 it is 4.0 %. West of x 150 the band is
at 43.7 %. In the coarse map every square east of x 160 is below 9 %, most
below 1 %.

Router figures of the same build
--------------------------------

The first global route of ``route.log`` ended with 2 gcell edges over
capacity, 4 tracks, and placed the tightest area at (102.6, 137.9) to
(104.9, 140.2) um at 106 %, on the south edge of the band above the pool
channel. Its usage was 11.3 % on M2, 19.1 % on M4, 19.1 % on M6 and 15.5 %,
13.7 % and 8.2 % on M3, M5 and M7. The congestion report of the first route
lists horizontal overflow of one track at (139.7, 131.1) and (99.2, 139.1) um
and vertical overflow of two at (144.2, 128.3) um. The report after repair
lists the same places at (99.2, 139.1) and (144.2, 128.3) um and a horizontal
one at (128.8, 128.8) um. All of them lie at the band's south edge or in the
channel between the pool, bank 2 and bank 3, not in the west end. The incremental route after
repair started at 6,473 tracks of overflow and ended with the same two edges,
and the detailed route closed with no violation in 8 rounds. No line of this
build's logs gives a count of nets across an edge.

Not measured
------------

The track figures count supply wires only as blockage (via stacks and pin
access are not counted) and take the peak over a square's lines, not per
gcell. The placed DEF has no wires, so its report holds cells and density
only.

The script stops on a missing input, on a partition pin or channel register
in no group, on a cell of no known kind and on a layout without routed wires.
It was seen to stop on a missing input, and on the first trial layout of the
lower spine, whose repair had named 2 buffers ``wire*``, a prefix that the
script did not know then. The other stops were not exercised.
