Spine height of release 1.2
===========================

Release 1.1 laid the top out with a spine of 100.17 um, a lower bound set when
the top's wires along the spine did not route at 75 um (run record "Top
routing and the spine height"). The die's bounding box was 182,068 um2. The
area goal of the top now allows at most 176,000 um2, a spine of at most
83.16 um. The RTL, the bench and the partitions' layouts stay as in release
1.1.

What sets the spine now
-----------------------

The measurement of release 1.1 (run record "Spine crossings and crowding of
release 1.1") found that the wires along the spine of 100.17 um were far from
its limit. The cut at x 125 um is crossed by 1,122 nets, all on M2, M4 and
M6, no cut uses more than 27 % of its free horizontal tracks, and the square
at x 120, y 200 um where the 75 um spine of an earlier RTL stalled held 15 %
or less on every layer. West of x 150 um the band was 43.7 % full and east of
it 1.5 %, and its densest square that routed was 70.8 %. At 56.7 free
horizontal tracks per um of height and 77 %, the fill of the fullest square
that routed, those 1,122 nets would need 25.7 um. A lower spine brings more
of the western banks' wires into the band, though: on the 50.22 um layouts
1,420 to 1,499 nets cross x 125 um, M4 and M6 take 62 to 67 % of their free
tracks at that cut and M6 up to 83 to 89 % in single squares, and at 77 % the
wires would need about 42 um. Squares of 74.5 and 76.2 % routed in the trials,
so 70.8 % is not a limit either. Neither estimate sets the height, and the
trials below do.

Each spine height below was judged at placement and global route, and routed
in detail when the global route ended without overflow. The first trials
used the flow of release 1.1 with only the lower bound changed. The later
ones added the changes below, one at a time.

Changes of the flow
-------------------

Reset tree. ``rst_n`` clears 16 flops beside the units that they reset.
Release 1.1 left the net to the repairs, whose tree of eight buffers ran
along the spine (run record "Top reset net"). The placement stage now builds
the tree itself after the timing-driven global placement
(``flow/reset_tree.tcl``). It removes the buffers that placement put on the
net behind the pin's own buffer, groups the flops by place within 50 um in
x, gives each group a leaf buffer at its centre, feeds the leaves from a
chain of trunk buffers that starts at the pin's buffer, one beside each leaf,
and marks those nets dont_touch. The repairs still size these buffers and may
buffer the net from the pin to the pin's own buffer (design review, DR38). On
the 50.22 um trial the flops fell into two groups, at x 59 to 106 um and
x 123 to 154 um.

Hold buffers. 8,085 of the 11,901 hold buffers of release 1.1 drove the SI pin
of a scan flop. Before the hold repair of the clock tree stage, 7,127 of the
10,344 SI pins lay between 0 and 25 ps of hold slack at FF and 648 below 0
(83.16 um trial), so the margin of 25 ps put a buffer on most shift hops.
The repairs now aim for 15 ps on paths into SI pins and keep 25 ps on every
other path (``repair_hold`` in ``flow/corners.tcl``): the other paths are
repaired first with the SI pins cut for hold, then the cut is taken back and
the SI pins are repaired to 15 ps. The hold buffers fell to 6,362 on the
50.22 um layout.

Partition budgets. At 58.05 and 50.22 um the flat layout missed the pool's
budgets (table below), although every flat path met. The flow times the top
through the partitions' views, which give each partition's delays as laid
out, so the repairs spend on the top's side what a partition leaves unused.
Release 1.1 met the tightest budgets by 9.2 ps (``pr_data``) and 11.8 ps
(``vrsp_valid``). The repairs after the tree and on the global routes now
bound every pin of the pool's channel, relay, lane and vector groups and of
the banks' pool groups by its budget (``apply_partition_budgets`` in
``flow/partition_clocks.tcl``, 1,479 pins). An input must arrive by its
budget after the partition's register mean, and the paths from an output may
take only its budget. On the 50.22 um trial the bound of ``pr_data[126]``
read -210.3 ps and ``make port-budgets`` -210.6 ps on the same layout.

A fence for the relay's ``pr`` and ``rcl`` registers in a band above the
pool was tried and dropped: the pool's side then met, but bank 3's slice was
235 um from bank 3's pins and its ``pr_data`` needed up to 828.1 ps against
625 ps.

Trials
------

Setup and hold are the flow's figures after the finish stage, at SS and at
FF. The port budgets are ``make port-budgets`` on the trial's layout. The
densest square is that of ``make spine-measure`` on the routed layout. Every
global route ended without overflow after the router's passes unless the
table says otherwise.

.. list-table::
   :header-rows: 1

   * - spine
     - flow
     - router violations
     - densest square
     - setup, hold
     - port budgets
   * - 83.16 um
     - release 1.1
     - 0
     - 71.5 %
     - +97.8, +9.1 ps
     - not run; sign-off slack +118.5 ps and hold +10.7 ps in a run of the slack checks alone
   * - 83.16 um
     - reset tree
     - 0
     - 76.2 %
     - +133.2, +15.6 ps
     - met, ``pr_data`` 420.3 of 425 ps, ``vrsp_valid`` 866.8 of 875 ps
   * - 83.16 um
     - reset tree, scan hold margin
     - 0
     - 71.3 %
     - +131.9, +12.3 ps
     - not run
   * - 75.06, 67.23, 58.05 um
     - release 1.1
     - 0
     - not measured
     - routed +17.9, +142.1, +114.1 ps setup
     - not run
   * - 50.22 um
     - release 1.1
     - 0
     - 74.5 %
     - +52.5, +11.9 ps
     - not run
   * - 40.23 um
     - release 1.1
     - 0
     - not measured
     - routed +46.8 ps setup
     - not run
   * - 58.05 um
     - reset tree, scan hold margin
     - 0
     - 66.6 %
     - +74.9, +13.6 ps
     - missed: ``pr_data`` up to 507.6 of 425 ps, ``vrsp_valid[0]`` 877.3 of 875 ps
   * - 50.22 um
     - reset tree, scan hold margin
     - 0
     - 64.5 %
     - +66.9, +10.0 ps
     - missed: ``pr_data`` up to 635.6 of 425 ps, ``rcl_data`` up to 658.1 of 600 ps
   * - 58.05, 50.22 um
     - the same, ``pr`` and ``rcl`` registers fenced above the pool
     - 0
     - 66.9, 67.6 %
     - +56.4, +12.4 and +72.7, +12.7 ps
     - missed: bank 3's ``pr_data`` up to 804.7 and 828.1 of 625 ps, ``vrsp_port[0]`` 880.9 and 910.4 of 875 ps, and at 58.05 um ``pq1_data[11]`` 990.3 of 975 ps
   * - 45.09 um
     - reset tree, scan hold margin
     - 0, after 640 tracks of overflow in the incremental route
     - 64.9 %
     - +32.0, +10.0 ps
     - not run
   * - 40.23 um
     - reset tree, scan hold margin
     - 130 to 145 over four rounds, stopped
     - not measured
     - not measured
     - not run
   * - 50.22 um
     - reset tree, scan hold margin, budgets without the pool's channel group
     - 0
     - not measured
     - +43.6, +12.1 ps
     - missed: the pool's ``req_data[8]`` 351.0 of 350 ps
   * - 50.22 um
     - every change
     - 0
     - 64.6 %
     - +76.3, +11.1 ps
     - met, nearest ``pq1_data`` 897.6 of 975 ps, ``pr_data`` 376.3 of 425 ps
   * - 45.09 um
     - every change
     - 0
     - not measured
     - +55.2, +8.5 ps
     - missed: the pool's ``rsp_data[15]`` 275.6 of 275 ps

The trials of 75.06, 67.23, 58.05 and 40.23 um with the flow of release 1.1
were not taken past the route. The 40.23 um height is what the outline's own rule gives,
the top's cell area at the utilization target of 30 %. With the flow of
release 1.1 it routed, but with the reset tree and the smaller hold margin
the detailed route stalled, so 40 um routes only by chance of placement.
45.09 um missed a channel budget of the pool by 0.6 ps, where the bound's
mean register arrival and the flat check's differ by about a picosecond.

The spine is 50.22 um: the smallest height that routed without violation,
met every budget and kept its densest square below that of release 1.1.
The die is 359.64 by 456.30 um, 164,104 um2. The figures of this table are
those of the trials, each a copy of the release 1.1 build laid out again from
the floorplan with the scripts and settings named. The release layout and its
sign-off are in the whole sign-off record.

Not checked
-----------

- The trials ran on copies of the release 1.1 build with the partitions of
  that build. Their partitions' databases, DEF and GDS equalled release
  1.1's byte for byte where they were rebuilt with the changed flow scripts
  (58.05 and 50.22 um trials).
- Only the first 83.16 um trial and the 50.22 um trial with every change went
  through checks of the sign-off command, each a run of its placement, slack,
  electrical, parasitics and drop checks alone. In such a run the partitions
  draw no power, so its drop is not the top's (design review, DR35). The
  release layout's whole sign-off run is given in the whole sign-off record.
- The copies of the release 1.1 build kept that build's reports until a
  stage wrote them again. Figures of the table come only from reports written
  after the trial's layout (design review, DR39).
- Each height was placed once. No second placement of the chosen height was
  tried.
- The budget bounds use the flow's estimate of each partition's register
  mean (its clock pin's arrival and its view's mean clock arrival), which can
  differ from the flat check's by about a picosecond.
