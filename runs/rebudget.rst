Rebudget of the partitions
==========================

The partitions' first port budgets were estimated from the distances of the
first floorplan. They were changed once, after the first flat timing run with
extracted parasitics across both levels, as the specification's partition
constraints ask. The new budgets and the reason for each are in the rebudget
record of the constraints document. This record keeps the measurements and
the flat figures before and after.

Measurement
-----------

``make port-budgets`` (``scripts/port_budget_report.tcl``) loads every
level's routed netlist with its extracted wires at SS, reads the top's
constraints of mode ``func`` with the tree built, and takes for every pin of
every partition instance the worst arrival and required time on the net just
inside the pin. It gives the outside time as the delay that the partition's
constraint would have to state: the arrival less the partition's register
mean for an input, and the period plus that mean, less the setup uncertainty
and the required time, for an output. ``make port-slack`` times each
partition alone with its own constraints and gives each group's worst
slack. The first ran on the layout of commit 8904bdb, whose three levels had
passed their whole sign-off runs; the second ran on its partitions with the
budgets of commit 9c44f83:

.. code-block:: text

   module   group   dir      delay context  at pin            slack context  at pin
   dir_bank channel input    328.4 u_bank2  snp_credit        698.8 u_bank2  snp_credit
   dir_bank channel output   269.8 u_bank2  mh_valid          751.9 u_bank2  rsp_data[23]
   dir_bank pool    input    504.6 u_bank3  pr_data[39]       516.2 u_bank3  pr_data[39]
   dir_bank pool    output   686.0 u_bank3  pq_valid          294.9 u_bank3  pq_data[44]
   dir_bank reset   input    515.9 u_bank3  rst_n             192.4 u_bank3  rst_n
   dir_pool lanes   input    912.9 u_pool   pq1_data[94]      129.9 u_pool   pq1_data[94]
   dir_pool vector  output   748.6 u_pool   vrsp_valid[0]     261.9 u_pool   vrsp_port[0]

   dir_bank reset    input   64.7  rst_n -> u_output.pq_data[20]$_SDFFE_PP0P_/D
   dir_pool lanes    input   19.6  pq1_data[67] -> op_q[166]$_SDFF_PP0_/D

Two findings decided the change. The pool's operation lanes arrive 87 ps
before their budget of 1,000 ps, and the pool alone kept only 19.6 ps on
them, so the budget and not the wire bound the pool there. The pool's vector
responses were needed 74 ps earlier than their budget of 675 ps assumed, which
the flat run covered with 261.9 ps of slack but the pool's own closure never
saw. Every other group kept several hundred picoseconds in the flat run.

A first trial gave every group a margin of 40 ps. Its partitions were laid
out, and the top laid out again around them, and its flat run put the pool's
channel outputs at 234.8 ps against their new budget of 200 ps: the top's
wires from the pool to its channel registers had moved by 92 ps between the
two top layouts. The margin was therefore raised to 100 ps, and kept at 50 ps
on the pool's lanes and both resets, where the budget binds the partition.
The trial's budgets were never committed.

Closure with the new budgets
----------------------------

The layout of commit 9ac64fa was built from an empty build folder
(``make -j2 THREADS=4``), with the new budgets and the top's clock step of the
run record "Top clock tree against the partitions". Every outside time lies
within its new budget:

.. list-table:: Outside time of the final layout against the new budget, ps
   :header-rows: 1

   * - group
     - new budget
     - outside time
     - set by
     - flat slack
   * - bank ``rst_n``, ``bank_id`` in
     - 575
     - 338.1
     - ``u_bank1``
     - 328.5
   * - bank channel in
     - 450
     - 274.0
     - ``u_bank1``
     - 749.2
   * - bank channel out
     - 425
     - 253.7
     - ``u_bank2``
     - 748.6
   * - bank pool port in
     - 625
     - 561.9
     - ``u_bank3``
     - 459.1
   * - bank pool port out
     - 800
     - 722.4
     - ``u_bank2``
     - 282.0
   * - pool ``rst_n`` in
     - 575
     - 359.1
     - ``u_pool``
     - 320.4
   * - pool channel in
     - 350
     - 191.8
     - ``u_pool``
     - 849.6
   * - pool channel out
     - 275
     - 127.2
     - ``u_pool``
     - 810.0
   * - pool ``rcl_*`` in
     - 600
     - 426.8
     - ``u_pool``
     - 622.3
   * - pool ``pr_*`` out
     - 425
     - 384.6
     - ``u_pool``
     - 627.9
   * - pool lanes in
     - 975
     - 944.0
     - ``u_pool``
     - 87.8
   * - pool ``vrsp_*`` out
     - 875
     - 808.3
     - ``u_pool``
     - 238.8

The pool alone now keeps 25.7 ps on its lanes (``make port-slack``) and the
bank 66.4 ps on its reset. The lanes still hold the pool's worst setup path,
at 28.6 ps in the flow's final report against 16.7 ps before.

Flat figures before and after
-----------------------------

``make flat-timing``, mode ``func``, slack in ps. Setup is at SS, hold at SS
and FF. Before is the layout of commit 8904bdb, after the layout of commit
9ac64fa. The tag column is the worst read of the bank's tag SRAM through tag
compare and hit select, an estimate on the typical SRAM view with its 10 %
derate.

.. list-table::
   :header-rows: 1

   * - context
     - setup into
     - setup out
     - hold SS into / out
     - hold FF into / out
     - tag
   * - ``u_bank0`` before
     - 489.0
     - 543.2
     - 107.6 / 100.6
     - 44.8 / 43.9
     - 309.2
   * - ``u_bank0`` after
     - 353.3
     - 462.2
     - 97.8 / 108.1
     - 40.5 / 46.7
     - 291.8
   * - ``u_bank1`` before
     - 214.4
     - 411.2
     - 175.9 / 106.1
     - 66.5 / 43.0
     - 309.2
   * - ``u_bank1`` after
     - 328.5
     - 424.2
     - 159.8 / 117.1
     - 64.2 / 49.0
     - 291.8
   * - ``u_bank2`` before
     - 363.8
     - 371.8
     - 247.8 / 143.4
     - 116.1 / 54.6
     - 309.2
   * - ``u_bank2`` after
     - 442.7
     - 282.0
     - 176.8 / 127.8
     - 65.8 / 59.8
     - 291.8
   * - ``u_bank3`` before
     - 196.1
     - 294.9
     - 195.8 / 93.8
     - 75.3 / 45.3
     - 309.2
   * - ``u_bank3`` after
     - 345.2
     - 298.3
     - 188.1 / 102.6
     - 68.6 / 51.8
     - 291.8
   * - ``u_pool`` before
     - 133.6
     - 261.9
     - 165.6 / 91.8
     - 54.4 / 44.7
     - 
   * - ``u_pool`` after
     - 87.8
     - 241.7
     - 132.6 / 91.0
     - 45.0 / 40.8
     - 

Inside the partitions the worst setup at SS rose from 73.3 to 73.9 ps in the
banks and from 48.6 to 55.9 ps in the pool, which is also the worst setup of
the whole design. The worst hold at FF is 20.4 ps (20.6 before), inside the
pool. Mode ``shift`` meets with at least 106.1 ps of setup, on the top's
reset synchronizer.

The pool's input setup fell from 133.6 to 87.8 ps. The lanes now take 975 ps
of their cycle outside and arrive at 944.0 ps, and the pool's clock came
31 ps later with the balanced tree, which shortens every input's time. The
bank's tag compare lost 17 ps in its new layout and keeps 291.8 ps.

The whole sign-off runs of the three levels on these budgets are recorded in
the run record "Whole sign-off runs".
