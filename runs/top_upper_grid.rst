Top upper supply grid
=====================

The whole sign-off of the top's earlier layout failed its static drop::

    fail drop/VDD: 2.6071 % (at most 2), 18.2 mV at u_bank3 (298.836, 63.537)
    fail drop/VSS: 2.1997 % (at most 2), 15.4 mV at u_bank2 (169.668, 63.153)

M8 and M9 carried a VDD and a VSS strap 2 um wide every 25 um, and each bump
fed the one strap of its net under its 16 um pad. The kit allows M8 and M9
no wider than 2 um, and at the top no signal uses either layer, so the
straps were brought closer rather than widened.

The placement stage's drop analysis was first brought to sign-off's terms:
each partition at the power of its own sign-off run (30.7 mW a bank, 23.7 mW
for the pool) and M8 and M9 at 0.02 ohm/um, the value at which the estimate
came within 0.2 points of sign-off on the old grid (run record "Top
sign-off"). Three grids were then placed in a scratch build from the same
netlist, each as a full pass of the floorplan, pdn and placement stages.

.. list-table:: Estimated static drop at placement (SS, default activity, 160 mW)
   :header-rows: 1

   * - M8 and M9 pairs
     - feed points VDD / VSS
     - VDD
     - VSS
   * - every 25 um, one strap a pad
     - 250 / 265
     - 2.77 %
     - 1.76 %
   * - every 12.5 um, one strap a pad
     - 250 / 265
     - 2.14 %
     - 1.28 %
   * - every 6.25 um, three straps a pad
     - 725 / 645
     - 0.67 %
     - 0.63 %

Halving the pitch alone took a fifth off the drop. At 6.25 um each pad
covers three straps of its net, the bump's current enters at three times as
many points, and the mesh below it is four times as dense. The pair spacing
of 1.125 um clears the kit's 1 um spacing for wide metal. The bump rule was
rewritten at the same time: the VDD grid starts on the first VDD strap, the
VSS grid half a pitch away in x and y on the nearest VSS strap, and a bump
feeds every strap of its net that lies wholly under its pad.

The routed top of this grid (commit 8904bdb) was first checked alone::

    signoff run signoff/betelgeuse_dir.toml -j 4 --only ir,placement --out build/signoff/ir_top

    FAIL  ir           2 of 3 items passed, 808 s
            fail pending/*: nothing fails under the pending row betelgeuse_dir:ir: remove the row

It read 0.14 % on VDD and 0.16 % on VSS, but at a total power of 5.69 mW:
both partitions' own whole runs were under way at the time, their reports
were missing, and the top took the partitions at no power without a word.
The figure is therefore void. The top's next whole run, made while the pool's
run was under way, read 0.80 % and 1.00 % at 128 mW, the pool again missing.
The top's final whole run, with both partitions' reports in place, gives the
drop in the run record "Whole sign-off of every level". A top run must not
overlap a partition's run.

Placement check
---------------

The same run passed the placement check, which had stopped in OpenROAD on
the rows that banks 0 and 1 leave out of the west arm. The finish stage now
adds rows under the blocks at those heights (469 rows), which hold no cell,
and drops the unit regions, whose fences only guided placement. OpenROAD's
check_placement had also reported 35 cells and buffers outside their regions
once it ran, which repair had moved across the fence edges.

    PASS  placement    4 of 4 items passed, 29 s
