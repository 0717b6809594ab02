Integration
===========

The slice is delivered as one hard block, ``betelgeuse_dir``, for the I/O
die. It is an L whose notch takes the memory controller's scheduler: the
request and response channels leave on the west edge, the snoop and
acknowledgment channels on the south edge, and the miss hints into the notch.
The partitions inside it (four ``dir_bank`` and one ``dir_pool``) are signed
off and delivered with it, and need no work at the die level. The supply
enters from the die's bumps on the slice's M9 straps.

Release 1.2 lowered the top's spine from 100.17 to 50.22 um, which makes the
die 49.95 um lower, and changed the top alone. The outline, pins, supply pins,
bumps, scan chains and wires over the partitions below are those of the
layout of release 1.2, built by ``make -j2 signoff`` at commit 9bd1083 from an
empty build folder (its layout stages). The top's sign-off figures, those of
the project's checks on the routed layout and those of the hand-off come from
the whole sign-off run of the same build, which passed at every level.
The partitions' layouts are those of release 1.0 (commit 2b787e7), DEF for DEF: the release 1.2 build's partition DEF, GDS and
abstracts equal those of the release 1.1 build byte for byte. Their sign-off
figures are those of release 1.0.1, and the partitions' whole sign-off runs
at 9bd1083 gave the same figures, so they are unchanged from release 1.1.
Each table or sentence names the run that gave its figures, and
the section Runs gives the command and layout of each run. Figures that rest
on the SRAMs' typical-only models or on a partition's abstract or timing view
are marked as estimates.

Release 1.4 is release 1.2's design with two ECOs of the bank partition.
Release 1.3 put six gates on the bank's routed database for a vector-mode hit
right after its line's grant (review row DR33, run record ``eco_bank``).
Release 1.4 lets a read shared that is decided after the grant, and the
joiner's replay, pass each other's add-sharers (review row DR41, run record
``eco_bank_2``); that change could not be built from named nets, so the bank
was placed and routed again from the patched netlist with the frozen
design's scripts, floorplan and pins. The bank's outline, pins and abstract,
the pool and the top's own layout are those of release 1.2. Against release
1.3 the parent takes again the files of the table below from
``build/eco/handoff`` (``make eco-handoff``); every other file of the
hand-off equals release 1.3's, and release 1.2's, byte for byte.

.. list-table:: Hand-off files that release 1.4 changes against release 1.3
   :header-rows: 1

   * - level
     - taken again
     - unchanged
   * - ``dir_bank``
     - GDS, netlist and SPEF (every cell and wire was placed and routed
       again), Liberty at SS, TT and FF (the sign-off's mean clock arrival
       is 227.1 ps at SS and 131.8 ps at FF, against 227.3 and 131.9 ps
       for the frozen bank in the same run), and the
       constraints of both modes, whose reference register changed with
       that mean
     - LEF abstract: outline, 484 pins and the obstructions (``make
       eco-abstract``, 0 differ)
   * - ``dir_pool``
     - nothing
     - every file
   * - ``betelgeuse_dir``
     - GDS, which holds the changed bank in its four places, and Liberty at
       SS, TT and FF, which time the banks through their new views
     - LEF abstract, netlist, SPEF, DEF and the constraints of both modes

Figures of the ECO come from ``make -j2 signoff`` at commit a96f668. The
sections below describe the layout of release 1.2, which release 1.4 keeps
but for the bank's cells and wires, and give the figures of release 1.2's
run unless a figure names the ECO.

Outline
-------

Coordinates are in um from the lower left corner of the die, which is the
block's origin, with the block placed R0.

.. list-table:: Outline of ``betelgeuse_dir`` (run: top layout)
   :header-rows: 1

   * - figure
     - value
   * - corners, counterclockwise
     - (0, 0), (359.64, 0), (359.64, 191.43), (121.608, 191.43),
       (121.608, 456.30), (0, 456.30)
   * - bounding box
     - 359.64 by 456.30 um, 164,104 um2
   * - notch, cut out of the box
     - x 121.608 to 359.64 um, y 191.43 to 456.30 um, 63,048 um2
   * - area of the L
     - 101,056 um2
   * - core, inside the die edge
     - 2.16 um on every side

The notch edge of the slice is its horizontal edge at y 191.43 um and its
vertical edge at x 121.608 um. Only the horizontal one carries pins. The die
of release 1.1 was 359.64 by 506.25 um (182,068 um2, 119,020 um2 of L) with
its notch edge at y 241.38 um. The notch is as large as before, because the
west arm above the spine is unchanged, and the whole of the 49.95 um comes out of
the spine.

Pins
----

Every signal pin ends on the die edge, except the miss-hint pins, which end
0.1 um inside the notch edge because the router keeps M5 0.072 um from it. The
budget is the external delay that the constraints allow the I/O die, counted
from the mean clock arrival at the slice's registers (see Port timing).

.. list-table:: West edge, x = 0 (run: top layout)
   :header-rows: 1

   * - ports
     - direction
     - layers
     - y (um)
     - budget (ps)
   * - ``scan_en``
     - in
     - M6
     - 149.12 to 149.15
     - held at 0, 2,000 in mode shift
   * - ``scan_in[91:0]``
     - in
     - M4, M6
     - 140.16 to 162.65
     - 600, 2,000 in mode shift
   * - ``scan_out[91:0]``
     - out
     - M4, M6
     - 142.34 to 161.11
     - 650, 2,000 in mode shift
   * - ``req0_valid``, ``req0_data[71:0]``, ``req1_valid``, ``req1_data[71:0]``
     - in
     - M4, M6
     - 162.72 to 180.70
     - 500
   * - ``req0_credit``, ``req1_credit``
     - out
     - M4, M6
     - 162.69 to 162.84
     - 550
   * - ``rsp0_credit``, ``rsp1_credit``
     - in
     - M4, M6
     - 180.74 to 182.62
     - 500
   * - ``rsp0_valid``, ``rsp0_data[31:0]``, ``rsp1_valid``, ``rsp1_data[31:0]``
     - out
     - M4, M6
     - 180.77 to 184.44
     - 550
   * - ``rst_n``
     - in
     - M4
     - 189.02 to 189.05
     - asynchronous, 500 to the synchronizer
   * - ``clk``
     - in
     - M6
     - 189.06 to 189.09
     - 1,250 ps period, 10,000 in mode shift

.. list-table:: South edge, y = 0 (run: top layout)
   :header-rows: 1

   * - ports
     - direction
     - layers
     - x (um)
     - budget (ps)
   * - ``snp_credit``
     - in
     - M5
     - 108.19 to 108.22
     - 600
   * - ``snp_valid``, ``snp_data[79:0]``
     - out
     - M3, M5, M7
     - 103.58 to 108.19
     - 650
   * - ``ack_credit``
     - out
     - M3
     - 108.22 to 108.23
     - 650
   * - ``ack_valid``, ``ack_data[15:0]``
     - in
     - M3, M5, M7
     - 108.29 to 108.79
     - 600

.. list-table:: Notch edge, y = 191.43 (run: top layout)
   :header-rows: 1

   * - ports
     - direction
     - layers
     - x (um)
     - budget (ps)
   * - ``mh_data[55:0]``, ``mh_valid``
     - out
     - M5
     - 123.60 to 134.38, one pin every 0.192 um
     - 450

The pins of a bus can interleave with those of the bus beside it on the same
edge, so the spans of neighbouring groups overlap. The south pins stand in
the 9.3 um between the pool and bank 2, and the west pins beside the spine,
above the pool. The floorplan fixes the span of each pin group, and the pin
placer chooses each pin's place inside it, so a pin can move within its
group's span from one layout to the next. The floorplan shares the west edge
beside the spine among the groups in proportion to their pin counts, and on
the spine of release 1.2 that edge runs from y 140.13 to 189.27 um, 49.14 um
against 99.09 um in release 1.1. Every west pin therefore moved: the 403 west
pins stand in y 140.16 to 189.09 um, where those of release 1.1 stood in
y 140.16 to 238.78 um. ``clk`` and ``rst_n`` changed layers, ``clk`` to M6
and ``rst_n`` to M4, and the request credits now use M4 and M6. On the south
edge the snoop pins moved within their span, and the miss-hint pins keep
their x places on the lower notch edge.

Supply
------

The slice's supply pins are its M9 straps, VDD and VSS in pairs every
6.25 um over the whole L. M8 carries straps of the same size across them, and
nothing but supply runs on M8 or M9.

.. list-table:: M9 supply pins (run: top layout)
   :header-rows: 1

   * - net
     - straps
     - width
     - left edge of the first, pitch
     - y over the west arm
     - y over the south arm
   * - VSS
     - 57
     - 2.0 um
     - x 4.910 um, 6.25 um
     - 2.151 to 454.149 um, 19 straps to x 119.41 um
     - 2.151 to 190.430 um, 38 straps
   * - VDD
     - 56
     - 2.0 um
     - x 8.035 um, 6.25 um
     - 2.151 to 454.149 um, 18 straps to x 116.285 um
     - 2.151 to 190.430 um, 38 straps

The static drop figures assume bumps on a 50 um grid for each rail with
16 um pads. A bump feeds every M9 strap of its net that lies wholly under its
pad, at five points 3 um apart along the strap.

.. list-table:: Bumps assumed by the drop analysis (run: top layout, pdn stage)
   :header-rows: 1

   * - net
     - bump centres (um)
     - bumps
     - feed points
   * - VDD
     - columns x 9.035 to 109.035 with rows y 12.5 to 412.5, and columns
       x 159.035 to 359.035 with rows y 12.5 to 162.5, 50 um apart
     - 47
     - 620
   * - VSS
     - columns x 30.91 and 80.91 with rows y 37.5 to 437.5, and columns
       x 130.91 to 330.91 with rows y 37.5 to 187.5, 50 um apart
     - 38
     - 540

The VSS pads at y 187.5 reach 4.1 um into the notch, and the VDD pads at
x 359.035 reach 7.4 um past the east edge, so the grid is meant as the die's.
The die of release 1.1 had 55 VDD bumps with 725 feed points and 45 VSS bumps
with 645. Sign-off's supply sources are regenerated from the release layout
(``make bump-sources``, design review, DR35).
A die whose bump grid differs moves the feed points, and the drop must then
be analysed again: the pdn stage writes the points, and ``make bump-sources``
copies them into the sign-off configuration.

.. list-table:: Static drop at the bumps of release 1.2, estimates (run: top sign-off)
   :header-rows: 1

   * - net
     - drop
     - worst place
     - limit
   * - VDD
     - 0.80 %, 5.59 mV of 0.7 V
     - ``u_bank2`` at (169.67, 63.54) um
     - 2 % for the top, 3 % for the slice
   * - VSS
     - 1.00 %, 7.00 mV
     - ``u_bank3`` at (298.84, 63.15) um
     - 2 % for the top, 3 % for the slice

The partitions' own drop, also an estimate, is 0.12 % in a bank and 0.16 % in
the pool (run: partition sign-off, unchanged from release 1.1), each fed over
its M6 pins. The drop is taken at the power below, and current density has
not been checked.

Power
-----

Power is that of the bench's workload run on the routed netlists with
extracted wires, at the typical corner (0.7 V, 25 C), clocked at 1.25 ns in
mode ``func`` over 6,193.75 ns. The SRAM models are typical only. To their
Liberty power the sign-off configuration adds 4.0 mW to each 256x128 SRAM of
a bank and 2.5 mW to each 256x64 SRAM of the pool, the stated power of the
macros. Every figure that holds SRAM power is an estimate.

.. list-table:: Power at the workload's activity, mW (runs: top and partition sign-off)
   :header-rows: 1

   * - part
     - standard cells
     - SRAMs, Liberty
     - SRAMs, added
     - total
   * - ``dir_bank``, each of four
     - 5.29
     - 9.41
     - 16.0
     - 30.70
   * - ``dir_pool``
     - 4.52
     - 9.13
     - 10.0
     - 23.65
   * - the top's standard cells
     - 7.45
     -
     -
     - 7.45
   * - ``betelgeuse_dir``
     - 33.13
     - 46.79
     - 74.0
     - 153.92

The top takes each partition at the power of its own sign-off run, and the
partitions' rows are unchanged from release 1.1. The workload's energy is
953.3 nJ.

Clock
-----

``clk`` enters on the west edge and drives one tree that reaches the top's
registers and the partitions' clock pins. It reaches each partition's pin
earlier than the top's registers by the insertion delay that the partition's
timing view gives. Once the tree is built, the top's clock stage puts delay
buffers ahead of the partition pins that the tree reaches too early. In the
layout of release 1.2 these are a ``BUFx4`` each ahead of bank 0 and the pool
(run: top layout, clock tree stage log). Release 1.1 had a ``BUFx2`` ahead of
bank 0 and a ``BUFx4`` each ahead of bank 2 and the pool. The constraints apply 35 ps of setup and
8 ps of hold uncertainty and 5 % on-chip variation.

.. list-table:: Clock at the top's registers, propagated through the routed tree (run: top sign-off)
   :header-rows: 1

   * - corner
     - insertion delay, mean at the top's registers
     - skew at the 445 port registers, worst from the mean
     - skew over the top's 10,360 registers
   * - SS (0.63 V, 100 C)
     - 386 ps
     - 16 ps
     - 36 ps
   * - TT (0.7 V, 25 C)
     - 285 ps
     - 14 ps
     -
   * - FF (0.77 V, 0 C)
     - 228 ps
     - 13 ps
     -

The port registers are those that face a port of the slice. Sign-off allows
their skew up to 62.5 ps, and their worst at SS is a register of bank 2's
channel (``u_bank2_channel.spine_sched_stop``) at 402 ps, 16 ps after the
mean. The worst clock slew is 34.5 ps at TT. Over all 33,494 registers of the
slice, partitions included, the mean insertion delay is 386.4 ps at SS and
231.3 ps at FF, and the skew over the registers and the 20 SRAM clock pins is
40.9 ps and 36.9 ps (run: clock report). Each partition's register mean lies
within 20 ps of the top's, bank 3's furthest at +11.8 ps at FF and bank 0's at
+11.6 ps at SS.

Port timing
-----------

The specification gives the top's port budgets by channel and direction:
request inputs 500 ps, response outputs 550 ps, acknowledgment inputs 600 ps,
snoop outputs 650 ps and miss-hint outputs 450 ps. A credit takes the budget
of its edge and direction, so the request credits have 550 ps, the response
credits 500 ps, the snoop credit 600 ps and the acknowledgment credit 650 ps.
The pin tables above give every port its budget.

Each budget is the maximum external delay of the port, set against the mean
clock arrival at the slice's registers: an input may arrive that late after
the clock edge at those registers, and an output needs that much time outside
before the next edge there. The I/O die's registers on these channels must
therefore be clocked with the slice's registers, which means reaching the
slice's ``clk`` pin earlier than them by the insertion delay above. Every
port also has a minimum delay of 0, which keeps a hold check at each port.
Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF in the
constraints.

``rst_n`` is asynchronous. Its paths from the pin to the reset synchronizer,
the spine stage and the 13 reset copies are bounded at 500 ps without clock
latency and have no hold check. At sign-off the bound leaves 265.0 ps at SS,
at the copy of bank 3, which is placed 123.5 um east of the pin (runs: top
sign-off, and ``make reset-tree`` in the same build). In
release 1.2 the placement stage builds a tree of its own for ``rst_n`` (see the
floorplan document, Placement). In the release layout its flops fell into two
groups at x 58.7 to 105.5 um and x 123.1 to 153.5 um, each behind a leaf
buffer fed from a trunk of two buffers (run: top layout, placement stage
log).

Sign-off met every port in both modes (run: top sign-off).

.. list-table:: Worst output paths, mode ``func`` (run: top sign-off)
   :header-rows: 1

   * - check
     - slack
     - port
   * - setup at SS
     - +137.1 ps
     - ``req1_credit``
   * - hold at FF
     - +53.4 ps
     - ``rsp0_data[12]``

Reset and start-up
------------------

``rst_n`` low resets the slice at once. Its release passes a two-flop
synchronizer and two more register stages, which bring every partition and
unit of the spine out of reset at the same edge. The banks then clear their
SRAMs in 256 cycles, as does the pool, and when every partition has finished
the top sends its credits. Below, edge *n* is the *n*-th rising edge of
``clk`` after ``rst_n`` rises and cycle *n* the clock period that starts at
it. If ``rst_n`` rises too close to edge 1, the synchronizer may take one more
edge, and every figure of this section moves one cycle later.

.. list-table:: Ports in and after reset (run: start-up, and the interface document)
   :header-rows: 1

   * - ports
     - while ``rst_n`` is low
     - after ``rst_n`` rises
   * - ``clk``
     - must run, since the partitions take the reset synchronously
     - runs
   * - ``reqN_credit``
     - low
     - 8 pulses on each port in cycles 263 to 270, then one for each
       request that the slice accepts
   * - ``reqN_valid``, ``reqN_data``
     - ignored
     - ignored until the port's first credit pulse, then one request per
       credit held
   * - ``ack_credit``
     - low
     - 4 pulses in cycles 264 to 267, then one for each acknowledgment taken
   * - ``ack_valid``, ``ack_data``
     - ignored
     - ignored until the first ``ack_credit`` pulse
   * - ``rspN_credit``, ``snp_credit``
     - ignored
     - counted from edge 2, and a pulse sampled at edge 1 is lost. The
       receiver returns its buffer size from edge 3 on.
   * - ``rspN_valid``, ``snp_valid``, ``mh_valid``
     - low
     - low until the first response, snoop or hint
   * - ``rspN_data``, ``snp_data``, ``mh_data``
     - no meaning
     - valid only with their valid
   * - ``scan_en``
     - low
     - low in functional operation
   * - ``scan_in``, ``scan_out``
     - ``scan_in`` ignored, ``scan_out`` follows the last flop of each chain
     - the same while ``scan_en`` is low

The valid and credit outputs are gated by the synchronizer's output, so they
fall with ``rst_n`` before any clock edge. Reset aborts every transaction in
flight, and the slice sends no response, snoop or hint for a request accepted
before it. The bench applies resets of 3 to 20 cycles, and nothing shorter
has been run.

The request credits announce the eight entries of each ingress queue and mark
no acceptance, so the first request on a port is accepted at the port's
ninth pulse. The slice counts the ``rsp`` and ``snp`` credits from zero after
every reset, so a receiver that keeps its state across the slice's reset must
return its buffer size again.

Scan
----

The slice has 92 scan chains between ``scan_in`` and ``scan_out`` of the same
index, all on the west edge. The chains of the partitions run from the top's
pins straight to the partitions' scan pins, without a flop of the top. Every
chain flop inverts its data, so a chain of odd length inverts. The 16 flops of
the reset synchronizer and its distribution are not on any chain.

.. list-table:: Chains (run: top layout, from the scan stitch's chain lists)
   :header-rows: 1

   * - index
     - part
     - chains
     - length, even index
     - length, odd index
   * - 0 to 55
     - banks 0 to 3, 14 chains each, bank 0 lowest
     - 56
     - 315, inverting
     - 316
   * - 56 to 67
     - pool
     - 12
     - 455, inverting
     - 456
   * - 68 to 91
     - top
     - 24
     - 431, inverting
     - 431, inverting

A load of the longest chain takes 456 shift cycles, 4.56 us at 10 ns. The
chain lengths of release 1.2 equal those of release 1.1, and the top's chains
were stitched again by location on the new placement. The scan shift
simulation shifted a pattern through all 92 chains of the routed netlists,
and each repeated it after its listed length, without delays (run: scan
shift).

.. list-table:: Scan constraints
   :header-rows: 1

   * - setting
     - mode ``shift``
     - mode ``func``
   * - ``clk`` period
     - 10,000 ps
     - 1,250 ps
   * - ``scan_en``
     - input delay 2,000 ps, high while shifting
     - held at 0
   * - ``scan_in``
     - input delay 2,000 ps
     - input delay 600 ps, bounded at 10,000 ps
   * - ``scan_out``
     - output delay 2,000 ps
     - output delay 650 ps, bounded at 10,000 ps
   * - functional ports
     - their ``func`` budgets
     - their budgets

In mode ``func`` the scan ports carry no data, since no flop takes
``scan_in`` with ``scan_en`` low, so their paths are bounded by one shift
period and keep their hold checks. In mode ``shift`` sign-off left
+6.877 ns of setup at SS from ``scan_en`` to a clock gate of the relay's
buffer for bank 2 (``u_relay.g_bank[2].u_buffer.u_queue.g_entry[5].u_gate``),
+6.807 ns at ``scan_out[55]`` (an estimate, since the path starts in bank 3's
timing view) and +10.5 ps of hold at FF, on a shift hop from bank 2's channel
registers into the same buffer (run: top sign-off). The mode's worst setup,
+265.0 ps at SS, is the bound of ``rst_n`` (see Port timing). Capture at
speed has not been constrained or run.

Routing over the slice
----------------------

The I/O die routes nothing over the slice. M1 to M7 carry its signals and its
lower grid, and M8 and M9 its upper grid, whose pairs leave gaps of 1.125 um.
The abstract blocks the whole L on every routing layer, with a lane from each
miss-hint pin to the notch edge. The notch itself holds nothing of the slice,
and the DEF marks it as a placement blockage.

The top routes signals on M2 to M7 and the partitions on M2 to M6, so M7 is
the top's only layer over the partitions. It carries the channels of bank 1
and its clock to the spine as straight wires across bank 0, whose 117.3 um
hold about 1,830 M7 tracks, some of them under the M7 supply straps. The
other partitions have no signal wire over them.

.. list-table:: Signal wires over the partitions (run: top layout)
   :header-rows: 1

   * - partition
     - layer
     - nets
     - wire
   * - ``u_bank0``
     - M7
     - 427
     - 55,907 um
   * - ``u_bank1``, ``u_bank2``, ``u_bank3``, ``u_pool``
     -
     - none
     -

Hand-off files
--------------

``make handoff`` writes the files of each level into
``build/handoff/LEVEL/``, for ``betelgeuse_dir``, ``dir_bank`` and
``dir_pool``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - layout, merged from the DEF with the kit's cell layouts and, at the
       top, the partitions' GDS, with the SRAMs as empty cells
   * - ``LEVEL.lef``
     - abstract: outline, pins and obstructions
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views at the three corners, written from the routed database
       with extracted wires, one corner a session, without the port drivers
   * - ``LEVEL.v``
     - routed netlist, fill and taps included
   * - ``LEVEL.spef``
     - extracted wires of the level's nets
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of both modes as plain SDC, each port delay counted from
       the register clock pin that a comment names with the register mean
       and the pin's arrival at SS, TT and FF

A flat view of the slice takes the top's netlist and wires with those of
each partition at its instance, ``u_bank0`` to ``u_bank3`` and ``u_pool``.

Limits of the views
-------------------

.. list-table::
   :header-rows: 1

   * - view
     - limit
     - what follows
   * - SRAMs
     - the kit's ``fakeram_256x128`` and ``fakeram_256x64`` have a Liberty
       model at the typical corner only, which the partitions' constraints
       derate by 0.90 early and 1.10 late, and no layout
     - timing through an SRAM, every power figure and the drop are
       estimates, and the real macros must replace the empty SRAM cells of
       the GDS
   * - DRC
     - the sign-off command's deck ran on a sample of windows: 332 of the
       top's 1,656, 36 of a bank's 156 and 36 of the pool's 140 (the
       partitions' unchanged from release 1.1), and it does not judge
       480,351 markers at the top in 17 rules that stock blocks break too
     - the rest of the GDS has not been checked
   * - antenna
     - ASAP7 defines no antenna rule and no antenna area: the technology LEF
       (``asap7_tech_1x_201209.lef``), the cell LEFs of every flavor and the
       LEFs of both SRAMs hold no ``ANTENNA`` statement, the kit's DRC deck
       has no antenna rule, and the platform has no diode cell
     - the abstracts carry no antenna values because the kit gives none, and
       the sign-off command's antenna check is not applicable at any level
       (whole sign-off: "the kit has no antenna rules")
   * - extraction
     - one set of wire parasitics serves every corner (110.39 pF of wire at
       SS and at FF at the top)
     - the corners differ only in their cells
   * - top timing
     - sign-off times the top with the partitions' Liberty views
     - the flat timing with every level's netlist and wires met too:
       +55.9 ps of setup at SS inside the pool, unchanged from release 1.1,
       and +11.1 ps of hold at FF in the relay's buffer for bank 2 (run: flat
       timing)
   * - partition budgets
     - the partitions' port budgets were set once from the flat timing of
       the layout of commit 8904bdb (constraints document, Partition
       budgets)
     - in the layout of release 1.2 every outside time lies within its
       budget. The nearest are the pool's relay outputs at 376.3 ps of
       425 ps (``pr_data[142]``) and its lane inputs at 897.6 ps of 975 ps
       (``pq1_data[57]``), its vector outputs need 732.0 ps of 875 ps
       (``vrsp_valid[1]``), and the bank's pool outputs at most 609.9 ps of
       800 ps (run: port budgets)
   * - constraints
     - the hand-off SDC files are plain SDC: each port delay counts from one
       register clock pin (``-reference_pin``), whose late arrival at SS and
       early arrival at FF come nearest those of the pins that the build
       constraints take at each corner, and a comment in the file gives the
       register mean and the pin's arrival at SS, TT and FF
     - read back without the sign-off installation, every port group's worst
       setup at SS and hold at FF equals that of the build constraints within
       0.12 ps (``make handoff`` in the build of release 1.2, whose read-back
       passed 237 checks)
   * - supply
     - static drop at the assumed bumps only
     - current density and dynamic drop have not been checked
   * - start-up
     - the cycle counts come from a two-state RTL simulation
     - they were not measured on the netlist, whose reset the bench runs in
       sign-off, and the synchronizer's metastability is not modelled

The timing views agree with flat timing of every level's netlist and wires.
Through the partitions' views, the worst setup at SS and hold at SS and FF of
every port group in every bank context and in the pool lie within 1.9 ps of
flat timing, and no view is more than 1.1 ps optimistic. The top's own view,
timed in a parent with an ideal clock at ``clk`` and the port constraints
counted from that clock, lies within 1.5 ps of flat timing at every port
group but ``rst_n``. Its ``rst_n`` arcs are written against the ideal clock,
because the constraints bound that input without clock latency, and the bound
reads 5.7 ps pessimistic (246.6 against 252.3 ps at SS). TT and mode
``shift`` were not compared. These figures come from ``make view-timing`` in
the whole sign-off run at 9bd1083.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - commit and layout
     - record
   * - top layout
     - ``make -j2 signoff`` from an empty build folder, its layout stages,
       with the figures read from the top's final DEF by
       ``scripts/integration_figures.tcl``, from the pdn stage's
       ``bumps.toml``, the scan stitch's chain lists and the placement and
       clock tree stage logs
     - release 1.2 (commit 9bd1083)
     - Spine height of release 1.2
   * - top sign-off
     - ``signoff run signoff/betelgeuse_dir.toml``, whole run, within
       ``make -j2 signoff``
     - release 1.2 (commit 9bd1083)
     - Whole sign-off of every level
   * - partition sign-off
     - ``signoff run signoff/dir_bank.toml`` and ``signoff/dir_pool.toml``,
       whole runs
     - release 1.0.1 (commit dfb1719), partitions as in release 1.0, run
       again with the same figures in ``make -j2 signoff`` at commit 9bd1083
     - Whole sign-off of every level
   * - clock report
     - ``make clock-report``, within ``make -j2 signoff``
     - release 1.2 (commit 9bd1083)
     - Whole sign-off of every level
   * - flat timing
     - ``make flat-timing``, within ``make -j2 signoff``
     - release 1.2 (commit 9bd1083)
     - Whole sign-off of every level
   * - port budgets
     - ``make port-budgets``, within ``make -j2 signoff``
     - release 1.2 (commit 9bd1083)
     - Whole sign-off of every level
   * - scan shift
     - ``make scan-shift``, within ``make -j2 signoff``
     - release 1.2 (commit 9bd1083)
     - Whole sign-off of every level
   * - start-up
     - ``scripts/reset_startup.sh build/reset_startup``
     - RTL of release 1.1 (commit 5301d86, run at commit 3d0cbb3), with the
       same pulses as the RTL of commit c2d915d
     - this document

``scripts/integration_figures.tcl`` reads the LEF and DEF files named by
``TECH_LEF``, ``CELL_LEFS``, ``MACRO_LEFS`` (the partitions' abstracts
included) and ``DEF`` and prints the outline, the pins by edge, the supply
pins and the signal wires over the partitions. ``scripts/reset_startup.sh``
runs the top's RTL from power-up in Verilator and fails if a credit count or
the reset state of an output differs from the interface document. A crossbar
that announced seven request credits was rejected.
