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
``final`` files. The constraints are written by the rule from those of
``constraints/`` (see Constraints).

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

Sizes are in bytes, from the run of commit 388b17c; the constraints have
changed since and are listed under Constraints. ``README.txt`` in the folder lists the same files, the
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

Constraints
-----------

The build constraints of every level (``constraints/LEVEL_MODE.sdc``) source
the sign-off command's ``sdc.tcl`` from its installation and take their port
delays' reference from its ``at_mean_arrival clk``. Before the clock tree
that gives ``-clock clk``. After it, it gives ``-clock clk -reference_pin
PIN``, where PIN is the register clock pin nearest the mean register clock
arrival (midway between early and late) at every corner that the session has
loaded. Sign-off reads the constraints in one session per corner, so the pin
differs from corner to corner. A receiver has neither the file nor such a
session, so the hand-off constraints carry the words written out.

``make handoff`` writes them with ``flow/handoff_sdc.tcl`` in OpenROAD, on the
routed netlist and SPEF of each level with the clock propagated. The build
constraints are first read at SS alone and at FF alone, one session each, as
sign-off reads them. These sessions record the worst slack of every port group
(setup at SS, hold at FF) and the pin that at_mean_arrival takes at that corner.
A session with SS, TT and FF loaded then picks one pin for every corner. Port
setup counts from the reference pin's late arrival and hold from its early
arrival, so the pin taken is the register (macros aside) whose late arrival at
SS and early arrival at FF come nearest those of at_mean_arrival's two pins. The
file is the build constraints with these changes, and with every exception and
comment as written:

- the ``source`` line is left out
- ``set outside [at_mean_arrival clk]`` becomes a note with the mean register
  clock arrival and the pin's arrival at SS, TT and FF
- every ``{*}$outside`` becomes ``-clock clk -reference_pin [get_pins {PIN}]``
- the condition on ``port_drivers`` is left out, so the driving cells always
  apply

.. list-table::
   :header-rows: 1

   * - level
     - reference pin (``/CLK`` of)
     - SS mean / pin
     - TT mean / pin
     - FF mean / pin
     - from at_mean_arrival's pins
   * - ``betelgeuse_dir``
     - ``u_ingress1.u_queue.g_entry[7].stored[44]$_SDFF_PP0_``
     - 411.5 / 411.5
     - 303.8 / 303.7
     - 243.0 / 242.6
     - 0.06 ps
   * - ``dir_bank``
     - ``u_write_buffer.g_entry[0].data_q[53]$_SDFF_PP0_``
     - 230.0 / 229.6
     - 167.5 / 167.7
     - 132.9 / 133.6
     - 0.11 ps
   * - ``dir_pool``
     - ``queue[1].u_queue.entry[15].record_q[12]$_SDFF_PP0_``
     - 175.7 / 172.9
     - 128.0 / 127.0
     - 102.0 / 102.2
     - 0.01 ps

Arrivals are in ps, midway between early and late as at_mean_arrival measures
them. The last column is the larger of the two distances that the choice
minimizes (late at SS, early at FF). Both modes of a level take the same pin.
The pool's pin lies 2.8 ps before the SS mean by its midpoint. Its early and
late arrival at SS lie about 34 ps apart, against 29 ps at at_mean_arrival's SS
pin, and only its late arrival is matched.

The pin that at_mean_arrival itself takes with SS, TT and FF loaded, nearest the
mean at all three, was tried first. It lies within 0.2 ps of every mean, but
in the pool its late arrival at SS is 3.8 ps after that of at_mean_arrival's SS
pin, and the read-back found the pool's setup figures 3.8 ps from those of
the build constraints. A pin matched on early and late arrival at both
corners passed the read-back (237 checks) but came only within 1.72 ps of the
at_mean_arrival's pins in the pool, so the match was narrowed to the two arrivals that
the compared figures count from. Note also that OpenROAD 26Q2 annotates only
the first corner of a session when a SPEF is read without ``-corner``, which
put the pool's FF mean at 97.6 ps instead of 102.0 ps, so the script reads
the SPEF once for each corner.

Read-back
---------

Each part runs in a session of its own, three at a time, in OpenROAD 26Q2
(``openroad -no_init``) and, for the GDS, KLayout's Python module. A part's
report ends on an END line, so a session that stops early counts as a
failure. Every OpenROAD session runs under ``unshare -rm`` with an empty
tmpfs mounted over each folder that the build constraints source a file
from, which is the sign-off installation, so the hand-off constraints must
stand alone. The facts that the views are held to (outline, pins with their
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
       driver without wires loadless, the sign-off installation empty in the
       session, constraints of SDC commands only (no ``source``, no at_mean_arrival),
       no constraint matching nothing
   * - netlist shift
     - the same without the SPEF, the shift constraints
     - links, the installation empty, SDC commands only, no constraint
       matching nothing
   * - setup, each mode
     - the netlist, its SPEF and the mode's constraints at SS alone, the
       build constraints' figures at SS
     - the reference pin's arrival as the note states (within 0.1 ps), each
       port group's worst setup slack within 1 ps of the build constraints';
       a missing figure, a line that does not parse or a group without ports
       fails
   * - hold, each mode
     - the same at FF
     - the same for hold

In the run of commit 388b17c, before the constraint parts, all 117 checks
passed. Its figures:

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

Port timing of the hand-off constraints
---------------------------------------

``make handoff THREADS=4`` was run at commit 9fd067d, with the changes to
``flow/handoff.mk`` and ``flow/handoff_check.tcl`` and the new
``flow/handoff_sdc.tcl`` not yet committed, in a build folder holding a copy
of the release build (the layouts of commit 2b787e7). No layout stage ran.
It ended with::

    handoff check: 237 passed, 0 failed

It took 16.5 minutes of wall time beside other jobs: 4 minutes for the build
constraints at SS and FF alone (12 sessions), 8 minutes for the hand-off
constraints with three corners loaded (the pool's two sessions set the pace),
and 4 minutes for the read-back. The first run of the rule in that folder
also merged the GDS of every level again, because ``flow/gds_merge.py`` of the
fresh checkout was newer than the GDS files. The merged files were identical
to those of the release (equal sha256). From the hand-off files, the netlist
parts of this run give setup and hold at SS in mode ``func`` of +86.1 and
+55.5 ps (top), +65.8 and +51.2 ps (bank) and +27.9 and +49.7 ps (pool).

The port groups of the partitions are those of ``scripts/port_groups.tcl``.
That file has none of the top, so ``flow/handoff_sdc.tcl`` takes the top's
from the sections of its constraints: west, south and notch edges, ``rst_n``,
and scan with ``scan_en``. Each figure is the group's worst slack in ps, from
the hand-off constraints in the read-back and from the build constraints in
their own session at the same corner.

.. list-table::
   :header-rows: 1

   * - level
     - port group
     - setup at SS, hand-off
     - setup at SS, build
     - hold at FF, hand-off
     - hold at FF, build
   * - ``betelgeuse_dir``
     - west inputs
     - +391.77
     - +391.83
     - +37.33
     - +37.38
   * - ``betelgeuse_dir``
     - west outputs
     - +126.05
     - +125.99
     - +55.37
     - +55.32
   * - ``betelgeuse_dir``
     - south inputs
     - +197.76
     - +197.83
     - +54.95
     - +55.00
   * - ``betelgeuse_dir``
     - south outputs
     - +210.32
     - +210.25
     - +59.80
     - +59.75
   * - ``betelgeuse_dir``
     - notch outputs
     - +499.25
     - +499.19
     - +50.43
     - +50.38
   * - ``betelgeuse_dir``
     - reset input
     - +106.17
     - +106.17
     - none
     - none
   * - ``betelgeuse_dir``
     - scan inputs
     - +8502.52
     - +8502.58
     - +30.60
     - +30.65
   * - ``betelgeuse_dir``
     - scan outputs
     - +7714.83
     - +7714.83
     - +89.59
     - +89.54
   * - ``dir_bank``
     - reset inputs
     - +65.75
     - +65.84
     - +28.12
     - +28.23
   * - ``dir_bank``
     - channel inputs
     - +528.11
     - +528.19
     - +20.12
     - +20.24
   * - ``dir_bank``
     - channel outputs
     - +497.58
     - +497.49
     - +50.04
     - +49.93
   * - ``dir_bank``
     - pool inputs
     - +373.87
     - +373.96
     - +28.38
     - +28.50
   * - ``dir_bank``
     - pool outputs
     - +118.61
     - +118.53
     - +54.84
     - +54.72
   * - ``dir_bank``
     - scan inputs
     - +351.39
     - +351.48
     - +23.63
     - +23.74
   * - ``dir_bank``
     - scan outputs
     - +298.77
     - +298.69
     - +46.65
     - +46.53
   * - ``dir_pool``
     - reset inputs
     - +87.11
     - +87.10
     - +31.92
     - +31.91
   * - ``dir_pool``
     - channel inputs
     - +670.84
     - +670.83
     - +25.33
     - +25.32
   * - ``dir_pool``
     - channel outputs
     - +646.00
     - +646.01
     - +51.32
     - +51.33
   * - ``dir_pool``
     - relay inputs
     - +403.24
     - +403.23
     - +25.04
     - +25.03
   * - ``dir_pool``
     - relay outputs
     - +575.09
     - +575.10
     - +54.85
     - +54.86
   * - ``dir_pool``
     - lanes inputs
     - +27.94
     - +27.93
     - +21.42
     - +21.41
   * - ``dir_pool``
     - vector outputs
     - +186.04
     - +186.05
     - +44.75
     - +44.76
   * - ``dir_pool``
     - scan inputs
     - +343.58
     - +343.57
     - +20.63
     - +20.62
   * - ``dir_pool``
     - scan outputs
     - +348.54
     - +348.55
     - +46.20
     - +46.21

In mode ``shift`` every hold figure equals that of ``func``. The largest
difference over both modes is 0.09 ps for setup and 0.12 ps for hold. The constraint files of the run are 3,693 to 4,712 bytes (top 4,311
and 3,693, bank 3,941 and 3,828, pool 4,712 and 4,599 for ``func`` and
``shift``).

Release 1.0.1
-------------

The closing ``make -j2 signoff`` at commit dfb1719 ran ``make handoff`` on the
layouts of release 1.0.1 in an empty build folder, with the rules of this
record committed. It ended with::

    handoff check: 237 passed, 0 failed

The partitions' layouts equal those above, and so do their pins and figures.
The top's reference pin is now ``u_relay.g_bank[2].u_buffer.entry[0][73]$_SDFFE_PP0P_/CLK``, at 403.1 ps at SS against a register
mean of 401.2 ps, and 237.6 ps at FF against 238.6 ps. Its port groups, in ps
(``build/handoff/ports.rpt``):

.. list-table::
   :header-rows: 1

   * - ``betelgeuse_dir`` port group
     - setup at SS, hand-off
     - setup at SS, build
     - hold at FF, hand-off
     - hold at FF, build
   * - west inputs
     - +398.57
     - +398.08
     - +22.31
     - +21.81
   * - west outputs
     - +167.31
     - +167.80
     - +77.16
     - +77.65
   * - south inputs
     - +238.74
     - +238.25
     - +32.03
     - +31.53
   * - south outputs
     - +183.19
     - +183.68
     - +73.59
     - +74.08
   * - notch outputs
     - +431.40
     - +431.89
     - +72.85
     - +73.35
   * - reset inputs
     - +79.41
     - +79.41
     - none
     - none
   * - scan inputs
     - +8580.35
     - +8579.86
     - +19.65
     - +19.15
   * - scan outputs
     - +7835.77
     - +7835.77
     - +91.76
     - +92.26

The largest difference is 0.50 ps. ``make handoff-case`` ended with
``handoff check: 180 passed, 10 failed`` and found its three bad inputs.

Bad cases
---------

``make handoff-case`` links a copy of the folder, cuts the bank's FF view
after 200,000 bytes, removes the top's shift constraints and puts the pool's
build constraints, which still source sdc.tcl, in place of its func
constraints. The read-back must fail with exactly the expected lines. The
top's hold parts read the cut bank view as well, so they fail too, and the
pool's constraints fail three parts in the hidden installation::

    FAIL betelgeuse_dir hold func: dir_bank_FF.lib is unreadable: [ERROR STA-0164] build/handoff_case/dir_bank/dir_bank_FF.lib line 5619, syntax error
    FAIL betelgeuse_dir hold shift: dir_bank_FF.lib is unreadable: [ERROR STA-0164] ...
    FAIL betelgeuse_dir netlist shift: betelgeuse_dir_shift.sdc is missing
    FAIL betelgeuse_dir setup shift: betelgeuse_dir_shift.sdc is missing
    FAIL dir_bank compare: clock to output missing at FF
    FAIL dir_bank liberty FF: dir_bank_FF.lib is unreadable: [ERROR STA-0164] ...
    FAIL dir_pool hold func: dir_pool_func.sdc is unreadable: Error: dir_pool_func.sdc, 2 couldn't read file ".../sdc.tcl": no such file or directory
    FAIL dir_pool netlist func: dir_pool_func.sdc calls at_mean_arrival if source, which plain SDC lacks
    FAIL dir_pool netlist func: dir_pool_func.sdc is unreadable: Error: dir_pool_func.sdc, 2 couldn't read file ".../sdc.tcl": ...
    FAIL dir_pool setup func: dir_pool_func.sdc is unreadable: Error: dir_pool_func.sdc, 2 couldn't read file ".../sdc.tcl": ...
    handoff check: 180 passed, 10 failed
    handoff case: the truncated view, the missing constraints and the constraints that source sdc.tcl are found

``make handoff-case THREADS=4`` ran on the folder of the run above and took
3 minutes. The pool's failures show both guards: the command check names the
calls of at_mean_arrival, and the file itself cannot be read where the installation is
hidden.

In the run of commit 388b17c, before the constraint parts, the case cut the
view and removed the shift constraints only and ended with 110 passed and 3
failed. It took 96 to 111 s. A copy without the pool's database facts stopped every
pool session before its end, and each of the eight was counted as a failure
(``FAIL dir_pool abstract: stopped before its end: Error: handoff_check.tcl,
43 couldn't open ...``, 79 passed and 8 failed). That copy was made by hand
and has no make target.

Not checked
-----------

- No parent design has been placed or routed against the abstracts. The
  notch lanes are checked for geometry only, not for the router's pin access.
- The abstracts carry no antenna values because the kit defines none: the
  technology LEF (``asap7_tech_1x_201209.lef``), the cell LEFs of every
  flavor and the LEFs of both SRAMs hold no ``ANTENNA`` statement, the kit's
  DRC deck (``drc/asap7.lydrc`` of the platform) has no antenna rule, and no
  Liberty file of the platform has a diode cell (each read with grep). The
  sign-off command's antenna check reports itself not applicable at every
  level ("the kit has no antenna rules").
- The GDS has been read for its outline and placements only, not checked for
  DRC or LVS here (the sign-off runs do that).
- The timing views are compared with flat timing by ``make view-timing``
  (its record: SS setup and SS and FF hold, functional mode), not by this
  read-back; TT and the shift mode are compared by neither.
- The hand-off constraints have been read in OpenROAD only. The pin names
  hold ``[``, ``]`` and ``$`` inside braces, as OpenROAD writes them, and
  another timer may need them escaped.
- One reference pin serves every corner. Setup at SS and hold at FF match
  the build constraints within 1 ps per port group, but hold at SS, setup at
  FF and both at TT are not compared, and their reference arrival can differ
  from at_mean_arrival's pin at that corner by a few picoseconds (the notes give
  the midpoints).
- The pin is chosen again on every run of the rule, so a changed layout
  gives a new pin. The build constraints and the sign-off runs are
  unchanged and still need sdc.tcl.
- ``scan_en`` is in no port group of the partitions, so its shift timing is
  not compared there.
- ``make signoff`` runs ``make handoff`` and ``make handoff-case``; CI runs
  neither.
