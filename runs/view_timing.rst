Timing views against flat timing
================================

The top is signed off with each partition as its Liberty view, and a parent
of the slice will time it through the top's own view. ``make view-timing``
holds both kinds of view against flat timing of every level's routed netlist
and extracted wires. For each port group of ``scripts/port_groups.tcl`` in
each context (``u_bank0`` to ``u_bank3`` and ``u_pool``) it takes the worst
path through the context's pins, once in the flat design and once in the
top's netlist and wires with the partitions as their views. For each port
group of the top's constraints (west, south and notch edges, ``rst_n`` and
scan) it takes the worst path from or to the ports, once in the flat design
and once in a generated parent that holds ``betelgeuse_dir`` as one cell of
its hand-off view. Setup is timed at SS and hold at SS and FF, with one
corner loaded in each session.

Both sides read the top's functional constraints with one change. The port
delays count from the clock edge at the ``clk`` port instead of the mean
register arrival, because the registers that the mean counts differ between
the sides (the views hold none, the parent no register at all), and ``clk``
gets no driving cell, since a parent's ideal clock reaches that pin. The
other inputs keep the ``BUFx4_ASAP7_75t_R`` of the constraints. Against this
reference the input holds and output setups at the ports read several hundred
ps negative. They are not misses, since sign-off counts the same budgets from
the mean arrival. The target fails when a view's slack is more than 5 ps above
flat timing, when a group is missing on either side, when a session ends
without its END line or when a result line cannot be read. The hold of
``rst_n`` is listed as untimed, since the constraints give it a false path.

Run
---

``make THREADS=4 view-timing`` on a tree of commit 9fd067d with the changes
that were committed with this record, in a build folder ``build/`` that
holds the layouts of the closing ``make -j2 signoff`` at commit 2b787e7::

    build/betelgeuse_dir/final.odb  sha256 1bd430be430b4d33...
    build/dir_bank/final.odb        sha256 055ebeb8dc3dfede...
    build/dir_pool/final.odb        sha256 4fa264c58e9bc52d...

No layout stage ran, and the partitions' views are those that the top was
laid out with. The six sessions took 26 s (the flat ones 10 s each, 508,507
instances). The top's views were rewritten by ``make THREADS=4 handoff`` with
the change below (``handoff check: 117 passed, 0 failed``), and
``make handoff-case`` still rejects its bad views.

The view of the top was optimistic on ``rst_n``
-----------------------------------------------

The first run failed on one group::

    SS  setup top      reset    input      106.1     479.0  +372.9  rst_n -> u_reset.rst_n[3]$_DFF_PN0_/RESETN
    FAIL SS setup top reset input: view 479.0 ps against flat 106.1 ps, +372.9 ps optimistic

The constraints bound ``rst_n`` to the reset synchronizer with
``set_max_delay 500 -ignore_clock_latency``. The writer of the timing view
turns that path into a setup arc against the propagated clock, which takes
the insertion delay (about 400 ps at SS) off the data path. The arc's values
lay between -28 and 41 ps, so a parent that applies the same bound saw almost
the whole 500 ps, while the path inside the slice takes about 394 ps. ``flow/handoff_views.tcl``
now writes a second model of each corner with the clock ideal and puts its
``rst_n`` arcs (388 to 420 ps at SS) in place of the first ones. The other
pins of the view are unchanged, and ``rst_n`` still has no hold arc.
``flow/block_views.tcl`` was not changed, so neither the partitions' views nor
any layout changed.

.. list-table:: Top's port groups, view minus flat slack in ps
   :header-rows: 1

   * - group
     - setup SS, before
     - setup SS, after
     - hold SS
     - hold FF
   * - ``rst_n``
     - +372.9 (479.0 against 106.1)
     - -7.0 (99.1 against 106.1)
     - no path on either side
     - no path on either side
   * - west inputs, outputs
     - -0.1, -0.5
     - -0.1, -0.5
     - +0.1, 0.0
     - 0.0, 0.0
   * - south inputs, outputs
     - -0.6, -0.6
     - -0.6, -0.6
     - +1.0, -0.2
     - +0.5, -0.1
   * - notch outputs
     - -0.7
     - -0.7
     - -0.1
     - -0.2
   * - scan inputs, outputs
     - -1.6, -3.0
     - -1.6, -3.0
     - +0.8, -0.1
     - +0.7, 0.0

Partitions
----------

Every partition group agrees with flat timing within 2.0 ps, and no view is
more than 1.1 ps optimistic. The views give outputs slightly less setup and
slightly more hold than flat timing, and inputs the reverse.

.. list-table:: Partition port groups, range of view minus flat slack over the groups in ps
   :header-rows: 1

   * - context
     - setup SS
     - hold SS
     - hold FF
   * - ``u_bank0``
     - -1.6 to +0.8
     - -0.9 to +0.9
     - -1.1 to +0.8
   * - ``u_bank1``
     - -1.4 to +0.7
     - -0.9 to +0.7
     - -0.6 to +0.4
   * - ``u_bank2``
     - -2.0 to +0.8
     - -1.1 to +1.0
     - -1.1 to +0.8
   * - ``u_bank3``
     - -1.6 to +0.7
     - -0.9 to +0.9
     - -0.5 to +0.4
   * - ``u_pool``
     - -1.7 to +0.9
     - -1.1 to +1.1
     - -1.2 to +1.0

The run after the change ends with::

    most optimistic view: +1.1 ps at SS hold u_pool relay output (tolerance 5 ps)
    view timing: PASS (135 groups)

Release 1.5
-----------

The closing ``make -j2 signoff`` at commit a8a05b2 ran the comparison on
the frozen design's layouts and on the ECO's set, whose banks are release
1.5's (``make eco-view-timing``). Both passed, each with its bad case, the
frozen set first::

    most optimistic view: +1.1 ps at FF hold u_bank2 pool output (tolerance 5 ps)
    view timing: PASS (135 groups)
    most optimistic view: +0.9 ps at SS hold u_pool scan output (tolerance 5 ps)
    view timing: PASS (135 groups)

On the ECO's set the changed banks' channel input groups, whose worst setup
path runs from ``req_valid``, read 0.3 to 0.5 ps more slack through the view
than flat. On the release's first layout of the bank that group had read
5.1 to 5.4 ps more, over the tolerance, because its path took a full
adder's arc from its carry output to its sum, which the view leaves out
(run record ``eco_bank_3``).

Release 1.0.1
-------------

The closing ``make -j2 signoff`` at commit dfb1719 ran the comparison on the
layouts of release 1.0.1, whose top was placed and routed anew around the
changed relay. It ended with::

    most optimistic view: +1.2 ps at SS hold u_pool relay output (tolerance 5 ps)
    view timing: PASS (135 groups)

The partition groups lie within -2.0 to +1.2 ps of flat timing, and the top's
within -1.8 to +0.9 ps, except ``rst_n``, whose view reads 72.6 ps of setup at
SS against 79.4 ps flat (6.8 ps pessimistic). ``make view-timing-case``
failed with its twelve expected lines.

Bad case
--------

``make view-timing-case`` shortens every late clock-to-output arc of the
bank's SS view by 40 ps (``tests/cases/view_arcs_shifted.py``, 328 arcs) and
runs the same comparison with that view. The early arcs then bound the
clock-to-output, so the bank's outputs gain 16 to 24 ps. The comparison
fails with exactly the twelve expected lines, one for each bank and output
group, for example::

    FAIL SS setup u_bank2 pool output: view 298.3 ps against flat 282.0 ps, +16.3 ps optimistic

Not checked
-----------

- The TT views and mode ``shift`` were not compared.
- Each group is judged by its worst path only, so a view that is optimistic
  on a path with more slack than the group's worst is not seen.
- The parent has no wires of its own, and the top's view was timed only with
  an ideal clock at ``clk``.
- Every view that holds an SRAM rests on its typical-only model, on both
  sides alike.
- The view writer leaves out a cell's arc from one output pin to another
  (full and half adders, from the carry output to the sum), so a view is
  optimistic on a path that takes such an arc (run record ``eco_bank_3``).
  A group whose worst path does not take one would not show it. On the
  changed bank's inputs the probe over every pin found none, and no pin's
  view more than 0.6 ps under the bank's own timing (at a8a05b2); the frozen
  views' pins and all outputs were not probed.
