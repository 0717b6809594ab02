Floorplan
=========

The slice is laid out in two levels. Each partition stands its SRAMs in one
row along its south edge and keeps its logic in the channels between them and
in a strip above them, with every pin on the north edge (the port edge). The
top level is an L around the memory controller's scheduler: banks 0 and 1 in
the west arm, the pool and banks 2 and 3 in the south arm, and a spine of top
logic between the two arms under the notch.

Outlines are not typed in. The layout stages derive them from the macros, the
synthesized cell area and the targets below. The partitions' core heights are
frozen at the heights derived from the RTL of commit 7bb0273, so that a
new synthesis no longer moves a partition's outline and, through the
partitions' abstracts, the top's floorplan and the hand-off (see Partition
outline).

The figures in this document are those of the closing layout (commit
9ac64fa), built from an empty build folder with ``make -j2 THREADS=4``, on
which the whole sign-off runs of both partitions and of the top passed. The
closing ``make -j2 signoff`` at commit 2b787e7 rebuilt this layout exactly.
A figure from any other run names that run. Release 1.0.1 (commit dfb1719)
changed the relay's buffers at the top, so its top was placed and routed
anew, while the partitions' layouts stayed the same, DEF for DEF. The top's
figures of release 1.0.1 are given in the integration notes and the whole
sign-off record.

Release 1.2 lowered the top's spine from 100.17 to 50.22 um and left the
partitions, the RTL and the bench as they were. The top's outline, places,
fences, pins, bumps, reset tree, hold buffers and scan chains below are those
of the release layout, built by ``make -j2 signoff`` at commit 9bd1083 from an
empty build folder (its layout stages, read from the top's DEF, the stage logs
and reports, ``bumps.toml`` and ``layout_check.txt``). The partitions of that
build equal those of release 1.1 byte for byte (DEF, GDS and abstract). The
top's sign-off figures below come from the whole sign-off run of the same
build at 9bd1083, which passed at every level. The partitions' sign-off runs
in that build gave the figures of release 1.1 again.

.. list-table:: Targets
   :header-rows: 1

   * - item
     - bank
     - pool
     - top
   * - starting utilization
     - 54 %, within 2 points
     - 52 %, within 2 points
     - at most 35 %
   * - macro halo
     - 2.0 um
     - 2.0 um
     - 1.08 um
   * - signal layers
     - M2 to M6
     - M2 to M6
     - M2 to M7
   * - supply layers, supply pins
     - M1 to M6, M6
     - M1 to M6, M6
     - M1 to M9, M9
   * - static IR drop budget
     - 1 % per rail
     - 1 % per rail
     - 2 % per rail
   * - longest scan chain
     - 500 flops
     - 500 flops
     - 500 flops

Utilization is the area of the standard cells, taps included and fill
excluded, over the area of the placement rows, measured after placement of
the scan netlist. The rows cover the core less the macros and their halos.

Partition outline
-----------------

The macros are taken in name order, so that ``u_sram0`` and ``u_sram1`` (ways
0 to 3) form the first pair and ``u_sram2`` and ``u_sram3`` (ways 4 to 7) the
second, and each channel holds the compare logic of four ways. The first SRAM of a
pair is placed MY and the second R0, so that both pin sides face the logic
channel between them. The two pairs stand back to back with their halos
touching. Every position is a whole number of 0.054 um sites, and every macro
origin lies on the 0.048 um grid of the M4 pins.

The core width is the macro row::

    W = 4 * w + 2 * c + 4 * h

where ``w`` is the SRAM width rounded up to sites (16.74 um for the 16.72 um
of both SRAMs), ``h`` the halo in sites (2.052 um) and ``c`` the channel in
sites (19.98 um in the bank, 9.99 um in the pool, which leaves 20.00 and
10.01 um between the SRAMs). Each pair has a halo on its outer side, the two
halos between the pairs touch, and the outer halos end at the core edge.

The row of macros with its halos is ``H_m = 84 + 2 * 2 = 88`` um high in the
bank and ``42 + 2 * 2 = 46`` um in the pool. The strip above it holds what the
channels cannot::

    strip = (A * g / u - (W * H_m - 4 * (16.72 + 2 * 2) * H_m)) / W

The last term is the area of the four SRAMs with their halos, taken at their
own sizes. ``A`` is the area of the synthesized cells with every flop at the
size of its scan flop, ``u`` the utilization target and ``g`` the growth from
the synthesized netlist to the placed one: port buffers, taps, design and
timing repair. ``g`` was measured on the first placements of both partitions
(1.08 for the bank, 1.06 for the pool), and the placements of the closing
layout grew by 1.08 and 1.07 (3,791 and 4,707 um2 of placed cells). The core
height is rounded up to whole rows of 0.27 um, and the die adds a margin of
1.08 um on every side.

The outlines are frozen. ``flow/dir_bank.tcl`` and ``flow/dir_pool.tcl`` set
``frozen_core_height`` to 124.47 um and 134.73 um, the core heights that the
formula gave for the RTL of commit 7bb0273, and
``flow/outline_partition.tcl`` takes that height instead of the one derived
from the cell area. The floorplan stage still derives the strip and logs how
far the frozen height lies from it, so a synthesis that would need a taller
partition shows there.

.. list-table:: Partition outlines of the closing layout (floorplan stage)
   :header-rows: 1

   * - figure
     - bank
     - pool
   * - synthesized cells, SRAMs included
     - 22,179
     - 27,780
   * - cell area with scan flops (A)
     - 3,519 um2
     - 4,405 um2
   * - channel between facing SRAMs
     - 20.00 um
     - 10.01 um
   * - core width (W)
     - 115.128 um
     - 95.148 um
   * - strip height from the cell area
     - 36.49 um
     - 88.43 um
   * - core height from the cell area
     - 124.74 um
     - 134.46 um
   * - core height, frozen
     - 124.47 um
     - 134.73 um
   * - die
     - 117.288 x 126.63 um
     - 97.308 x 136.89 um

The bank's cells of the closing layout would ask for one row more than the
frozen outline and the pool's for one row less, and both placements stay
within 2 points of their targets (see Placement). The bank has
``INFLIGHT`` = 8. Both partitions are larger than the plan's estimates of 115
by 110 um and 95 by 95 um. The synthesized bank has 6 % more cells than its
estimate of 21,000, and the pool 39 % more than its 20,000.

Partition pins
--------------

Every port is in exactly one pin group, and the floorplan stops on a port that
is in none or in two. The groups share the port edge in proportion to their
pin counts, in the order below from west to east, with 2 um kept free at each
end. Pins are on M5 at two tracks or more apart. The order puts the request
and response channels toward the crossbar at the west end of the spine, the
pool port toward the pool relay, and the snoop and hint channels toward their
units, which holds in all four bank contexts because mirroring about the x
axis keeps the order.

.. list-table:: Bank pins, north edge
   :header-rows: 1

   * - group
     - ports
     - span (um from the west die edge)
   * - scan head
     - ``scan_en``, ``scan_in``
     - 3.08 to 6.54
   * - request
     - ``req_valid``, ``req_port``, ``req_data``
     - 6.54 to 23.60
   * - response and schedule
     - ``rsp_*``, ``vhit_*``, ``sched_free``, ``sched_stop``, ``init_done``
     - 23.60 to 33.05
   * - clock
     - ``clk``, ``rst_n``, ``bank_id``
     - 33.05 to 33.98
   * - pool port
     - ``pq_*``, ``pr_*``, ``rcl_*``
     - 33.98 to 75.01
   * - snoop and acknowledgment
     - ``snp_*``, ``ack_*``
     - 75.01 to 97.84
   * - miss hint
     - ``mh_valid``, ``mh_data``
     - 97.84 to 110.98
   * - scan tail
     - ``scan_out``
     - 110.98 to 114.21

.. list-table:: Pool pins, north edge
   :header-rows: 1

   * - group
     - ports
     - span (um from the west die edge)
   * - request
     - ``req_valid``, ``req_port``, ``req_data``
     - 3.08 to 11.35
   * - response
     - ``rsp_*``, ``vrsp_*``
     - 11.35 to 22.74
   * - operations
     - ``pq0_*``, ``pq1_*``
     - 22.74 to 45.53
   * - clock and status
     - ``clk``, ``rst_n``, ``pool_hold``, ``init_done``
     - 45.53 to 45.97
   * - messages and recall answers
     - ``pr_*``, ``rcl_*``
     - 45.97 to 80.38
   * - snoop and acknowledgment
     - ``snp_*``, ``ack_*``
     - 80.38 to 91.44
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 91.44 to 94.23

Top level
---------

The south arm holds, from the west, the pool at the corner, a channel, bank 2,
a channel and bank 3, all R0 with the port edge north. The spine lies on the
south arm. The west arm holds bank 0 on the spine and bank 1 above it, both
mirrored about the x axis (MX), so that their port edges face south. Bank 1's
port edge faces bank 0 across a channel, and its signals reach the spine over
bank 0 on M7. Partition origins lie on a grid of 0.432 um in x, so that the
partitions' M5 pins fall on the top's M5 tracks, and of 0.27 um in y.

Every channel between partitions is the setting of 11.5 um rounded up to the
0.432 um grid, and so at most 11.93 um, within the limit of 12 um. They are
11.56 um between the pool and bank 2, 11.88 um between banks 2 and 3, and
11.61 um between banks 0 and 1.

.. list-table:: Partition places, lower left corner in die coordinates (release layout, make -j2 signoff at commit 9bd1083)
   :header-rows: 1

   * - instance
     - orientation
     - x (um)
     - y (um)
   * - ``u_pool``
     - R0
     - 2.160
     - 2.160
   * - ``u_bank2``
     - R0
     - 111.024
     - 2.160
   * - ``u_bank3``
     - R0
     - 240.192
     - 2.160
   * - ``u_bank0``
     - MX
     - 2.160
     - 189.270
   * - ``u_bank1``
     - MX
     - 2.160
     - 327.510

The outline's own rule sizes the spine like a partition's strip, over the
spine and the channels: the top's own cells (25,399 synthesized besides the
partitions, 5,405 um2 with scan flops) at the utilization target of 30 % with
a growth of 1.04 would need 40.23 um once the top edge is on the 0.27 um grid
(floorplan log). The lower bound ``min_spine_height`` of 50 um sets the spine
instead. It comes from the trial layouts of the run record "Spine height of
release 1.2": 50.22 um is the smallest height that routed without violation
with the committed flow and met every partition budget. At 45.09 um the
layout routed but missed a budget of the pool's channel by 0.6 ps, and at
40.23 um, with the reset tree and the scan hold margin, the detailed route
stalled at 130 to 145 violations. The record also gives the estimates of the
wires along the spine. At 77 % of the free tracks, the 1,122 nets across
x 125 um of release 1.1 would need 25.7 um and the 1,420 to 1,499 nets of the
50.22 um trials about 42 um. Squares of 74.5 and 76.2 % density routed in the
trials, above the densest square of release 1.1 (70.8 %), so neither the
wires nor a density limit sets the height. The spine starts on the pool, the
tallest block of the south arm (136.89 um), and is 50.22 um high once its top
edge is on the 0.27 um grid. Release 1.1 had a lower bound of 100 um and a
spine of 100.17 um.

The die is an L: its bounding box runs from (0, 0) to (359.64, 456.30) um, and
the notch east of x 121.608 um and north of y 191.43 um is cut out of it,
which leaves 101,056 um2 of the box's 164,104 um2 (release 1.1: 359.64 by
506.25 um, 182,068 um2). The plan drew about 350 by 370 um, with banks 110 um
high and a spine of about 30 um. The top's own utilization is an outcome of
the spine height: 26.1 % of the 23,518 um2 of rows that the placed top leaves
to standard cells (layout check of the release layout, against 15.1 % of
41,267 um2 in release 1.1), which the check bounds from above only.

The channel registers of each partition are fenced in a band 4.32 um deep
along its port edge: those of bank 1 lie along bank 1's side of the channel
between banks 0 and 1, whose other 5.1 um stay open for the clock tree's
buffers, those of bank 0 lie at the top of the spine under bank 0, and those
of banks 2 and 3 and of the pool lie at the bottom of the spine above their
partition. The hint queue is fenced in a box of 40 by 12 um at the notch corner,
and the snoop and acknowledgment port registers in the first 20 um of the
channel next to the south pins, since an output port's budget leaves no room
for a long wire behind its register. The placer closes a region to every
other cell, and the synthesized top keeps module names on registers only, so
the larger units have no fence. The fences guide placement only, and the
finish stage drops them.

.. list-table:: Fences of the top (floorplan log of the release layout, make -j2 signoff at commit 9bd1083)
   :header-rows: 1

   * - region
     - cells
     - x (um)
     - y (um)
   * - ``pool_channel``
     - 209
     - 2.16 to 99.47
     - 140.13 to 144.45
   * - ``bank0_channel``
     - 271
     - 2.16 to 119.45
     - 183.87 to 188.19
   * - ``bank1_channel``
     - 271
     - 2.16 to 119.45
     - 322.11 to 326.43
   * - ``bank2_channel``
     - 271
     - 111.02 to 228.31
     - 140.13 to 144.45
   * - ``bank3_channel``
     - 271
     - 240.19 to 357.48
     - 140.13 to 144.45
   * - ``hint``
     - 527
     - 99.45 to 139.45
     - 176.19 to 188.19
   * - ``south_ports``
     - 100
     - 100.55 to 109.94
     - 2.16 to 22.16

.. list-table:: Registers of the top's units in the placement of the release layout, make -j2 signoff at commit 9bd1083 (``place_units.txt``, die coordinates)
   :header-rows: 1

   * - unit
     - flops
     - x (um)
     - y (um)
   * - ``u_ingress0``
     - 747
     - 39.9 to 125.3
     - 144.2 to 183.1
   * - ``u_ingress1``
     - 747
     - 48.3 to 116.7
     - 122.3 to 174.4
   * - ``u_crossbar``
     - 59
     - 99.8 to 115.7
     - 38.3 to 156.1
   * - ``u_merge``
     - 1,498
     - 3.7 to 111.4
     - 131.8 to 183.3
   * - ``u_relay``
     - 4,454
     - 19.0 to 271.0
     - 43.2 to 321.6
   * - ``u_snoop``
     - 930
     - 100.7 to 219.5
     - 4.6 to 171.2
   * - ``u_ack``
     - 97
     - 100.7 to 108.4
     - 14.8 to 38.3
   * - ``u_hint``
     - 519
     - 100.1 to 138.1
     - 176.3 to 187.9
   * - ``u_pool_channel``
     - 209
     - 10.0 to 98.1
     - 140.1 to 144.2
   * - ``u_bank0_channel``
     - 271
     - 17.1 to 97.8
     - 183.9 to 187.9
   * - ``u_bank1_channel``
     - 271
     - 8.9 to 117.6
     - 322.1 to 326.2
   * - ``u_bank2_channel``
     - 271
     - 113.6 to 210.1
     - 140.1 to 144.2
   * - ``u_bank3_channel``
     - 271
     - 240.2 to 287.1
     - 140.1 to 144.2

These 10,344 flops are the top's scan flops. The other 16 registers, those of
the reset synchronizer and its distribution, have no fence and no scan.

On the spine of 50.22 um the units spread further than on the spine of
100.17 um of release 1.1, where the ingress queues, the crossbar and the merge
stayed west of x 54 um. The merge now starts at the west pins, the ingress
queues lie between x 40 and 125 um, and 35 of the crossbar's 59 flops and 11
of ``u_ingress1`` stand in the channel between the pool and bank 2, which also
holds the acknowledgment registers, 82 of the snoop unit's flops and 52 of the
relay's. The relay spreads from x 19 to 271 um: 3,191 of its 4,454 flops lie
east of x 150 um, 66 in the channel between banks 2 and 3 and 61 in the channel
between banks 0 and 1. These counts come from the placed DEF of the release
layout. Timing meets with the units spread this way (design review, DR37).

The plan puts the scan ports on the south edge as well. With them, 270 pins
shared the 9.3 um of the channel, the global route overflowed the vertical
layers just above the port registers and the detailed route ended with 38
violations there. The scan pins therefore stand on the west edge, whose
99 um on the spine of release 1.0 held only the request, response, clock and
reset pins, and the channel keeps the snoop and acknowledgment pins (run
record "Top layout on the crossbar fix"). On the spine of 50.22 um the west
edge beside the spine is 49.14 um long and holds 403 pins. The pins of each
group stand inside the span below, which the floorplan gives the group in
proportion to its pin count.

.. list-table:: Top pins (floorplan log of the release layout, make -j2 signoff at commit 9bd1083)
   :header-rows: 1

   * - edge
     - ports
     - span
     - layers
   * - west, x 0
     - ``scan_en``, ``scan_in``, ``scan_out``
     - y 140.13 to 162.69 um
     - M4, M6
   * - west, x 0
     - ``req0_*``, ``req1_*``
     - y 162.69 to 180.74 um
     - M4, M6
   * - west, x 0
     - ``rsp0_*``, ``rsp1_*``
     - y 180.74 to 189.03 um
     - M4, M6
   * - west, x 0
     - ``clk``, ``rst_n``
     - y 189.03 to 189.27 um
     - M4, M6
   * - south, y 0
     - ``snp_*``
     - x 100.55 to 108.21 um
     - M3, M5, M7
   * - south, y 0
     - ``ack_*``
     - x 108.21 to 109.89 um
     - M3, M5, M7
   * - notch, y 191.43
     - ``mh_data``, ``mh_valid``
     - x 123.60 to 134.38 um
     - M5

The west pins stand beside the spine and above the pool, the south pins in
the channel between the pool and bank 2. The miss-hint pins stand along the
notch's horizontal edge from 2 um east of its inner corner, one every
0.192 um, and each ends 0.1 um inside the die, since the router keeps M5
0.072 um away from the die's edge.

.. list-table:: The top of release 1.2 (release layout, make -j2 signoff at commit 9bd1083), placed and routed, 0.4 um a pixel
   :header-rows: 1

   * - placed (``make picture-betelgeuse_dir``)
     - routed (``make final-picture-betelgeuse_dir``)
   * - .. image:: images/betelgeuse_dir_placed.png
          :width: 100%
     - .. image:: images/betelgeuse_dir_routed.png
          :width: 100%

In the placed picture every standard cell is filled red, the fences are grey
and the pins stand outside the die. In the routed one, bank 1's wires cross
bank 0 on M7.

Power grid
----------

Each level has rails on M1 and M2 along the rows. The partitions add straps on
M5 and M6 and make their M6 straps the supply pins. The SRAMs' supply pins are
M4 rails across the macro, which meet the M5 straps above them.

.. list-table:: Straps
   :header-rows: 1

   * - level
     - layer
     - width (um)
     - pitch (um)
     - note
   * - partition
     - M5
     - 0.12
     - 2.7
     - a VDD and a VSS strap per pitch
   * - partition
     - M6
     - 0.288
     - 5.4
     - supply pins
   * - top
     - M5, M6
     - 0.12, 0.288
     - 2.7, 5.4
     - spine and channels only, cut at the partitions
   * - top
     - M7
     - 0.544
     - 5.4
     - over everything, joined to the partitions' M6 pins
   * - top
     - M8, M9
     - 2.0
     - 6.25
     - VDD and VSS 3.125 um apart, M9 from 3.75 um into the core, M9
       straps are the supply pins

The M5 pitch of the partitions was halved from the stock 5.4 um because the
bank's first placement dropped 1.88 % at that pitch, in the compare logic of
the channels, whose rows are only 16 um long. At 2.7 um the estimates fell to
0.84 % for the bank and 0.59 % for the pool (run record "Partition supply
grid"), and the top's spine and channels take the same pitch.

The top is fed from bumps on a 50 um grid for each rail. The VDD grid's first
column lies on the first VDD strap, and the VSS grid is offset by half a pitch
in x and y, on the VSS strap nearest that point. In the release layout
(``bumps.toml`` of make -j2 signoff at commit 9bd1083) the VDD bumps stand at
(9.035 + 50 i, 12.5 + 50 j) um and the VSS bumps at (30.91 + 50 i,
37.5 + 50 j) um, over the L. Each bump feeds every M9 strap of its net that
lies wholly under its 16 um pad, at five points 3 um apart, which gives 47
bumps with 620 feed points on VDD and 38 bumps with 540 on VSS. The taller
die of release 1.1 had 55 and 45 bumps with 725 and 645 points. The pdn stage
writes these points as the source file of the drop analysis and as the supply
sources of the top's sign-off configuration (``make bump-sources``). The vias from M6 to M7 use a
cut pitch of 0.078 um and those from M8 to M9 one of 0.114 um, which the kit's
spacing rules need.

M8 and M9 carry nothing but supply at the top, so their straps are as wide as
the kit allows (2 um) and as close as its wide-metal spacing allows for a
pair every 6.25 um. A pad then covers three straps of its net. With a pair
every 25 um it covered one, and sign-off read 2.61 % on VDD and 2.20 % on
VSS, over the top's share of 2 % (run record "Top sign-off").

.. list-table:: Static drop, estimates at placement
   :header-rows: 1

   * - layout
     - power
     - VDD drop
     - VSS drop
   * - bank, closing layout
     - 18.7 mW
     - 0.48 %
     - 0.49 %
   * - pool, closing layout
     - 22.4 mW
     - 0.69 %
     - 0.66 %
   * - top, M8 and M9 pairs every 25 um (scratch build)
     - 160 mW
     - 2.77 %
     - 1.76 %
   * - top, M8 and M9 pairs every 12.5 um (scratch build)
     - 160 mW
     - 2.14 %
     - 1.28 %
   * - top, M8 and M9 pairs every 6.25 um (scratch build)
     - 160 mW
     - 0.67 %
     - 0.63 %
   * - top, closing layout
     - 160 mW
     - 0.67 %
     - 0.65 %
   * - top, release 1.2 layout (make -j2 signoff at commit 9bd1083)
     - 164 mW
     - 0.68 %
     - 0.77 %

The scratch builds are those of the run record "Top upper supply grid". These
estimates take the cells at the slow corner with the analysis's default
activity and each partition fed over all its M6 straps. The partitions' power
is the placement stage's own total, and the drop analysis then sets each SRAM
to 4 mW (256x128) or 2.5 mW (256x64). The top's figures take its own cells,
each bank at 30.7 mW and the pool at 23.7 mW, the power of their whole
sign-off runs, which the analysis lumps at one node of the partition's pins,
and M8 and M9 at 0.02 ohm/um, at which the estimate of the old grid came within
0.2 points of sign-off on VDD.

Sign-off measures the drop at the typical corner (0.7 V) with the activity of
the bench's workload run. The whole sign-off runs at 9bd1083 read 0.12 % in
the bank (30.7 mW) and 0.16 % in the pool (23.7 mW), unchanged from release
1.1, and, at the top's bumps, 0.80 % on VDD and 1.00 % on VSS at 153.9 mW.
These rest on the SRAMs' typical-only power models and are estimates.

Scan
----

After the floorplan every plain flop (``DFFHQN``) is replaced by the scan flop
of the same drive (``SDFH``), which keeps its name, and its scan enable is tied
to ``scan_en``. ``SDFH`` has only an inverted output, so every stage of a chain
inverts its data. The 16 flops of the top's reset synchronizer and of the two
stages that distribute its output are cleared asynchronously, for which the
kit has no scan flop, and stay plain and off the chains. Any other flop
without a scan twin stops the stage.

After a first global placement the flops are stitched by location. The chains
of a level are the scan ports that no partition takes. The flops are sorted by
height and cut into as many bands as there are chains, the first chain nearest
the north edge, and each band is chained from west to east, from its
``scan_in`` to a buffer that drives its ``scan_out``. The stage stops when a chain would exceed 500 flops, and writes the
order of every chain to ``scan_chains.txt``.

.. list-table:: Chains, the top's row from the layout check of the release layout (make -j2 signoff at commit 9bd1083)
   :header-rows: 1

   * - level
     - scan flops
     - chains
     - longest
   * - bank
     - 4,417
     - 14
     - 316
   * - pool
     - 5,466
     - 12
     - 456
   * - top
     - 10,344
     - 24
     - 431

``scan_en`` reaches its loads over the buffer tree that placement builds.
``make scan-shift`` shifts a pattern through every chain of the routed
netlists, the top's 92 through its own ports. In the whole sign-off run at
9bd1083 all 92 chains passed, as did the bank's 14 and the pool's 12 alone.

Placement
---------

Placement is timing driven at the slow corner with the scan netlist, the clock
gates and the constraints of mode ``func``, ideal clocks, 5 % on-chip
variation and 35 ps of setup uncertainty. The ports are buffered first. Global
placement starts from the places of the scan stitch, and design repair,
legalization and setup repair follow.

.. list-table:: Placement, slow corner (``place_summary.txt``): partitions of the closing layout, top of the release layout (make -j2 signoff at commit 9bd1083)
   :header-rows: 1

   * - level
     - cells
     - utilization
     - setup WNS
     - TNS
     - hold WNS
   * - bank
     - 26,232
     - 54.3 %
     - +68.2 ps
     - 0
     - +17.9 ps
   * - pool
     - 32,375
     - 52.4 %
     - +65.5 ps
     - 0
     - +41.0 ps
   * - top
     - 35,488
     - 26.1 %
     - +80.0 ps
     - 0
     - +21.0 ps

Every level meets the placement target of a WNS no worse than -62 ps, 5 % of
the period. The top was placed on the partitions' abstracts and slow timing
views, written from their routed databases. Its scan ports are bounded by one shift period in mode
``func``: before that bound (commit 57be326) bank 1's ``scan_out`` missed its
650 ps budget at placement by 182 ps over about 350 um to the south pins,
where the scan ports stood then.

``rst_n`` clears the top's 16 flops of the reset synchronizer and its
distribution, which stand beside the units that they reset. After the
timing-driven global placement the placement stage builds a planned tree for
this net (``flow/reset_tree.tcl``). It removes the buffers that placement put
on the net behind the pin's own buffer, groups the flops by place within 50 um
in x, gives each group a leaf buffer at its centre, feeds the leaves from a
chain of trunk buffers that starts at the pin's buffer, one beside each leaf,
and marks those nets dont_touch. The repairs may still size these buffers and
buffer the net between the pin and the pin's own buffer (design review,
DR38). In the release layout the flops fell into two groups, 11 at x 58.7 to
105.5 um and 5 at x 123.1 to 153.5 um, fed by a trunk of two buffers (place
log), and the routed layout drives them from a ``BUFx12f`` and a ``BUFx3``
leaf behind a ``BUFx5`` and a ``BUFx2`` of the trunk. Release 1.1 left the net
to the repairs, whose eight buffers ran along the spine. The run record
"Spine height of release 1.2" gives the trials.

Clock tree
----------

Each level has one tree on ``clk``, built on the placed database. It uses
buffers of the first flavor (LVT), a ``BUFx16f`` at the root and ``BUFx4``,
``BUFx8`` and ``BUFx12`` below it, with at most 24 sinks within 20 um on a
leaf and a skew limit of 40 ps. Clock wires are estimated with the resistance
of M5 (19 ohm/um), on which the tree is routed, and not with the platform's
default of 51 ohm/um, which would overstate the insertion delay.

The SRAM clock pins are taken off the clock net before the tree is built,
because the tree builder would otherwise give the SRAMs a branch of their
own, balanced apart from the registers that read them. After the tree each
SRAM gets a ``BUFx8`` leaf of its own at its clock pin, fed from the net
above the nearest leaf buffer of its clock net, so that it is clocked like a
register on that leaf and behind the same gating.

In the same stage ``scan_en`` gets a ``BUFx4`` at its port ahead of the buffer
tree that placement built, because the placer buffers no input that case
analysis holds. In the closing layout the tree reaches 4,433 loads in the
bank and 5,562 in the pool (every scan flop and clock gate), with at most 50
loads on one net, counted on the routed DEF.

After the tree the constraints are read again with the tree built, so that the
port budgets count from the registers' mean clock arrival. Setup is repaired
at the slow corner with 20 ps in hand, and hold at the slow and the fast
corner, loaded side by side, with 25 ps in hand. For this repair ``scan_en``
switches and is timed from the mean arrival as in mode ``shift``, since the
constraints of mode ``func`` hold it at 0 and its hold paths to the scan
enables would get no repair. A hold margin of 15 ps left the bank 3.6 ps at
the fast corner in sign-off.

At the top, paths into the SI pins of scan flops, the shift hops, are
repaired to 15 ps of hold (``scan_hold_margin``) and every other path to
25 ps. The repair first works on the other paths with the SI pins cut for
hold, then takes the cut back and repairs the SI pins (``repair_hold`` in
``flow/corners.tcl``). Most shift hops lie within 25 ps of hold at FF before
the repair, and at the full margin each of them took a buffer. The release
layout holds 6,362 hold buffers, 4,296 from the clock tree stage and 2,066
from the repair on the global routes (stage logs and the final DEF), against
11,901 in release 1.1.

The repairs after the tree and on the global routes also bound the top's side
of the partition pins of the pool's channel, relay, lane and vector groups and
of the banks' pool groups by the partitions' budgets (``budget_groups``,
applied by ``apply_partition_budgets`` in ``flow/partition_clocks.tcl``). An
input must arrive by its budget after the partition's register mean, and the
paths from an output may take only its budget. Without the bounds the repairs
spent on the top's side what a partition left unused, and the lower spines of
the trials missed the pool's budgets by up to 210.6 ps. The release layout
bounds 1,479 pins at SS in both repairs (clock tree and route stage logs).
The bounds act in the repairs' sessions only, so ``make port-budgets`` on the
routed layout stays the check (design review, DR34). The run record "Spine
height of release 1.2" gives the figures of the trials.

.. list-table:: Insertion delay of the routed partitions of the closing layout: mean clock arrival at the registers (views logs)
   :header-rows: 1

   * - partition
     - SS
     - TT
     - FF
   * - bank
     - 207 ps
     - 154 ps
     - 124 ps
   * - pool
     - 154 ps
     - 115 ps
     - 93 ps

These come from the partitions' timing views, written from the routed
database with extracted wires, one corner a session. At the top each
partition's clock pin is a sink whose view gives this delay, and the top's
registers that face a partition must be clocked with that partition's
registers. The top's tree therefore has to reach every partition pin earlier
than the top's own registers by the partition's insertion delay.

The tree builder takes a partition's clock pin to be as late as the late
clock tree path of its view, which is that of the partition's latest
register. A pin that it considers balanced therefore leaves a bank about
19 ps and the pool about 21 ps early against the top's registers. In the
closing layout, with the builder's own spread over the five pins and a routed
detour of the clock net along the spine, this left banks 0 and 2 about 35 ps
and bank 1 24 ps early, and bank 3 4 ps late. Once the tree is built, the top's clock stage
(``flow/partition_clocks.tcl``) measures each partition pin's arrival plus
the register mean that the partition's view claims, corrected for the slew at
the pin, against the top's register mean at SS and FF. It inserts ``BUFx2``
or ``BUFx4`` delay buffers ahead of the pin while one more brings the worse
corner nearer. In the closing layout banks 0 and 2 got a ``BUFx4`` each and
the pool a ``BUFx2``. In the release layout of release 1.2 bank 0 and the pool
get a ``BUFx4`` each (clock tree stage log).

.. list-table:: Partition register means against the top's in the release layout (make -j2 signoff at commit 9bd1083), in ps at SS / FF
   :header-rows: 1

   * - partition
     - before the step, clock tree stage log
     - with the step, routed (``make clock-report``)
   * - ``u_bank0``
     - -16.2 / -6.3
     - +11.6 / +7.0
   * - ``u_bank1``
     - +5.9 / +13.4
     - -2.0 / +7.2
   * - ``u_bank2``
     - -5.3 / +0.9
     - -5.4 / +1.3
   * - ``u_bank3``
     - +6.1 / +16.5
     - +0.4 / +11.8
   * - ``u_pool``
     - -29.4 / -15.0
     - -1.2 / -1.1

The figures before the step are the clock tree stage's own, on the placed
database, since the release build has no routed layout without the step.
``make clock-report`` holds every partition within 20 ps of the top's
registers, half the tree's skew limit, and in the whole sign-off run at
9bd1083 bank 3 lies furthest, at +11.8 ps at FF. The offset that remains
costs no timing: flat timing in the same run keeps at least 106.2 ps of setup
at SS and 31.8 ps of hold at FF on every path across a partition's edge, in
all four bank contexts and the pool. The run records "Top clock tree against
the partitions" and "Rebudget of the partitions" give the figures of the
earlier layouts.

Bank 1's channel registers lie in the channel between banks 0 and 1, which
the tree reaches only over bank 0. Their fence is the band along bank 1's
side, so the tree builder places their leaf buffers and the two levels above
in the open part of the channel, fed by one net across bank 0 from a
``BUFx12`` in the spine. While their fence covered the whole channel, their
leaf buffers stood in the spine and 519 ps and 278 ps of slew were reached.
The run record "Clock path to bank 1's channel registers" compares the two:
with the fence along bank 1's side they were clocked within 14 ps of the
top's mean, with at most 38 ps of slew at their clock pins.

Routing
-------

Partitions route signals on M2 to M6 and clocks on M4 to M6, and the top
signals on M2 to M7 and clocks on M4 to M7. Global routing holds back a
quarter of each layer up to M6, as the platform does, and nothing of the top's
M7, which carries bank 1's channels over bank 0 as straight wires. In the
release layout 427 nets cross bank 0 on M7 with 55,907 um of wire
(``scripts/integration_figures.tcl`` on the top's DEF of make -j2 signoff at
commit 9bd1083), against 518 nets and 68,107 um in the closing layout. A
global route that the router gives up on stops the stage before a detailed route is
tried, and its congestion report is kept. A route left with a few tracks of
overflow goes on with the router's warning: the top of the closing layout
kept 6 tracks on 6 gcell edges, two of them short of free tracks, and the
release layout 18 tracks on 18 gcell edges (route log), which the detailed
route resolved.

Setup and hold are then repaired on the global routes with the same margins and,
at the top, the same budget bounds as after the tree (10 ps of setup), the changed nets are routed again
incrementally, and the detailed route follows. Any violation that the router
leaves stops the stage, and the database is kept beside it for a look. The
technology LEF of ASAP7 has no antenna rules, so the antenna check after the
detailed route finds nothing and no diode is inserted. A violation would stop
the stage, since the kit has no diode cell.

The repair stage times the routed database on extracted wires at both
corners. Where setup or hold misses at either corner it repairs the database
in place: an incremental global route, repair, legalization, the wires of
every net whose cells changed or moved are taken up, and the router routes
them again. Otherwise the database goes on unchanged. The finish stage fills
every gap of the rows with decap and filler cells of both flavors and writes
the final database, DEF, netlist and parasitics. The GDS is merged from the
DEF with the kit's cell layouts and, at the top, the partitions' own GDS. The
kit has no layout of the SRAMs, so they stay empty cells, taken as black boxes
by their LEF pins, and the merge stops on any other empty cell. The DEF
reader mirrors a partition about its own origin, which put banks 0 and 1
(MX) one bank height, 126.63 um, below their places. The merge moves every
partition with a layout onto the place that the DEF gives and stops if one
is still elsewhere.

The partitions' abstracts and timing views are written from the routed
database. Each Liberty view is written in a session with only its corner
loaded, and from the constraints without the port drivers, whose delay the
parent provides.

.. list-table:: Routed levels, figures of the whole sign-off runs at 9bd1083: partitions of the closing layout, unchanged from release 1.1, and the top of the release layout
   :header-rows: 1

   * - figure
     - bank
     - pool
     - top
   * - cells, fill excluded
     - 27,768
     - 34,085
     - 44,804 of its own
   * - signal wire
     - 248,414 um
     - 237,541 um
     - 614,708 um
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
     - 18 tracks, 0
   * - setup WNS, SS
     - +74.6 ps
     - +27.9 ps
     - +93.2 ps
   * - hold WNS, SS and FF
     - +47.7 ps, +19.3 ps
     - +56.8 ps, +19.9 ps
     - +38.2 ps, +10.5 ps
   * - repair rounds after routing
     - 0
     - 0
     - 0
   * - clock latency and skew, SS
     - 227 ps, 22 ps
     - 174 ps, 20 ps
     - 386 ps, 36 ps
   * - power and static drop
     - 30.7 mW, 0.12 %
     - 23.7 mW, 0.16 %
     - 153.9 mW, 0.80 % and 1.00 %

The top's timing takes the partitions from their Liberty views, its latency
and skew count its own registers, and its power takes each partition at the
power of its own run.

Releases 1.0 and 1.1 routed the top with a spine of 100 um, and release 1.2
with 50.22 um. With 30 um, on an earlier RTL, the global route left
167,783 tracks of overflow, because every wire between the west end and banks
2 and 3 runs along the spine: the router counted 2,744 nets across it beside
the west arm, at about 45 tracks per um of spine height on M2, M4 and M6. At
75 um the global route passed once M7 kept no reserve for the 1,145 nets that
then crossed bank 0, but the detailed route stalled at 2,979 violations where
the wires of both western banks drop into the spine. The top's cells then sat
in the west 120 um of the spine, and at 100 um (a die of 359.64 by 506.25 um) the
detailed route closed but for the 57 miss-hint pins, which ended on the notch
edge, where the router takes the edge as an obstruction (114 violations).
Their M5 shapes now end 0.1 um inside the die, more than the 0.072 um that M5
keeps from a wide shape, and the detailed route closes with no violation.
Until the scan ports of mode ``func`` were bounded by one shift period, the
repair on the global routes also buffered bank 1's scan paths, which missed by
up to 299 ps, and overflowed the spine. The measurement of release 1.1 found
its spine's wires far from their limit, and trial layouts from 83.16 down to
40.23 um then set the lower bound of 50 um (see Top level). The release layout
of release 1.2 routed with no router violation (route stage summary of make
-j2 signoff at commit 9bd1083).

The run record "Top routing and the spine height" gives the figures of each
run up to release 1.1, "Spine height of release 1.2" those of the trials of
release 1.2, "Rebudget of the partitions" the build of the closing layout, and
"Whole sign-off of every level" the sign-off of every level.

Checks
------

The stages stop with a failure on an illegal macro (unplaced, outside the
core, inside another macro's halo, in an orientation that its LEF does not
allow, or off its grid), on a supply pin that is not on its net or a supply
net whose shapes are not all connected, on a constraint that matches nothing,
and on an endpoint without a timing check. The layout check then holds the
placed design to the targets of this document: utilization (at the top
only its upper bound, since a lower bound sets the spine height), halos, macro
orientation and facing pins, the top's plain channels, pin edges, routing and
supply layers against the limits of the level, and the scan chains traced through the netlist from each
``scan_in`` to its ``scan_out``. ``tests/cases/layout_bad_bank.def`` is a
placed bank that breaks each of these, and the check rejects it.

Flat timing (``make flat-timing``) links the routed netlists of all levels
and reads each level's extracted wires at its own instance path, then times
both modes, setup at SS and hold at SS and FF. For each partition instance it
reports the worst path into it, out of it and inside it, and for each bank
the worst read of its tag SRAM through tag compare and hit select (an
estimate, since the SRAM view is typical only). It fails on a
negative slack, on a context without a path, on a cell without a timing model
other than fill, decap and tap cells, and on a missing input.
``tests/cases/flat_timing_no_period.sdc`` leaves setup no period, and the
check rejects it (``make flat-timing-case``).

.. list-table:: Flat timing of the release layout, mode ``func``, worst slack (``make flat-timing`` in the whole sign-off run at 9bd1083)
   :header-rows: 1

   * - path
     - slack
     - where
   * - setup at SS, any path
     - +55.9 ps
     - inside the pool
   * - setup at SS, across a partition's edge
     - +106.2 ps
     - into the pool, on its operation lanes
   * - hold at SS, any path
     - +38.7 ps
     - in the top, a shift hop from the crossbar into the pool's channel
       registers
   * - hold at FF, any path
     - +11.1 ps
     - in the top, a shift hop from bank 2's channel registers into the
       relay's buffer for bank 2
   * - hold at FF, across a partition's edge
     - +31.8 ps
     - into bank 0, from ``scan_in[7]``
   * - tag SRAM read through tag compare and hit select, setup at SS
     - +291.8 ps, an estimate
     - every bank

The worst paths inside the partitions are unchanged from release 1.1
(+55.9 ps of setup at SS and +20.4 ps of hold at FF, both inside the pool).
Mode ``shift`` meets with at least +252.3 ps of setup at SS, from ``rst_n`` to
the reset copy of bank 3 (``u_reset.rst_n[3]``), and with the hold of mode
``func``.

The clock report (``make clock-report``) loads the same flat hierarchy, one
corner a session, and gives the clock arrival of every register and SRAM
clock pin by group. A partition's register mean may differ from that of the
top's own registers by at most 20 ps, half the tree's skew limit, and each
partition timed alone must match the mean arrival that its views claim within
5 ps. ``tests/cases/clock_late_bank2.sdc`` holds the delay of bank 2's clock
root buffer at 150 ps, some 125 ps more than its own, and the report rejects
it, as it rejects a bank timed at FF against its SS
view (``make clock-report-case``).

The scan shift simulation (``make scan-shift``) runs each level's routed
netlist with ``scan_en`` high and checks that every chain repeats its input
after exactly its listed length. ``make scan-shift-case`` crosses two of the
bank's chains, which the check finds. ``make vt-report`` counts each level's
cells by threshold flavour against the SLVT share of 28 %.
