Top reset net
=============

The top's ``rst_n`` is asynchronous. It clears 16 flops: the two stages of
the reset synchronizer, the spine stage behind it, and the 13 reset copies
that give each partition and each unit of the spine its own synchronous
reset. Its path is bounded at 500 ps without clock latency, and its hold
check is cut. The whole sign-off of the layout of commit 2b787e7 met the
bound with 106.8 ps in mode ``shift`` at SS, through a chain of twelve
buffers. This record gives the cause of that chain from the net's loads and
their places, and why it stands. The layout of release 1.0.1 (commit dfb1719),
whose relay grew, has a different chain on the same net, described at the
end.

Loads and places
----------------

``scripts/reset_tree.tcl`` walks the net from the pin through its buffers on
the routed database and times each load with the functional constraints, one
corner a session (``make reset-tree``, on the build of the closing
``make -j2 signoff`` at 2b787e7). At SS:

.. code-block:: text

   rst_n at 0.0 238.7 um, corner SS: 13 buffers, 16 loads
   depth    x_um    y_um   at_ps instance                                       cell
   0        2.3   230.6       - input166                                       BUFx12f_ASAP7_75t_L
   1       34.5   217.6       -   load_slew7626                                BUFx12f_ASAP7_75t_L
   2       34.2   214.4    57.5     u_reset.rst_n[6]$_DFF_PN0_                 DFFASRHQNx1_ASAP7_75t_R
   2       78.5   213.8       -     rebuffer922                                BUFx12f_ASAP7_75t_L
   3       77.8   214.1    84.5       u_reset.rst_n[0]$_DFF_PN0_               DFFASRHQNx1_ASAP7_75t_R
   3       97.1   214.4    87.2       u_reset.rst_n[12]$_DFF_PN0_              DFFASRHQNx1_ASAP7_75t_R
   3       98.5   184.7       -       rebuffer923                              BUFx12f_ASAP7_75t_L
   4       98.1   182.8   114.0         u_reset.rst_n[10]$_DFF_PN0_            DFFASRHQNx1_ASAP7_75t_R
   4       97.6   183.6   113.8         u_reset.rst_n_spine$_DFF_PN0_          DFFASRHQNx1_ASAP7_75t_R
   4       98.8   146.3       -         load_slew7628                          BUFx6f_ASAP7_75t_L
   5       98.1   146.9   143.7           u_reset.rst_n[4]$_DFF_PN0_           DFFASRHQNx1_ASAP7_75t_R
   5       98.9   145.3   144.1           u_reset.rst_n[9]$_DFF_PN0_           DFFASRHQNx1_ASAP7_75t_R
   5      100.3   141.2   144.7           u_reset.rst_n[11]$_DFF_PN0_          DFFASRHQNx1_ASAP7_75t_R
   5      114.5   139.9       -           load_slew19523                       BUFx2_ASAP7_75t_L
   6      138.9   139.3       -             rebuffer921                        BUFx2_ASAP7_75t_L
   7      138.5   139.6   220.5               u_reset.rst_n[2]$_DFF_PN0_       DFFASRHQNx1_ASAP7_75t_R
   7      156.2   139.6       -               load_slew19524                   BUFx2_ASAP7_75t_R
   8      173.4   139.6       -                 load_slew19709                 BUFx2_ASAP7_75t_L
   9      190.5   139.6       -                   rebuffer7496                 BUFx2_ASAP7_75t_R
   10     207.8   139.6       -                     load_slew19525             BUFx2_ASAP7_75t_R
   11     219.4   139.6       -                       load_slew19710           BUFx2_ASAP7_75t_L
   12     241.6   139.6   417.5                         u_reset.rst_n[3]$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_L
   3       97.6   185.8    89.2       u_reset.u_sync.stage$_DFF_PN0_           DFFASRHQNx1_ASAP7_75t_R
   3       97.8   184.9    89.3       u_reset.u_sync.rst_n$_DFF_PN0_           DFFASRHQNx1_ASAP7_75t_R
   2       34.7   214.1       -     load_slew7275                              BUFx3_ASAP7_75t_R
   3       34.1   198.4    94.0       u_reset.rst_n[7]$_DFF_PN0_               DFFASRHQNx1_ASAP7_75t_R
   3       34.1   204.7    93.7       u_reset.rst_n[5]$_DFF_PN0_               DFFASRHQNx1_ASAP7_75t_R
   3       33.6   198.2    94.0       u_reset.rst_n[8]$_DFF_PN0_               DFFASRHQNx1_ASAP7_75t_R
   2       34.0   217.9    56.4     u_reset.rst_n[1]$_DFF_PN0_                 DFFASRHQNx1_ASAP7_75t_R

The copies are numbered as in the top's RTL: 0 to 3 for the banks, 4 for
the pool, then the ingress units (5, 6), the crossbar, merge, relay, snoop,
acknowledgment and hint units (7 to 12).

Cause
-----

The copies are placed beside the logic that each one resets, as intended,
since the copy's own net then stays short and its release is an ordinary
timed path from the spine stage. Copy 3 resets bank 3 and its channel
registers and stands at (241.6, 139.6) um, 241 um east and 99 um south of the
pin on the west edge. Copy 2, of bank 2, stands at x 138.5 um on the same
row. The net is therefore one tree that runs the length of the spine.

No stage of the flow plans this net. It is buffered by the generic repairs
alone:

- At the placement stage, repair of the placed design split the long net,
  and timing repair rebuffered the bound's path (``rebuffer921`` to
  ``rebuffer923``), so the bound was among the paths that it worked on.
- Repair at the routing stage rebuilt the 127 um east tail from ``BUFx2``
  cells 17.2 um apart. That repair sizes for slew, load and signal edges, not
  delay, and the bound is invisible to it. It also buffers nets into
  asynchronous set and reset pins so that switching neighbours can't flip
  them, and it reported one such net at the top in that stage. Its log does
  not name the net, so which of the two reasons cut this tail was not
  established.
- Timing repair after routing found the bound met with more than its margin
  and left the chain as it was.

The seven ``BUFx2`` stages after ``load_slew7628`` add 273 ps at SS, two
thirds of the arrival at copy 3.

Why the chain stands
--------------------

The chain is kept. Its short segments and sharp edges are what an
asynchronous clear wants, because a glitch that a neighbour couples onto the
net would clear flops. The bound limits how late an asserted reset reaches
the last copy. It is not a timing requirement of the release, which is
synchronous:

- At the rising edge of ``rst_n`` every cleared flop but the synchronizer's
  first stage has a data input that is still 0. The second stage takes the
  first stage's output, the spine stage takes the synchronizer's output, and
  each copy takes the spine stage's output, all of them cleared. A release
  inside a recovery or removal window therefore leaves them at 0 either way.
  Only the first stage can go metastable, which the synchronizer allows for.
- The copies then rise together, one edge after the spine stage, on ordinary
  paths that are timed in both modes.
- The port outputs that must be quiet in reset are gated with the
  synchronizer's output, which the net clears at 89 ps at SS.

The bound holds with 106.1 ps at SS in mode ``func`` in ``make reset-tree`` and
106.8 ps in the sign-off's mode ``shift``, at FF with 290.1 ps:

.. list-table:: Slack of the 500 ps bound at its worst load, copy 3 (layout of 2b787e7)
   :header-rows: 1

   * - run
     - corner
     - arrival
     - slack
   * - whole sign-off of ``betelgeuse_dir``, mode ``shift``
     - SS
     - 416.7 ps
     - 106.8 ps
   * - ``make reset-tree``, mode ``func``
     - SS
     - 417.5 ps
     - 106.1 ps
   * - ``make reset-tree``, mode ``func``
     - FF
     - 223.1 ps
     - 290.1 ps

A placed tree from the pin, with a few large buffers on the upper layers,
would shorten the path. It would change the top's placement and routing,
whose run at commit 2b787e7 left the pool's clock offset 0.2 ps inside the
clock report's limit, for a bound that was met with a fifth of its length to
spare. It was not tried.

Layout of release 1.0.1
-----------------------

The relay's buffers of commit dfb1719 changed the top's placement, and the
repairs built another tree. ``make reset-tree`` in the closing
``make -j2 signoff`` of that commit gives at SS:

.. code-block:: text

   rst_n at 0.0 238.7 um, corner SS: 10 buffers, 16 loads
   depth    x_um    y_um   at_ps instance                                       cell
   0        3.6   229.5       - input166                                       BUFx2_ASAP7_75t_L
   1       19.9   229.5       -   load_slew20155                               BUFx3_ASAP7_75t_R
   2       36.1   229.5       -     rebuffer7523                               BUFx3_ASAP7_75t_R
   3       35.5   211.1   118.2       u_reset.rst_n[6]$_DFF_PN0_               DFFASRHQNx1_ASAP7_75t_R
   3       36.2   213.3   117.7       u_reset.rst_n[0]$_DFF_PN0_               DFFASRHQNx1_ASAP7_75t_R
   3       37.6   203.0   120.1       u_reset.rst_n[7]$_DFF_PN0_               DFFASRHQNx1_ASAP7_75t_R
   3       36.1   203.3   120.0       u_reset.rst_n[5]$_DFF_PN0_               DFFASRHQNx1_ASAP7_75t_R
   3       35.2   203.0   120.1       u_reset.rst_n[8]$_DFF_PN0_               DFFASRHQNx1_ASAP7_75t_R
   3       56.9   203.3       -       load_slew6788                            BUFx2_ASAP7_75t_L
   4       76.7   203.3       -         load_slew20157                         BUFx3_ASAP7_75t_R
   5       96.0   202.8       -           load_slew13975                       BUFx3_ASAP7_75t_R
   6       96.7   163.6       -             rebuffer926                        BUFx3_ASAP7_75t_R
   7       96.6   146.1   302.9               u_reset.rst_n[4]$_DFF_PN0_       DFFASRHQNx1_ASAP7_75t_R
   7       96.4   151.2   302.4               u_reset.rst_n[9]$_DFF_PN0_       DFFASRHQNx1_ASAP7_75t_R
   7      103.2   145.5       -               load_slew20158                   BUFx3_ASAP7_75t_R
   8      130.0   145.8       -                 load_slew19326                 BUFx2_ASAP7_75t_R
   9      129.3   145.5   398.3                   u_reset.rst_n[2]$_DFF_PN0_   DFFASRHQNx1_ASAP7_75t_R
   9      144.5   145.8       -                   load_slew20159               BUFx2_ASAP7_75t_R
   10     158.2   145.8   443.9                     u_reset.rst_n[3]$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_L
   8      102.5   145.8   349.6                 u_reset.rst_n[11]$_DFF_PN0_    DFFASRHQNx1_ASAP7_75t_R
   6       96.0   213.8   244.1             u_reset.rst_n[1]$_DFF_PN0_         DFFASRHQNx1_ASAP7_75t_R
   6       96.8   214.1   244.1             u_reset.rst_n[12]$_DFF_PN0_        DFFASRHQNx1_ASAP7_75t_R
   6       96.3   194.4   245.4             u_reset.u_sync.stage$_DFF_PN0_     DFFASRHQNx1_ASAP7_75t_R
   6       95.5   202.5   243.2             u_reset.rst_n_spine$_DFF_PN0_      DFFASRHQNx1_ASAP7_75t_R
   6       97.3   194.1   245.6             u_reset.u_sync.rst_n$_DFF_PN0_     DFFASRHQNx1_ASAP7_75t_R
   6       96.5   176.3   248.1             u_reset.rst_n[10]$_DFF_PN0_        DFFASRHQNx1_ASAP7_75t_R

Copy 3 now stands at x 158.2 um, 83 um nearer the pin, but its tail is made
of ``BUFx2`` and ``BUFx3`` cells behind a ``BUFx2`` at the pin, and it is
reached at 443.9 ps (216.7 ps at FF). The whole sign-off of that run gives the
bound 89.96 ps of slack at SS in both modes (recovery of copy 3), 225.7 ps at
TT and 300.5 ps at FF, and the flat timing 79.4 ps at SS. The bound is now the
worst check of the top at SS.

The chain stands for the reasons above, but the two layouts show that the
generic repairs give this net a different tree each time, with 17 ps less
slack in the second. A placed tree from the pin would fix its delay from one
layout to the next. It was not tried in this release, because it changes the
top's layout, which would need another full sign-off.

What was not checked
--------------------

The arrivals above come from the routed netlist and its extracted wires with
the partitions' timing views, as in the top's sign-off, not from flat timing.
The assertion's arrival at the partitions' own registers is outside this net:
each partition takes the reset through its copy's synchronous path.

Two timers
----------

The whole sign-off of release 1.0.1 reads the bound at 89.96 ps of slack at
SS and the flat timing at 79.40 ps, 10.6 ps apart, on the same layout. Both
time the same path, from ``rst_n`` through the ten buffers of the tree above
to the ``RESETN`` pin of copy 3, against the same constraint. The bound is a
``set_max_delay`` with ``-ignore_clock_latency``, so neither clock latency
nor uncertainty enters it, and in both timers the required time is 500 ps
less the library's recovery time, which is negative for this flop. Both
propagate the clock, read the derates of the constraints (5% late on cells
and nets) and take the kit's Liberty at SS. Sign-off's own copy of the
sequential library differs from the kit's only in the clock gates' ``when``
lines.

The difference is in the parasitics of the top's nets. The flat timer reads
the flow's extraction, ``final.spef`` of each level, which the router writes
at the finish stage. Sign-off extracts the top's DEF afresh with OpenROAD's
``extract_parasitics`` and the kit's cut resistances. Both use the platform's
``rcx_patterns.rules``, and the router reads more capacitance from it. Over
the top's 42,544 nets its total capacitance is 1.14 times sign-off's at the
median (1.05 to 1.31 from the 10th to the 90th percentile), while its
resistance is 0.98 times sign-off's. On the eleven nets of this path it is
37.5 fF against 34.9 fF. A buffer therefore sees up to 0.8 fF more load and
is up to 2.4 ps slower, and the difference grows along the chain to 1.9 ps
at ``rebuffer7523``, 6.5 ps at ``load_slew13975``, 8.7 ps at ``rebuffer926``
and 10.7 ps at copy 3. The slower edge at the pin makes the recovery time
0.2 ps more negative, which leaves 10.5 ps of slack. The two reports at the
largest loads and at the end, the flat timer in ps and sign-off in ns
(fanout, load in fF, slew, delay, arrival)::

    flat timer
         6   10.8535   62.2274   49.3815  114.1519 ^ rebuffer7523/Y (BUFx3_ASAP7_75t_R)
         7   11.0521   62.0490   50.6479  242.7758 ^ load_slew13975/Y (BUFx3_ASAP7_75t_R)
                       30.6159    0.9061  443.9457 ^ u_reset.rst_n[3]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)
                                 23.3422  523.3422   library recovery time
                                           79.3965   slack (MET)

    sign-off
         6   10.3931    0.0601    0.0482    0.1123 ^ rebuffer7523/Y (BUFx3_ASAP7_75t_R)
         7   10.2432    0.0581    0.0483    0.2363 ^ load_slew13975/Y (BUFx3_ASAP7_75t_R)
                        0.0317    0.0011    0.4332 ^ u_reset.rst_n[3]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)
                                  0.0231    0.5231   library recovery time
                                            0.0900   slack (MET)

Given sign-off's parasitics of the top in place of the router's, the flat
timer reads 89.93 ps, and its arrivals from the first buffer on are within
0.1 ps of sign-off's. Its worst hold at the top then also equals sign-off's,
on the same path (46.7 ps at SS and 16.4 ps at FF, against 45.7 and 16.0 ps
with the router's wires), while its paths inside the partitions, whose
parasitics did not change, stay as they were. The cut resistances are not
the cause. Extracted without them, sign-off's wires give 93.4 ps, and the
router's resistance is within 2% of sign-off's with them, so the router
counts its vias as well.

.. list-table:: Slack of the 500 ps bound at copy 3, SS, layout of commit 642bff0
   :header-rows: 1

   * - run
     - slack
     - what it times
   * - ``signoff run signoff/betelgeuse_dir.toml --only slack -j 4``
     - 89.96 ps
     - the top's DEF with the partitions as their views, on sign-off's
       extraction with the kit's cut resistances
   * - ``make flat-timing``
     - 79.40 ps
     - the routed netlists of all three levels, on the router's extraction
       of each level
   * - the command line of ``make flat-timing``, with the top's
       parasitics from sign-off's ``SS.spef``
     - 89.93 ps
     - as above, on sign-off's extraction of the top
   * - the point-by-point session below, with sign-off's extraction of the
       top repeated without cut resistances
     - 93.43 ps
     - as above, with vias of no resistance

The runs were made on a tree whose scripts, flow and constraints are those
of commit 642bff0, with ``build/`` at ``/var/cache/h5-build``, which holds a
copy of the three level folders of the release build (top DEF sha256
6bfbeabd61dd7a75...). ``make flat-timing`` wrote a report equal to the
release build's. The sign-off run, with ``--out
/var/cache/h5-build/signoff_slack``, passed its 42 items and wrote a setup
report of mode ``shift`` at SS equal to that of the whole sign-off, with the
same 89.96 ps in mode ``func``. The flat timer's point-by-point report came
from ``report_checks -format full_clock_expanded`` in a session that repeats
the flat timer's reads (libraries of both corners, the three routed
netlists, each level's parasitics, the constraints of mode ``shift`` and
propagated clocks). It gives 79.40 ps with the constraints of mode ``func``
as well. The extraction without cut resistances was a separate OpenROAD
session on sign-off's database with the same rules file.

The sign-off figure, 90.0 ps, holds. Sign-off is the project's measure of the
layout that is handed over, its extractor is the one that the rules file is
written for (the file is headed as OpenRCX's rules), and the flat timer
agrees with it once both read the same wires. The flat figure is the same
bound on the router's wires, 10.6 ps pessimistic on this path. The router's
wires do not make the flat timer pessimistic everywhere. With sign-off's
wires its setup slack at the partitions' boundaries changes by -4.3 to
+16.2 ps in mode ``func`` and its hold slack by -4.8 to +2.2 ps.
``make reset-tree`` reads the same ``final.spef``, so its arrivals in this
record follow the flat timer (443.9 ps at copy 3 against sign-off's
433.2 ps). Both figures meet the bound.

``scripts/flat_timing.tcl`` was not changed. Its constraints, derates, clock
setting and path ends give sign-off's path to within 0.03 ps once its wires
are the same. The gap lies in the parasitics that the flow gives it, which
the port budgets, the view timing and the reset tree read as well. Taking
sign-off's extraction into the flow would change the finish stage, and was
not done here.

Which of the two extractions is nearer the silicon was not checked, since
no field solver was run on these wires. Why the router reads more
capacitance was not traced either. Its split between ground and coupling
capacitance differs from sign-off's on every net of the path, and its model
of a wire's surroundings was not compared. The partitions' parasitics were
not compared with their own sign-off runs, and the flat timer times setup at
SS only. On the layout of commit 2b787e7, sign-off and ``make reset-tree``
were only 0.7 ps apart (106.8 and 106.1 ps). That layout was not timed again,
and why its gap was smaller was not examined.
