Floorplan
=========

The slice is laid out in two levels. Each partition stands its SRAMs in one
row along its south edge and keeps its logic in the channels between them and
in a strip above them, with every pin on the north edge (the port edge). The
top level is an L around the memory controller's scheduler: banks 0 and 1 in
the west arm, the pool and banks 2 and 3 in the south arm, and a spine of top
logic between the two arms under the notch.

Outlines are not typed in. The layout stages derive them from the macros, the
synthesized cell area and the targets below, so that a change of the RTL moves
the strip height of a partition and, through the partitions' abstracts, the
outline of the top. The figures in this document come from the placement runs
recorded in ``runs/``.

.. list-table:: Targets
   :header-rows: 1

   * - item
     - bank
     - pool
     - top
   * - starting utilization
     - 54 %, within 2 points
     - 52 %, within 2 points
     - 30 %, within 5 points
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

where ``w`` is the SRAM width rounded up to sites (16.74 um), ``h`` the halo
in sites (2.052 um) and ``c`` the channel in sites (19.98 um in the bank,
9.99 um in the pool, which leaves 20.00 and 10.01 um between the SRAMs). Each pair has a halo on its outer side, the two halos between the
pairs touch, and the outer halos end at the core edge.

The row of macros with its halos is ``H_m = 84 + 2 * 2 = 88`` um high in the
bank and 46 um in the pool. The strip above it holds what the channels cannot::

    strip = (A * g / u - (W * H_m - 4 * (w + 2h) * H_m)) / W

``A`` is the area of the synthesized cells with every flop at the size of its
scan flop, ``u`` the utilization target and ``g`` the growth from the
synthesized netlist to the placed one: port buffers, taps, design and timing
repair. ``g`` was measured on the first placements of both partitions (1.08
for the bank, 1.06 for the pool). The core height is rounded up to whole rows
of 0.27 um, and the die adds a margin of 1.08 um on every side.

.. list-table:: Partition outlines
   :header-rows: 1

   * - figure
     - bank
     - pool
   * - synthesized cells
     - 31,267
     - 28,055
   * - cell area with scan flops (A)
     - 4,866 um2
     - 4,416 um2
   * - channel between facing SRAMs
     - 20.00 um
     - 10.01 um
   * - core width (W)
     - 115.128 um
     - 95.148 um
   * - strip height
     - 59.89 um
     - 88.68 um
   * - core height
     - 147.96 um
     - 134.73 um
   * - die
     - 117.288 x 150.12 um
     - 97.308 x 136.89 um

Both partitions are larger than the estimate in the plan (115 by 110 um and
95 by 95 um), because their complete RTL has 49 % and 40 % more cells than
the estimates of 21,000 and 20,000.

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

.. list-table:: Partition places, lower left corner in die coordinates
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
     - 182.520
   * - ``u_bank1``
     - MX
     - 2.160
     - 344.250

The spine height follows from the top's own cell area in the same way as a
partition's strip, over the spine and the channels, with a lower bound of
30 um for the wires that run along it to banks 2 and 3. With the present top
RTL (19,369 cells of its own, 3,955 um2 with scan flops) the bound sets it at
30.24 um. The die's bounding box is then 359.64 by 496.53 um, against about
350 by 370 um in the plan, because the banks are 150 um high. With the spine
set by its wires, the top's own utilization is an outcome of about 30 %, and
its target is set there.

The channel registers of each partition are fenced in a band 4.32 um deep
along its port edge: those of bank 1 lie along bank 1's side of the channel
between banks 0 and 1, whose other 5.1 um stay open for the clock tree's
buffers, those of bank 0 lie at the top of the spine under bank 0, and those of banks
2 and 3 and of the pool lie at the bottom of the spine above their partition.
The hint queue is fenced in a box of 40 by 12 um at the notch corner, and the
snoop and acknowledgment port registers in the first 20 um of the channel
next to the south pins, since an output port's budget leaves no room for a
long wire behind its register. The
placer closes a region to every other cell, and the synthesized top keeps
module names on registers only, so the larger units have no fence. The west
pins draw the ingress queues to the west end.

.. list-table:: Registers of the top's units after placement (die coordinates)
   :header-rows: 1

   * - unit
     - flops
     - x (um)
     - y (um)
   * - ``u_ingress0``, ``u_ingress1``
     - 1,494
     - 4.5 to 108.5
     - 37.8 to 175.8
   * - ``u_crossbar``
     - 91
     - 100.7 to 108.5
     - 68.3 to 114.2
   * - ``u_merge``
     - 960
     - 37.3 to 170.9
     - 109.9 to 175.5
   * - ``u_relay``
     - 1,950
     - 43.5 to 255.0
     - 114.5 to 182.0
   * - ``u_snoop``
     - 930
     - 101.0 to 242.9
     - 13.5 to 182.0
   * - ``u_ack``
     - 97
     - 100.7 to 105.6
     - 7.6 to 96.4
   * - ``u_hint``
     - 519
     - 99.5 to 138.1
     - 169.6 to 181.2

The spine above the pool and the channel between the pool and bank 2 hold the
ingress queues, crossbar and merge, and the relay and snoop arbiter stretch
along the spine to bank 3. The units keep the plan's order from west to east
but overlap, and the channel next to the pool is full from the south pins to
the spine.

The plan puts the scan ports on the south edge as well. With them, 270 pins
shared the 9.3 um of the channel, the global route overflowed the vertical
layers just above the port registers and the detailed route ended with 38
violations there. The scan pins therefore stand on the west edge, whose
99 um held only the request, response, clock and reset pins, and the channel
keeps the snoop and acknowledgment pins (run record "Top layout on the crossbar
fix").

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - ports
     - place
   * - west
     - ``scan_en``, ``scan_in``, ``scan_out``, then ``req0_*``, ``req1_*``,
       ``rsp0_*``, ``rsp1_*``, ``clk``, ``rst_n``
     - 140.13 to 239.22 um from the south die edge (scan up to 183.40 um),
       beside the spine and above the pool, on M4 and M6
   * - south
     - ``snp_*``, ``ack_*``
     - 100.55 to 109.89 um from the west die edge, in the channel between the
       pool and bank 2, on M3, M5 and M7
   * - notch
     - ``mh_valid``, ``mh_data``
     - along the notch's horizontal edge from 2 um east of the inner
       corner, one pin every 0.192 um on M5, each ending 0.1 um inside the
       die, since the router keeps M5 0.072 um away from the die's edge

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
bank dropped 1.9 % at that pitch, in the compare logic of the channels, whose
rows are only 16 um long. At 2.7 um both partitions drop under 0.7 %, and the
top's spine and channels take the same pitch.

The top is fed from bumps on a 50 um grid for each rail. The VDD grid's first
column lies on the first VDD strap, and the VSS grid is offset by half a pitch
in x and y, on the VSS strap nearest that point. Each bump feeds every M9
strap of its net that lies wholly under its 16 um pad, at five points 3 um
apart. The pdn stage writes these points as the source file of the drop
analysis and as the supply sources of the top's sign-off configuration
(``make bump-sources``). The vias from M6 to M7 use a cut pitch of 0.078 um
and those from M8 to M9 one of 0.114 um, which the kit's spacing rules need.

M8 and M9 carry nothing but supply at the top, so their straps are as wide as
the kit allows (2 um) and as close as its wide-metal spacing allows for a
pair every 6.25 um. A pad then covers three straps of its net. With a pair
every 25 um it covered one, and sign-off read 2.61 % on VDD and 2.20 % on
VSS, over the top's share of 2 % (run record "Top sign-off").

.. list-table:: Static drop, estimates at placement
   :header-rows: 1

   * - level
     - power
     - VDD drop
     - VSS drop
   * - bank
     - 22.8 mW
     - 0.49 %
     - 0.57 %
   * - pool
     - 22.0 mW
     - 0.62 %
     - 0.69 %
   * - top, M8 and M9 pairs every 25 um
     - 160 mW
     - 2.77 %
     - 1.76 %
   * - top, M8 and M9 pairs every 12.5 um
     - 160 mW
     - 2.14 %
     - 1.28 %
   * - top, M8 and M9 pairs every 6.25 um
     - 160 mW
     - 0.67 %
     - 0.63 %

These estimates take the SRAMs at 4 mW (256x128) and 2.5 mW (256x64), the
cells at the slow corner with the analysis's default activity, and each
partition fed over all its M6 straps. The top's figures take each bank at
30.7 mW and the pool at 23.7 mW, the power of their own sign-off runs, which
the analysis lumps at one node of the partition's pins, and M8 and M9 at
0.02 ohm/um, at which the estimate of the old grid came within 0.2 points of
sign-off on VDD. Sign-off measures the drop at its own corner and activity.

Scan
----

After the floorplan every plain flop (``DFFHQN``) is replaced by the scan flop
of the same drive (``SDFH``), which keeps its name, and its scan enable is tied
to ``scan_en``. ``SDFH`` has only an inverted output, so every stage of a chain
inverts its data. The two flops of the reset synchronizer at the top have an
asynchronous reset, for which the kit has no scan flop, and stay plain and off
the chains. Any other flop without a scan twin stops the stage.

After a first global placement the flops are stitched by location. The chains
of a level are the scan ports that no partition takes. The flops are sorted by
height and cut into as many bands as there are chains, the first chain nearest
the north edge, and each band is chained from west to east, from its
``scan_in`` to a buffer that drives its ``scan_out``. The stage stops when a chain would exceed 500 flops, and writes the
order of every chain to ``scan_chains.txt``.

.. list-table:: Chains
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
     - 7,300
     - 16
     - 457

``scan_en`` reaches its loads over the buffer tree that placement builds.
``make scan-shift`` shifts a pattern through every chain of the routed
netlists, the top's 84 through its own ports (run record "Checks of the routed
levels").

Placement
---------

Placement is timing driven at the slow corner with the scan netlist, the clock
gates and the constraints of mode ``func``, ideal clocks, 5 % on-chip
variation and 35 ps of setup uncertainty. The ports are buffered first. Global
placement starts from the places of the scan stitch, and design repair,
legalization and setup repair follow.

.. list-table:: Placement results, slow corner
   :header-rows: 1

   * - level
     - cells
     - utilization
     - setup WNS
     - TNS
     - hold WNS
   * - bank
     - 36,923
     - 54.2 %
     - +85.6 ps
     - 0
     - +18.3 ps
   * - pool
     - 32,344
     - 52.6 %
     - +55.9 ps
     - 0
     - +46.0 ps
   * - top
     - 29,344
     - 30.4 %
     - -247.9 ps (+72.8 ps without scan ports)
     - -2,402 ps
     - +47.4 ps

The partitions meet the placement target of a WNS no worse than -62 ps. The
top's functional paths meet it too, with 72.8 ps on ``req1_credit``. Its
misses are all scan paths, which the constraints of mode ``func`` time at
1.25 ns since they lost their false paths: ``scan_out`` of bank 1, whose pin
drives about 350 um to the south pins (the worst, 248 ps over), and
``scan_in`` into bank 1 (36 ps over). They run at 10 ns in mode ``shift``.
The top was placed on the partitions' abstracts, written from their placed
databases with ideal clocks.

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
analysis holds. The tree reaches 4,433 loads in the bank and 5,554 in the
pool, with at most 46 loads on one net.

After the tree the constraints are read again with the tree built, so that the
port budgets count from the registers' mean clock arrival. Setup is repaired
at the slow corner with 20 ps in hand, and hold at the slow and the fast
corner, loaded side by side, with 25 ps in hand. For this repair ``scan_en``
switches and is timed from the mean arrival as in mode ``shift``, since the
constraints of mode ``func`` hold it at 0 and its hold paths to the scan
enables would get no repair. A hold margin of 15 ps left the bank 3.6 ps at
the fast corner in sign-off.

.. list-table:: Insertion delay of the routed partitions: mean clock arrival at the registers
   :header-rows: 1

   * - partition
     - SS
     - TT
     - FF
   * - bank
     - 213 ps
     - 160 ps
     - 130 ps
   * - pool
     - 159 ps
     - 119 ps
     - 97 ps

These come from the partitions' timing views, written from the routed
database with extracted wires, one corner a session. At the top each
partition's clock pin is a sink whose view gives this delay, and the top's
registers that face a partition must be clocked with that partition's
registers. The top's tree therefore has to reach every partition pin earlier
than the top's own registers by the partition's insertion delay.

.. list-table:: Top tree at SS on estimated wires after the clock-tree stage: partition registers against the top's mean of 451 ps
   :header-rows: 1

   * - partition
     - clock pin
     - registers (pin and view)
     - difference
   * - ``u_bank0``
     - 168 ps
     - 381 ps
     - -70 ps
   * - ``u_bank1``
     - 190 ps
     - 403 ps
     - -48 ps
   * - ``u_bank2``
     - 166 ps
     - 379 ps
     - -72 ps
   * - ``u_bank3``
     - 189 ps
     - 402 ps
     - -49 ps
   * - ``u_pool``
     - 230 ps
     - 389 ps
     - -62 ps

The partitions' registers are clocked 48 to 72 ps before the top's mean,
against -36 to +36 ps in the tree of commit c9bc198, whose mean was 404 ps.
The cause was not looked into. Every partition context meets its setup and
hold checks in flat timing, with the margins in the run record "Flat timing
across the partitions".

Bank 1's channel registers lie in the channel between banks 0 and 1, which
the tree reaches only over bank 0. Their fence is the band along bank 1's
side, so the tree builder places their leaf buffers and the two levels above
in the open part of the channel, fed by one net across bank 0 from a
``BUFx12`` in the spine. They are clocked within 14 ps of the top's mean,
with at most 38 ps of slew at their clock pins. While their fence covered the
whole channel, their leaf buffers stood in the spine, 519 ps and 278 ps of
slew were reached, and the run record "Clock path to bank 1's channel
registers" compares the two.

Routing
-------

Partitions route signals on M2 to M6 and clocks on M4 to M6, and the top
signals on M2 to M7 and clocks on M4 to M7. Global routing holds back a
quarter of each layer up to M6, as the platform does, and nothing of the top's
M7, which carries bank 1's channels over bank 0 as straight wires that the
detailed router packs nearly to every free track. A global route with any
overflow stops the stage before a detailed route is tried, and its congestion
report is kept.

Setup and hold are then repaired on the global routes with the same margins as
after the tree (10 ps of setup), the changed nets are routed again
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

.. list-table:: Routed partitions, sign-off figures at commit 7bb0273
   :header-rows: 1

   * - figure
     - bank
     - pool
   * - cells, fill excluded
     - 27,632
     - 34,692
   * - signal wire
     - 247,519 um
     - 240,450 um
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - setup WNS, SS
     - +70.6 ps
     - +17.8 ps
   * - hold WNS, SS and FF
     - +44.4 ps, +13.5 ps
     - +57.4 ps, +21.8 ps
   * - repair rounds after routing
     - 0
     - 0
   * - clock latency and skew, SS
     - 223 ps, 24 ps
     - 182 ps, 21 ps
   * - power and static drop
     - 30.7 mW, 0.11 %
     - 23.7 mW, 0.16 %

The top routes with the spine of 100 um. With 30 um the global route left
167,783 tracks of overflow, because every wire between the west end and banks
2 and 3 runs along the spine: the router counted 2,744 nets across it beside
the west arm, at about 45 tracks per um of spine height on M2, M4 and M6. At
75 um the global route passed once M7 kept no reserve for bank 1's 1,145 nets
over bank 0, but the detailed route stalled at 2,979 violations where the
wires of both western banks drop into the spine. The top's cells sit in the
west 120 um of the spine, and at 100 um (a die of 359.64 by 506.25 um) the
detailed route closed but for the 57 miss-hint pins, which ended on the notch
edge, where the router takes the edge as an obstruction (114 violations).
Their M5 shapes now end 0.1 um inside the die, more than the 0.072 um that M5
keeps from a wide shape, and the detailed route closes with no violation.
Until the scan ports of mode ``func`` were bounded by one
shift period, the repair on the global routes also buffered bank 1's scan
paths, which missed by up to 299 ps, and overflowed the spine.

The run record "Top routing and the spine height" gives the figures of each
run, and "Top sign-off" those of the routed top.

Checks
------

The stages stop with a failure on an illegal macro (unplaced, outside the
core, inside another macro's halo, in an orientation that its LEF does not
allow, or off its grid), on a supply pin that is not on its net or a supply
net whose shapes are not all connected, on a constraint that matches nothing,
and on an endpoint without a timing check. The layout check then holds the
placed design to the targets of this document: utilization, halos, macro
orientation and facing pins, the top's plain channels, pin edges, routing and
supply layers against the limits of the level, and the scan chains traced through the netlist from each
``scan_in`` to its ``scan_out``. ``tests/cases/layout_bad_bank.def`` is a
placed bank that breaks each of these, and the check rejects it.

Flat timing (``make flat-timing``) links the routed netlists of all levels
and reads each level's extracted wires at its own instance path, then times
both modes, setup at SS and hold at SS and FF. For each partition instance it
reports the worst path into it, out of it and inside it, and it fails on a
negative slack, on a context without a path, on a cell without a timing model
other than fill, decap and tap cells, and on a missing input.
``tests/cases/flat_timing_no_period.sdc`` leaves setup no period, and the
check rejects it (``make flat-timing-case``).

The clock report (``make clock-report``) loads the same flat hierarchy, one
corner a session, and gives the clock arrival of every register and SRAM
clock pin by group. A partition's register mean may differ from that of the
top's own registers by at most 40 ps, the tree's skew limit, and each
partition timed alone must match the mean arrival that its views claim within
5 ps. ``tests/cases/clock_late_bank2.sdc`` holds bank 2's clock 150 ps late,
and the report rejects it, as it rejects a bank timed at FF against its SS
view (``make clock-report-case``).

The scan shift simulation (``make scan-shift``) runs each level's routed
netlist with ``scan_en`` high and checks that every chain repeats its input
after exactly its listed length. ``make scan-shift-case`` crosses two of the
bank's chains, which the check finds. ``make vt-report`` counts each level's
cells by threshold flavour against the SLVT share of 28 %.
