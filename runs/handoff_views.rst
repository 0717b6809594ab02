Hand-off views of every level
=============================

``make handoff`` collects the views that a parent design needs of
``dir_bank``, ``dir_pool`` and the assembled ``betelgeuse_dir`` in
``build/handoff/``, one folder a level, and reads every file back before the
folder counts as complete. It was run with ``THREADS=3`` on the routed
databases that the flow built for commit 388b17c (every stage's content stamp
agrees with that tree, and each GDS is newer than its DEF)::

    build/betelgeuse_dir/final.odb  sha256 a258120b4459cd46...
    build/dir_bank/final.odb        sha256 055ebeb8dc3dfede...
    build/dir_pool/final.odb        sha256 4fa264c58e9bc52d...

No layout stage ran. The rule took between 119 and 172 s of wall time in its
last four runs, beside other jobs on the machine: a few seconds for
the copies and the partitions' outlines, 15 s for the top's three timing views
and its abstract, and the rest for the read-back, whose longest session, the
pool's netlist with its wires, takes about a minute.

Contents
--------

The partitions' abstracts and timing views are those that the top was laid
out with (``build/LEVEL/views/``). The rule refuses them unless their stamp
still matches the partition's database and functional constraints. The top's
views are written by the rule, one corner a session, from the functional
constraints read without port drivers, with each partition entering through
its own view of the same corner. The netlist, SPEF and GDS are the flow's
``final`` files, and the constraints are those of ``constraints/``.

.. list-table::
   :header-rows: 1

   * - file
     - ``betelgeuse_dir``
     - ``dir_bank``
     - ``dir_pool``
   * - ``LEVEL.gds``
     - 171,852,876
     - 46,710,414
     - 52,814,614
   * - ``LEVEL.lef``
     - 91,908
     - 77,496
     - 129,819
   * - ``LEVEL_SS.lib``
     - 1,421,856
     - 1,308,618
     - 2,138,653
   * - ``LEVEL_TT.lib``
     - 1,428,594
     - 1,385,665
     - 2,195,266
   * - ``LEVEL_FF.lib``
     - 1,433,201
     - 1,412,883
     - 2,214,891
   * - ``LEVEL.v``
     - 10,675,223
     - 4,964,799
     - 6,038,281
   * - ``LEVEL.spef``
     - 70,900,718
     - 43,213,965
     - 45,291,813
   * - ``LEVEL_func.sdc``
     - 2,713
     - 2,399
     - 2,800
   * - ``LEVEL_shift.sdc``
     - 2,095
     - 2,286
     - 2,687

Sizes are in bytes. ``README.txt`` in the folder lists the same files, the
commit and the databases. ASAP7 has one set of extraction rules (a single
density model in ``rcx_patterns.rules``), so there is one SPEF a level, and
the folder's README states that its RC serves SS, TT and FF alike.

The L outline of the top
------------------------

The abstract writer (OpenROAD's ``write_abstract_lef``, which the layout tool
runs with ``-bloat_occupied_layers``) gives the top's L as its bounding box
(``SIZE 359.64 BY 506.25``) and blocks that whole box on every one of the 20
layers in use. The notch (63,048 um2) is then closed to a parent, and the 57
miss-hint pins on the notch edge, which end 0.1 um inside the die, lie under
the obstruction with no way in. The check below, run by hand on the writer's
own output, rejects that abstract::

    FAIL betelgeuse_dir abstract: 20 obstructions reach outside the outline of 6 corners
    FAIL betelgeuse_dir abstract: 57 pins inside the outline, 57 of them closed off from its edge

An OVERLAP obstruction would describe the L exactly, but the kit's technology
LEF has its OVERLAP layer commented out, so a parent could not read it with
that LEF. The rule therefore draws the obstructions of every layer again as
the two rectangles of the L, which leaves the notch free on every layer, and
cuts a lane on M5 from each notch pin to the edge, one M5 pitch (0.048 um)
wider than the pin on either side. ``SIZE`` stays the bounding box, as LEF
requires. The partitions are rectangles and keep the writer's obstructions.

Read-back
---------

Each part runs in a session of its own, three at a time, in OpenROAD 26Q2
(``openroad -no_init``) and, for the GDS, KLayout's Python module. A part's
report ends on an END line, so a session that stops early counts as a
failure. The facts that the views are held to (outline, pins with their
layers and shapes, block instances) are read from each level's routed
database by the layout tool in the same run.

.. list-table::
   :header-rows: 1

   * - part
     - what is read
     - what must hold
   * - gds
     - the GDS in KLayout
     - one top cell of the level's name, its box equal to the database's die
       box, no shape in the top's notch, each partition placed as often as
       in the database and drawn
   * - abstract
     - the technology LEF and the level's LEF
     - class BLOCK, size equal to the die box, every pin with the use,
       direction, layers and shapes of the database, VDD and VSS pins,
       obstructions inside the outline, a free lane from each pin inside the
       outline to its edge
   * - liberty, each corner alone
     - the level's Liberty view, linked into a probe that holds the cell
     - signal pins and outputs as in the database, supply pins, ``clk`` a
       clock input, clock to output through the timer positive
   * - compare
     - the three liberty reports
     - late clock to output at FF below TT below SS
   * - netlist func
     - cell, SRAM and partition LEFs and SS Liberty, the netlist, its SPEF,
       the func constraints
     - links with no warning beyond cells without timing (fill, taps, decaps),
       ports as the database's signal pins, SPEF read with no warning, every
       driver without wires loadless, no constraint matching nothing
   * - netlist shift
     - the same without the SPEF, the shift constraints
     - links, no constraint matching nothing

All 117 checks pass. The figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``betelgeuse_dir``
     - ``dir_bank``
     - ``dir_pool``
   * - clock to output, late, SS / TT / FF
     - 987.0 / 655.1 / 475.0 ps
     - 271.1 / 177.5 / 126.5 ps
     - 239.3 / 151.2 / 101.9 ps
   * - clock to output, early, SS / TT / FF
     - 153.3 / 96.0 / 65.1 ps
     - 124.5 / 83.4 / 60.0 ps
     - 110.0 / 74.0 / 52.7 ps
   * - mean clock arrival when the views were written, SS / TT / FF
     - 398.9 / 296.0 / 237.4 ps
     - 206.9 / 153.9 / 123.9 ps
     - 153.8 / 115.1 / 93.3 ps
   * - instances in the netlist
     - 186,118
     - 61,620
     - 75,897
   * - drivers without wires, none with a load
     - 28
     - 180
     - 28
   * - setup and hold at SS from the hand-off, mode func
     - +83.3, +59.5 ps
     - +65.8, +52.1 ps
     - +27.9, +55.4 ps

The drivers without wires have no load, which the check holds; in the bank
they are unused carry outputs of full adders and one tie cell. The slacks are
timed from the hand-off files with the port drivers of the constraints in
place. Setup agrees with the flow's own final report within 0.7 ps and hold
within 1.7 ps (flow: top +83.3 and +59.6, bank +66.0 and +50.4, pool +28.6
and +55.0 ps). They are not sign-off figures, and since the SRAMs have a
typical view only, every figure of the partitions and the top is an estimate
at SS and FF.

Bad cases
---------

``make handoff-case`` links a copy of the folder, cuts the bank's FF view
after 200,000 bytes and removes the top's shift constraints. The read-back
fails with exactly the three expected lines, and the case passes because it
did::

    FAIL betelgeuse_dir netlist shift: betelgeuse_dir_shift.sdc is missing
    FAIL dir_bank compare: clock to output missing at FF
    FAIL dir_bank liberty FF: dir_bank_FF.lib is unreadable: [ERROR STA-0164] build/handoff_case/dir_bank/dir_bank_FF.lib line 5619, syntax error
    handoff check: 110 passed, 3 failed
    handoff case: the truncated view and the missing constraints are found

It took 96 to 111 s. A copy without the pool's database facts stopped every
pool session before its end, and each of the eight was counted as a failure
(``FAIL dir_pool abstract: stopped before its end: Error: handoff_check.tcl,
43 couldn't open ...``, 79 passed and 8 failed). That copy was made by hand
and has no make target.

Not checked
-----------

- No parent design has been placed or routed against the abstracts. The
  notch lanes are checked for geometry only, not for the router's pin access.
- The abstracts carry no antenna values, and the GDS has been read for its
  outline and placements only, not checked for DRC or LVS here (the sign-off
  runs do that).
- The timing views have not been compared with flat timing in this run.
  ``make clock-report`` holds each partition against its views' clock
  arrival.
- The constraints source the sign-off command's ``sdc.tcl`` from its
  installation, which a receiver must also have.
- ``make signoff`` ends with ``make handoff`` but does not run its case, and
  CI runs neither.
