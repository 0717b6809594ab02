Constraints
===========

Each level has two constraint sets, one for each mode, in ``constraints/``:
``LEVEL_func.sdc`` times the clock ``clk`` at 1,250 ps and ``LEVEL_shift.sdc``
at 10,000 ps. Times are in picoseconds and capacitances in femtofarads, the
units of the ASAP7 cell libraries. The specification's targets for the top
level (periods, uncertainty and the port budgets of the top) are repeated here
only where a figure below is derived from them. The budgets of the two
partitions are the project's own and are derived in this document. One bank
constraint set serves all four bank instances, mirrored or not.

Common settings
---------------

Every set creates ``clk`` on its port and applies the same margins.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - note
   * - setup uncertainty
     - 35 ps
     - both modes
   * - hold uncertainty
     - 8 ps
     - both modes
   * - on-chip variation
     - early 0.95, late 1.05
     - cell and net delays
   * - SRAM derate
     - early 0.90, late 1.10
     - ``fakeram_256x128`` and ``fakeram_256x64``, whose Liberty is typical only
   * - input driver
     - ``BUFx4_ASAP7_75t_R``
     - every input, the clock included
   * - output load
     - 5 fF (partitions), 10 fF (top)
     - every output

Port budgets are set against the mean clock arrival at the registers of the
level, so that they mean the same before and after clock tree synthesis. Every
input has a minimum delay of 0 and every output a minimum delay of 0, which
keeps the hold check at each port.

In mode ``func`` the scan enable is held at 0 by case analysis, which selects
the functional data input of every scan flop and closes the test input of every
clock gate. In mode ``shift`` the scan enable is timed as an input, so that the
scan multiplexers, the clock-gate test pins and the shift paths all receive
setup and hold checks at 10,000 ps.

``rst_n`` of the top is asynchronous. It is bounded by a maximum delay of
500 ps and its hold check is cut. It clears the two-flop reset synchronizer,
the spine stage behind it and the 13 reset copies. Every one of these flops
but the synchronizer's first stage still has 0 at its data input when
``rst_n`` rises, so a release inside its recovery or removal window leaves it
at 0. The copies then release together on timed paths from the spine stage,
and each partition takes its copy as an ordinary synchronous input. The
net's buffers and the bound's slack are given in the top reset net record.

In mode ``func`` the top bounds ``scan_in`` and ``scan_out`` by a maximum
delay of 10,000 ps, one shift period, in place of their budgets. With the scan
enable at 0 no flop captures ``scan_in`` and nothing outside samples
``scan_out``. Their minimum delays of 0 keep the hold checks.

The driving cells can be left out by setting the Tcl variable
``port_drivers`` to 0 before the constraints are read. The timing views of the
partitions are written that way, because a driving cell on the clock port would
otherwise be counted into every arc of the view.

Partition budgets
-----------------

A partition's port delays count from the mean clock arrival at its own
registers, like the top's. The first budgets were estimated from the
distances of the first floorplan, before any layout. They were replaced once,
after the first flat timing run with extracted parasitics across both levels,
by the budgets below. The bank's budgets hold for all four bank instances.

Each budget is derived from the outside time that the flat layout gives at the
partition's pin. For an input, this is the arrival at the pin less the mean
clock arrival at the partition's registers. For an output, it is the period
plus that mean, less the setup uncertainty and the required time at the pin.
Both are the delay that the partition's constraint would have to state to
match the flat layout. For the bank, every group takes the worst of the four
instances. ``make port-budgets`` measures them at SS in mode ``func``, pin by
pin, and ``make port-slack`` gives each group's worst slack in the partition's
own layout.

The new budget is the outside time plus a margin, rounded up to 25 ps. The
margin covers what still moves before the final layout. The top is laid out
again around the partitions' new views, and the balanced clock tree moves each
partition against the top's registers (banks 0 and 2 by up to 35 ps, the pool
by 14 ps), which adds to the outside time of an output. A first trial with a
margin of 40 ps on every group put the pool's channel outputs 35 ps over their
new budget in the next top layout, whose wires to the pool's channel
registers had moved by 92 ps. The margin is therefore 100 ps. It is 50 ps
only on the three groups where the budget binds the partition's own timing
(the pool's operation lanes and both resets), because there a larger margin
would cost the partition more than the outside can move.

Rebudget record
---------------

The flat run is ``make port-budgets`` on the layout of commit 8904bdb, whose
levels had passed their sign-off runs. Times are in picoseconds. The flat slack
is the worst slack of a path through a pin of the group, at SS in mode
``func``. ``runs/rebudget.rst`` keeps the flat figures before and after the
change.

.. list-table:: Bank partition ``dir_bank``, worst of ``u_bank0`` to ``u_bank3``
   :header-rows: 1

   * - ports
     - old
     - flat outside time
     - set by
     - flat slack
     - new
     - reason
   * - ``rst_n``, ``bank_id`` in
     - 625
     - 515.9
     - ``u_bank3``
     - 192.4
     - 575
     - reset fanout binds the bank (64.7 ps of slack alone), margin 50 ps
   * - ``req_*``, ``rsp_credit``, ``snp_credit``, ``ack_*`` in
     - 625
     - 328.4
     - ``u_bank2``
     - 698.8
     - 450
     - margin 100 ps
   * - ``rsp_*``, ``vhit_*``, ``sched_*``, ``init_done``, ``snp_*``, ``mh_*`` out
     - 600
     - 269.8
     - ``u_bank2``
     - 751.9
     - 425
     - margin 100 ps and 35 ps for bank 2's clock
   * - ``pq_credit``, ``pr_*`` in
     - 750
     - 504.6
     - ``u_bank3``
     - 516.2
     - 625
     - margin 100 ps
   * - ``pq_*``, ``rcl_*`` out
     - 750
     - 686.0
     - ``u_bank3``
     - 294.9
     - 800
     - margin 100 ps; bank 2 (654.0 and 35 ps for its clock) gives the same
   * - ``scan_in``, ``scan_out`` in mode ``func``
     - 625, 600
     - none
     - 
     - 
     - unchanged
     - scan data is captured only in mode ``shift``, so no functional path
       uses these pins

.. list-table:: Pool partition ``dir_pool``
   :header-rows: 1

   * - ports
     - old
     - flat outside time
     - set by
     - flat slack
     - new
     - reason
   * - ``rst_n`` in
     - 625
     - 505.8
     - ``u_pool``
     - 233.3
     - 575
     - reset fanout binds the pool (95.8 ps of slack alone), margin 50 ps
   * - ``req_*``, ``snp_credit``, ``ack_*`` in
     - 625
     - 227.7
     - ``u_pool``
     - 793.5
     - 350
     - margin 100 ps
   * - ``rsp_*``, ``snp_*``, ``pool_hold``, ``init_done`` out
     - 600
     - 143.1
     - ``u_pool``
     - 834.2
     - 275
     - margin 100 ps and 14 ps for the pool's clock
   * - ``rcl_*`` in
     - 625
     - 485.2
     - ``u_pool``
     - 576.1
     - 600
     - margin 100 ps
   * - ``pr_*`` out
     - 600
     - 310.6
     - ``u_pool``
     - 662.5
     - 425
     - margin 100 ps and 14 ps for the pool's clock
   * - ``pq0_*``, ``pq1_*`` in
     - 1,000
     - 912.9
     - ``u_pool``
     - 129.9
     - 975
     - the budget, not the wire, binds the pool here (19.6 ps of slack
       alone), margin 50 ps
   * - ``vrsp_*`` out
     - 675
     - 748.6
     - ``u_pool``
     - 261.9
     - 875
     - the outside needed 74 ps more than its budget, margin 100 ps and
       14 ps for the pool's clock
   * - ``scan_in``, ``scan_out`` in mode ``func``
     - 625, 600
     - none
     - 
     - 
     - unchanged
     - scan data is captured only in mode ``shift``

Every input and output keeps a minimum delay of 0, which is unchanged. It
keeps the hold check at each port and asks more of the partition than the
flat layout, whose earliest boundary arrival at FF leaves at least 38 ps of
hold slack.

The top of release 1.0.1 (commit dfb1719) was laid out around the same
budgets, and one outside time of its flat run lay over its budget: the relay's
buffers took each bank's ``pq_valid`` into their write enables, and
``u_bank3``'s needed 824.7 ps against the 800 ps of the bank's pool outputs.
From commit 5301d86 each bank's ``pq_valid`` and ``pq_data`` load only a
register beside the relay and the one gate that marks a due add-sharer, and
``make port-budgets`` holds every functional pin of every context against its
group's budget, read from the partition's constraints, and fails on one over
it. The scan groups are left out of that comparison, because scan data is
captured in mode ``shift`` only and the top times the scan ports there. On
the top of release 1.1 (run record ``whole_signoff``, commit d241c2b) every
pin is within its budget; the nearest are the pool's ``pr_data`` at
415.8 ps against 425 and ``vrsp_valid`` at 863.2 ps against 875, and the
bank's pool outputs need at most 598.3 ps. The budgets were not changed.

The flow times the top through the partitions' views, which give each
partition's delays as laid out, so its repairs could spend on the top's side
what a partition left unused. With the spine lowered to 58.05 and 50.22 um
the flat layout then missed the pool's ``pr_data`` budget by up to 210 ps
while every flat path met. From release 1.2 the repairs after the clock tree
and on the global routes bound each pin of the pool's channel, relay, lane and
vector groups and of the banks' pool groups by its budget: an input must
arrive by its budget after the partition's register mean, and the paths from
an output may take only its budget (``set_max_delay`` in the flow's session
alone, ``apply_partition_budgets`` in ``flow/partition_clocks.tcl``). These
bounds are not part of any constraint set, and sign-off never sees them. On
the top of release 1.2 (run record ``whole_signoff``, commit 9bd1083) every
pin is within its budget; the nearest are the pool's lane inputs at 897.6 ps
against 975 and ``pr_data`` at 376.3 ps against 425.

Budgets by level
----------------

.. list-table:: Bank partition ``dir_bank``
   :header-rows: 1

   * - ports
     - func input
     - func output
   * - ``rst_n``, ``bank_id``
     - 575
     -
   * - ``req_*``, ``rsp_credit``, ``snp_credit``, ``ack_*``
     - 450
     -
   * - ``rsp_*``, ``vhit_*``, ``sched_*``, ``init_done``, ``snp_*``, ``mh_*``
     -
     - 425
   * - ``pq_credit``, ``pr_*``
     - 625
     -
   * - ``pq_*``, ``rcl_*``
     -
     - 800
   * - ``scan_in``, ``scan_out``
     - 625
     - 600

.. list-table:: Pool partition ``dir_pool``
   :header-rows: 1

   * - ports
     - func input
     - func output
   * - ``rst_n``
     - 575
     -
   * - ``req_*``, ``snp_credit``, ``ack_*``
     - 350
     -
   * - ``rsp_*``, ``snp_*``, ``pool_hold``, ``init_done``
     -
     - 275
   * - ``rcl_*``
     - 600
     -
   * - ``pq0_*``, ``pq1_*``
     - 975
     -
   * - ``pr_*``
     -
     - 425
   * - ``vrsp_*``
     -
     - 875
   * - ``scan_in``, ``scan_out``
     - 625
     - 600

The strap ``bank_id`` and the scan ports take the budgets of their group in
mode ``func`` as well.

The top takes the specification's budgets for its ports by edge: request
inputs and response credits 500 ps, response outputs and request credits
550 ps, acknowledgment inputs and snoop credits 600 ps, snoop outputs and the
acknowledgment credit 650 ps, and miss hints 450 ps. Its scan ports stand on
the west edge. In mode ``func`` they carry no data and take the 10,000 ps
bound given above. The top's constraints say nothing of
the partitions' pins, which are timed by the partitions' own Liberty views.

Mode shift
----------

All functional ports keep their ``func`` delays, which the 10,000 ps period
covers many times over. The scan ports get the budgets below, which leave
each chain several nanoseconds between the ports and the first and last flop.

.. list-table::
   :header-rows: 1

   * - level
     - ``scan_en``, ``scan_in``
     - ``scan_out``
   * - top
     - 2,000
     - 2,000
   * - partitions
     - 4,000
     - 4,000
