ECO of the bank for DR41 (release 1.4)
======================================

A read shared decided one to five cycles after the grant of a line that has a
joiner waited for the joiner's whole in-flight entry and answered 22 to 24
cycles after acceptance in an idle slice, up to 43 under load, against the
bound of 14 for a vector-mode hit (review row DR41). The fix has two sides
(``eco/rtl_1.4.patch``, applied after release 1.3's ``eco/rtl.patch``,
specification rule 2):

* ``bank_inflight``: a read shared of the line counts as a pending add-sharer
  (``entry_add_pending``) while it waits or replays, the joiner included,
  unless a recall holds it, it evicts, or it waits for ``PR_WAKE``;
* ``bank_decision``: a replayed read shared takes rule 2's vector-mode
  exception as a request does, so the joiner's replay waits for neither the
  younger read nor a stream of later reads.

Release 1.4 is release 1.3 with this second change to the bank. Every figure
below comes from ``make -j2 signoff`` from an empty build folder at commit
a96f668 (build folder ``build/``, run ``signoff_a96f668`` of the table of
runs), unless a line names another run.

Trace and wait causes
---------------------

``make wait-causes`` builds the bench with a monitor bound into every bank
(``tb/wait_causes.sv`` of the test patch) and runs the relay draw's 64 seeds.
For every vector-mode read shared that its bank makes wait, it names the
first kind of blocking entry, from the in-flight table's own registers, in
this order of precedence: recall record, add-sharer held by a recall,
allocation, read own, remove-sharer, write back or evict, claim of the way by
another line, all ways claimed, other, a read shared that waits or replays,
a joiner replaying, a joiner waiting. Before is release 1.3's RTL with both
releases' tests (``build/eco/src_1.3``, ``make wait-causes
WAIT_CAUSES_TREE=build/eco/src_1.3``), after is the patched copy (``make
eco-wait-causes``); both ran at the sources of a96f668 in a scratch build, outside
the run. The two trees diverge after the first decision that differs, so
only the rows that the change touches compare directly.

.. list-table:: Vector-mode reads shared that wait, 64 seeds of the relay draw
   :header-rows: 1

   * - first cause
     - release 1.3: waited, later than 14, worst
     - release 1.4: waited, later than 14, worst
   * - recall record
     - 1,630, 1,628, 1,145
     - 1,834, 1,834, 1,189
   * - remove-sharer
     - 4,611, 4,562, 830
     - 4,914, 4,866, 846
   * - write back or evict
     - 1,949, 1,949, 842
     - 1,913, 1,913, 832
   * - allocation in flight
     - 3, 3, 43
     - 1, 1, 43
   * - read shared waiting or replaying
     - 1,290, 1,290, 588
     - 0
   * - joiner replaying
     - 22, 22, 43
     - 0
   * - joiner waiting
     - 9, 9, 37
     - 0

Every wait that remains is one that the specification names: behind a recall
(rules 8 and 9), a remove-sharer, write back or evict of the line, or an
allocation (rule 2). The 31 waits behind joiners (in 27 of the 64 seeds) are
DR41; the 1,290 behind a waiting read are the same fault one step removed,
since a read that waits behind an allocation or a joiner holds the reads
behind it (review row DR43). The one wait behind an allocation after the fix
was not traced further.

The change and the trial
------------------------

The change reads registers of every in-flight entry and the operation's kind
in cycle 4, and must drive the reduction from ``blockers`` to ``only_adds``
and the branch of the decision. A trial on release 1.3's routed bank (``make
eco-trial``, ``flow/eco_trial.tcl``) looks each of them up by name::

    registers read: 107 of 107
    inner nets found by name: 0 of 8
    trial: not buildable from register pins or kept names; the change must join the
    reduction to only_adds and the branch of the decision, which only the hit-way
    compare and the patch mux of cycle 4 give

The 107 register outputs are ``valid``, ``hold``, ``waiting``, ``wait_wake``,
``pool_todo``, ``pool_wait``, ``opcode_q[2:0]``, ``evict_q`` and
``pool_op_q[2:0]`` of the eight entries and the lookup's ``op_request``,
``op_replay`` and ``op_read_shared``. None of ``entry_add_pending``,
``blockers``, ``only_adds``, ``blocked`` or the patched hit (``hit``,
``hit_vector``, ``hit_state``, ``hit_way``) has a net of that name: of the
routed bank's 28,637 nets the only named ones are 5,312 buffer nets, 518 clock
nets, ``scan_en_buffered`` and release 1.3's six ECO nets. Rebuilding the
decision's branch would copy the hit-way compare and the patch mux of cycle
4, which review row ER2 rules out, so no gate was placed and there is no
slack of a gate-level change to give.

The ECO therefore takes the plan's other route: the bank is placed and
routed again from the netlist of the patched copy, as stages of the ECO in
``build/eco/dir_bank`` with the frozen design's floorplan, macro, grid, scan
and stage scripts and constraints. The pin placer orders a group's pins by
the netlist, so the ECO's floorplan (``flow/eco_floorplan.tcl``) runs the
frozen floorplan script and then places every signal pin where release 1.3's
layout has it: 415 of the 482 had moved. The abstract then equals release
1.2's byte for byte (``make eco-abstract``: outline, 484 pins and 10
obstruction shapes, 0 differ), so the top is not laid out again.

Start and stages
----------------

Release 1.3's change is rebuilt from the frozen design by its own five stages
in ``build/eco/dir_bank_1.3``, and ``make eco-start`` holds its DEF to
release 1.3's::

    eco start: build/eco/dir_bank_1.3/final.def equals release 1.3's routed bank, sha256 4867321c1aecbbeb83943c0cd39c5af4d595510b9f420009a501ec9c02df2764

``dir_bank_eco`` signs off the result against that start. Its ``[frozen]``
table keeps ``ports``, ``pins``, ``pin_order`` and ``outline`` with the
reason that the bank was placed and routed again; ``placement`` and
``clock_tree`` cannot be kept, and no goal on moved or added cells applies.

.. list-table:: What each change did to the bank's routed database
   :header-rows: 1

   * - figure
     - release 1.3 (gates on the routed bank of release 1.2)
     - release 1.4 (placed and routed again, against release 1.3's)
   * - cells added
     - 6
     - 1,511
   * - cells removed
     - 1 (``_40164_``)
     - 1,867
   * - cells resized
     - 0
     - 15,480
   * - cells moved
     - 0
     - 25,901
   * - nets rerouted
     - 18
     - 29,530
   * - ports, pins, pin order, outline
     - unchanged
     - unchanged (``frozen`` 4 of 4)

Synthesis of the patched copy took 5 s (22,089 cells by the sign-off's count,
against 22,175 for the frozen bank). The stages from that netlist to the routed database took
33 s, and the views at SS, TT and FF 14 s more, as long as the frozen bank's
own stages in the same run (33 s). Release 1.3's five stages took 4 s.

Timing, power and equivalence
-----------------------------

.. list-table:: The bank at sign-off
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS (5% OCV)
     - +75.2 ps
     - +75.5 ps
   * - hold at SS / FF
     - +48.4 / +19.4 ps
     - +50.7 / +19.0 ps
   * - power at TT, run ``workload``
     - 30.708 mW
     - 30.619 mW
   * - cell area
     - 4,017.2 um2
     - 4,018.1 um2
   * - wire length
     - 248,580 um
     - 242,900 um
   * - static drop
     - 0.12%
     - 0.13%
   * - mean clock arrival at SS / FF (sign-off's ``clocks``)
     - 230.1 / 132.9 ps (run at cab7e8d; the frozen bank there 230.0)
     - 227.1 / 131.8 ps (the frozen bank in this run 227.3 / 131.9)

The worst path inside the bank is now the decision path that the change
lengthens, from ``u_inflight.pool_todo[4]`` through ``entry_add_pending``,
``only_adds`` and the decision's write to ``u_write_buffer.count[3]``. In the
flat layout (``make eco-flat-timing``, in a scratch build at the sources of
a96f668, outside the run, since the run's own checks on the ECO's set had
not ended when this record was written) it has +60.7 ps of setup at SS in each
of the four bank contexts, against +69.1 ps for release 1.3's worst bank path;
every path meets and the worst flat paths are unchanged::

    func   SS  setup all      worst         55.9  u_pool/u_engine.slot[5].index[6]$_SDFFE_PP0P_/QN -> u_pool/u_engine.slot[3].drain[2]$_SDFFE_PP0P_/D
    func   SS  setup u_bank0  inside        60.7  u_bank0/u_inflight.pool_todo[4]$_SDFFE_PP0P_/QN -> u_bank0/u_write_buffer.count[3]$_SDFF_PP0_/D
    func   FF  hold  all      worst         11.1  u_bank2_channel.spine_snp_data[44]$_DFF_P_/QN -> u_relay.g_bank[2].u_buffer.u_queue.g_entry[2].stored[58]$_SDFF_PP0_/SI

Every bank pin keeps its group's budget in all four contexts (``make
eco-port-budgets``, same scratch build); the nearest bank group is the pool output, 608.2 ps of
800. ``equiv`` proves the layout's 4,417 registers and 314 outputs equal to
the patched copy's synthesis, ``rtl`` to the patched RTL (one register's next
state on the 64 random runs, as for the frozen bank), and the equivalence
checker of the project proves the routed netlist equal to the patched RTL
from reset (``make eco-equivalence``).

The top
-------

The ECO changes nothing of the top's own layout. ``betelgeuse_dir_eco``
reads the frozen top's DEF, netlist and SPEF where the frozen design builds
them (``build/betelgeuse_dir``), has no ``[frozen]`` table, and takes the
changed bank's GDS, abstract and timing views. Only the top's merged GDS
(``build/eco/betelgeuse_dir/final.gds``) and the hand-off views that time
the banks are the ECO's. The pending list is empty (review rows ER10 and
ER4).

Tests on the patched copy
-------------------------

* The read-after-grant round, within ``+test=vector`` of both ECO
  configurations and alone as ``+test=read_after_grant``: in each bank a line
  shared by two agents, an allocating read, a joiner one cycle later and a
  fifth agent's read swept over the grant, once more with a plain hit of
  another line in the grant's cycle, which moves the grant past the crossbar's
  hold-back of the fourth cycle::

      read after grant: reads decided 1 to 5 cycles after their grant 8 8 4 8 12 (bank 0: 2 2 1 2 3, ...), worst 9 cycles; 28 joined the allocation, 4 decided later, worst 9; 0 later than 14 cycles

  A read own of every line afterwards must invalidate the joiner and the read
  through the pool. On release 1.3's RTL (``make read-after-grant-case``) the
  same reads answer in 21 to 24 cycles::

      BENCH FAIL read after grant: read shared of line 00000000110 by agent 5, decided 1 cycles after the grant in bank 0, answered 24 cycles after acceptance, bound 14

* ``make eco-vector-window``: the check now also holds every vector-mode hit
  that finds only add-sharers and reads of its line in flight, fails a hit
  that is decided past any other blocker, and fails a replayed read shared
  that waits for add-sharers alone; its runs add the grant and
  read-after-grant rounds. 8 of 8 pass; the read-after-grant run holds 44
  hits, 40 of them behind reads that wait or replay, and 40 replays passed
  add-sharers of their line. On release 1.3's RTL all eight fail (``make
  vector-window-joiner-case``).
* ``make eco-relay-seeds`` 16 of 16, ``make grant-hit-case`` and ``make
  vector-window-case`` as in release 1.3; in the bench checks of both ECO
  configurations hit latency 7, vector-mode hit latency 13, and 2,000 and
  1,748 lookups per 1,000 cycles.

Mutants
-------

The bank's draw on the patched copy ran before the release's layout: in a
scratch build at the same RTL with release 1.3's tests it caught 13 of 20
control mutants, below the bar of 14. Two rounds that reach a control
survivor from the ports were added to the test patch: a sharer's evict clean
that waits behind its victim's eviction and replays as a miss into a full set
(mutant 102, a replayed release taking the apply of an eviction), and a
remove-sharer queued in entry 4 without a relay credit when its vector's
recall begins (mutant 94). With them the draw of the run above catches 28 of 30 (93.3%,
bar 85%) and 15 of 20 control mutants (75%, bar 70%); the frozen bank's
draw in the same run reads 29 of 30 and 14 of 20. The five control
survivors (93, 103, 106, 108, 110) are a wake of a waiting miss, a recall's
quiet condition, a reset of ``last_write`` and the hint data register, whose
changes reach no port in any run. The two survivors of the whole draw are
mutant 8, ``pq_credit_q`` stuck at 1 in ``dir_bank``, which survives on the
frozen bank too, and mutant 24, the reset of ``op_apply``'s logic in
``bank_lookup`` held off. The command set the same change aside on the
frozen bank (it changes only reads that no output uses) and kept it as a
survivor on the ECO's bank; its report gives no reason for the difference.
Neither was traced further in this release.

Hand mutants of the change, each applied after the two RTL patches, against
``make eco-sim`` and ``make eco-vector-window`` in scratch builds at the
sources of a96f668:

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - the new term of ``entry_add_pending`` stuck at 0
     - caught
   * - the new term stuck at 1
     - caught
   * - its read-shared compare stuck at 1
     - caught
   * - its ``~evict`` stuck at 1
     - survives: an evicting read shared never blocks a vector-mode hit,
       since its own line is written only by its apply and the victim is
       not in vector mode
   * - its ``~wait_wake`` stuck at 1
     - survives: an entry that waits for ``PR_WAKE`` holds an allocation or
       an invalidate-all, never an add-sharer
   * - the replay exception reverted (requests only)
     - caught, by the window check's replay rule in the read-after-grant run

The two survivors were argued from the RTL, not proved equivalent.

Mutants of release 1.3's term
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's six surviving hand mutants and three more of the same term were
run again, each after both RTL patches, with ``make eco-sim``, ``make
eco-vector-window`` and ``make eco-relay-seeds`` at commit 810b43c with
release 1.4's RTL patch in place (before the test patch), and traced at the
ports against the unmutated copy on the same 31 runs. Each only widens
``op_vector_read``; in every added cycle the decision sends nothing, and
``bank_output`` refuses the pool grant, so the lowest queued operation with
a credit leaves later. The unmutated bank does the same in every cycle whose
decision takes a read shared of a vector-mode entry that then waits, and the
interface document now states that the cycle in which a queued operation
leaves is free (section Bank partition ``dir_bank``), so none of them can be
shown as a fault at a port.

.. list-table::
   :header-rows: 1

   * - mutant
     - added cycles of ``op_vector_read``, with an operation held
     - what changes at the ports
   * - ``same_line`` stuck at 1
     - 217, 0
     - nothing in any run
   * - ``op_apply`` stuck at 1
     - 787, 25
     - an allocation queued by the request ahead leaves ``pq`` a cycle
       later, or one cycle for each joiner behind it; in 3 of the 5 runs that
       differ the top's snoops, credits and late responses move with it
   * - ``p3_request | p3_replay`` stuck at 1
     - 0
     - nothing: never activated
   * - read shared stuck at 1
     - 0
     - nothing: never activated
   * - ``op_apply_kind[0]`` stuck at 0
     - 0
     - nothing: never activated
   * - ``op_apply_kind[1]`` stuck at 0
     - 0
     - nothing: never activated
   * - the granted-line output stuck at 1 (the tag compare stuck at 1)
     - 30,966, 128
     - in 14 runs an allocation or remove-sharer leaves ``pq`` one to five
       cycles later
   * - tag part of ``same_line`` stuck at 1
     - 4, 0
     - nothing in any run
   * - the whole term stuck at 1
     - every cycle
     - caught: no queued operation ever leaves

Release 1.3's record said that each survivor holds a queued operation for
one cycle; only two of them held one in these runs, for up to five cycles.

Not checked, or not met
-----------------------

* The 94 round rests on a two-cycle window found with internal probes on a
  scratch copy; a later change of the wake or recall timing could move it,
  and nothing at the ports shows whether the case was reached. The ``recall``
  run now takes 44,483 of its 60,000-cycle watchdog.
* The kills of 94 and 102 in the draw come first from an assertion of the
  pool (a vector freed twice); the bench's own checks catch them only in a
  build without assertions.
* The read-after-grant round sees the joiner's replay only through its end
  effect, since the joiner's add-sharer has no response; the window check's
  replay rule is what catches a replay that waits.
* A read from a listed agent during the allocation still waits (DR43), and a
  stream of reads behind a waiting evict still waits read by read (DR44);
  both are rule 2 waits and stay open.
* The scan shift's crossed-chain bad case on the new bank fails chains 5 and
  3, not 5 and 6, since the chains were stitched anew; its expectation is
  chain 5 and one other.
* The message model keeps release 1.3's rule 2; the count of reads that wait
  together with a recall is checked in neither model (protocol models,
  section Vector mode and joiners).

Picture
-------

``doc/images/dir_bank_eco_routed.png`` is the routed bank of release 1.4,
drawn by ``flow/picture.tcl`` (the script of ``make final-picture-LEVEL``)
from ``build/eco/dir_bank/final.def`` of the run at a96f668.
