Top sign-off
============

The first whole sign-off run of the top was made on the layout of the RTL of
commit 51d0e5b, routed by the committed flow with the changes recorded in
"Top routing and the spine height", "Clock path to bank 1's channel registers"
and "Bump columns over the west arm". The partitions entered as their routed
layouts, abstracts and views in the build. The command was::

    signoff run signoff/betelgeuse_dir.toml -j 4 --record --out build/signoff_full/betelgeuse_dir

A first run on an earlier layout of the same flow was stopped after its
timing. It showed two faults. The first was mended before the run below, and
the second stays open.

Mirrored partitions in the GDS
------------------------------

The layout-versus-GDS item failed::

    fail gds/cells: 4 cells differ between the GDS and the database: u_bank0 (dir_bank)
      is not at its place in the GDS, u_bank1 (dir_bank) is not at its place in the GDS,
      only the GDS has a dir_bank at 2.160 239.220 um, only the GDS has a dir_bank at
      2.160 377.460 um

The DEF reader of the GDS merge mirrors a partition about its own origin, so
banks 0 and 1 (MX) lay 126.63 um below their places, over the spine. The
merge now moves every partition with a layout onto the place that the DEF
gives and stops if one is still elsewhere. Its log names each move
(``u_bank0 (dir_bank) moved by 0.000 126.630 um onto its DEF place``), and
lvs passed in the run below. Given a copy of the bank's abstract that claims
a height of 100 um, the merge stopped as it should::

    u_bank0 (dir_bank) is not at its DEF place 2.16 239.22: (2.16,212.59;119.448,339.22)

Rows in the west arm
--------------------

The legality item gave no verdict::

    RESULT 1 vector::_M_range_check: __n (which is 1383) >= this->size() (which is 915)

OpenROAD's check_placement indexes rows by height. Banks 0 and 1 fill the
west arm from edge to edge, so no row exists at the heights of the banks, and
the check stops on the first cell above them. Rows of 2.16 um beside the
banks made the check run, but the route then failed (see "Top routing and
the spine height"), so they were taken out. The item stays open as a fault
of the check, and the router's own check_placement in the finish stage
stands in for it.

Results
-------

.. list-table:: Whole run, figures from its reports
   :header-rows: 1

   * - check
     - result
     - figure
   * - setup, SS (clock group; reset bound)
     - pass
     - +122.9 ps; +189.3 ps recovery from ``rst_n``
   * - setup, TT and FF
     - pass
     - +289.0 ps, +342.5 ps
   * - hold, SS, TT and FF
     - pass
     - +48.7 ps, +26.0 ps, +12.8 ps (``scan_in[83]`` to ``u_ack.granted``)
   * - clocks, electrical, sdc, constrained, exceptions
     - pass
     - every item
   * - routing, antenna, grid, lvs
     - pass
     - no router marker, no open or short
   * - design, size, equiv, rtl, structure, gatesim, bench, coverage, power
     - pass
     - power 152 mW, each bank at 30.67 mW and the pool at 23.66 mW of their own runs
   * - placement
     - open
     - the legality check stops, see above
   * - crossings
     - open
     - 68 scan inputs to the partitions taken as asynchronous in mode func
   * - ir
     - fail
     - 2.61 % on VDD at ``u_bank3``, 2.20 % on VSS at ``u_bank2``
   * - drc
     - not in
     - 143 of 368 windows checked when this record was written

The checks marked pass failed in the log only on rows of the pending list
that had nothing left under them, and those rows are gone from the list.

Static drop
-----------

Sign-off feeds the grid at the 250 VDD and 265 VSS points of the bumps and
takes each partition's power at one node near its centre::

    fail drop/VDD: 2.6071 % (at most 2), 18.2 mV at u_bank3 (298.836, 63.537)
    fail drop/VSS: 2.1997 % (at most 2), 15.4 mV at u_bank2 (169.668, 63.153)

Bank 3's node lies 20 um from the nearest VDD column and bank 2's 14 um from
the nearest VSS column, and the current reaches them along the 2 um M8 and M9
straps (2.4 to 3.9 mA in the M8 segments west of the VDD column at x 318.41
um). The flow's estimate (1.44 % and 0.90 %) took 25 mW a bank and the
extraction rules' resistance for M8 and M9, and so came out low. The same
analysis was repeated on the final database with the partitions' own power
and other resistances for M8 and M9 (both layers alike):

.. list-table:: Drop analysis of the flow on the final database, bumps as sources
   :header-rows: 1

   * - M8 and M9
     - partition power
     - VDD
     - VSS
   * - 8.4e-3 and 8.9e-3 ohm/um
     - 25 and 22 mW
     - 1.44 %
     - 0.89 %
   * - 0.0133 ohm/um
     - 30.67 and 23.66 mW
     - 2.24 %
     - 1.41 %
   * - 0.02 ohm/um
     - 30.67 and 23.66 mW
     - 2.77 %
     - 1.76 %
   * - 0.04 ohm/um
     - 30.67 and 23.66 mW
     - 3.82 %
     - 2.46 %

At 0.02 ohm/um the analysis comes within 0.2 points of sign-off on VDD and
0.4 points below it on VSS, so
the estimate of the placement stage needs that resistance and the
partitions' own power to foretell sign-off. A third less resistance in M8 and
M9, as straps of 3 um would give, still leaves 2.24 %. Wider straps alone
are therefore not enough, and more feed near the partitions' centres is
needed as well. Neither has been laid out.

Not checked
-----------

The drc check cuts the top into 368 windows and had finished 143 after
39 minutes, so its verdict, the mutants and
the figures that ``--record`` writes to ``runs/signoff.csv`` were not in when
this record was written. The RTL of commit c2d915d, which changes the
crossbar, merge and relay, came after this layout, and the top has not been
laid out or signed off on it.

DRC verdict
-----------

The whole run was cut while its drc check was under way. The check was then
run alone on the same GDS::

    signoff run signoff/betelgeuse_dir.toml -j 6 --only drc --out build/signoff/drc_top

    FAIL  drc          3 of 4 items passed, 2001 s
            fail pending/*: nothing fails under the pending row betelgeuse_dir:drc: remove the row
            note: the deck ran on 368 of the die's 1836 windows; --seed draws others
            note: 298556 markers lie in 16 rules that stock blocks break too, and are not judged

Every item of the deck passed; the one failure was the pending row written
before the verdict, which is now removed. The deck judged 368 of the 1,836
windows of the die.
