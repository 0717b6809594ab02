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
500 ps and its hold check is cut. It enters only the two-flop reset
synchronizer, whose output reaches the partitions as an ordinary synchronous
input.

The driving cells can be left out by setting the Tcl variable
``port_drivers`` to 0 before the constraints are read. The timing views of the
partitions are written that way, because a driving cell on the clock port would
otherwise be counted into every arc of the view.

Timing figures used below
-------------------------

The figures come from the slow corner of the LVT cell library (SS, 0.63 V,
100 C) and from the kit's layer resistance and capacitance. They were measured
with the static timer on a two-register path.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - clock to output, ``DFFHQNx1``
     - 49 ps
   * - setup, ``DFFHQNx1``
     - 16 ps
   * - ``BUFx4`` delay
     - 27 ps plus 1.28 ps/fF of load
   * - mean signal wire (M2 to M7)
     - 32 ohm/um, 0.173 fF/um
   * - M7 wire
     - 12.5 ohm/um, 0.147 fF/um

A wire that is buffered at the best spacing costs the buffer's delay and the
distributed wire delay of each segment. With the mean signal layers the best
spacing is about 100 um and the delay is 0.80 ps/um. On M7 the spacing is
about 175 um and the delay is 0.52 ps/um. With the 5% late derate these become
0.84 ps/um and 0.55 ps/um. The budgets below use 0.84 ps/um for every wire,
because the router may put any segment on the lower layers.

Distances
---------

The outline figures are those of the floorplan: banks of 115 by 110 um, a pool
of 95 by 95 um, a spine about 30 um high and channels of at most 12 um between
partitions. The top places one channel register stage next to each partition
for every signal except the pool port of the banks and the vector-mode
responses of the pool.

.. list-table::
   :header-rows: 1

   * - path
     - length
     - reason
   * - channel register to a partition pin
     - 52 um
     - 12 um across the channel and 40 um along the port edge
   * - partition pin to its port register, inside
     - 30 um
     - the registers stand in the strip along the port edge
   * - bank pool port to the pool relay
     - 300 um
     - bank 3 sits at the east end of the south arm, the relay above the pool
       at the west end; bank 1 reaches the relay over bank 0 in about 200 um
   * - pool output to the response merge
     - 52 um
     - the merge sits in the spine above the pool

Every context of the bank sees the same distances except the pool port, whose
length differs by instance. The longest context, bank 3, sets its budget for
all four.

Derivation of the partition budgets
-----------------------------------

A boundary path runs from a register on one side to a register on the other,
and has 1,250 - 35 = 1,215 ps. Each side needs its own delay. What is left is
shared equally, and the port delay is the outside's need plus half of the
spare, rounded to 25 ps. The outside need of an input is the launching
register's clock to output and the wire. The inside need of an input is the
wire to the port register and its setup. For an output the two are reversed.
Cell delays carry the 5% derate.

.. list-table::
   :header-rows: 1

   * - interface
     - outside need
     - inside need
     - spare
     - budget
   * - bank and pool inputs from channel registers
     - 51 + 44 = 95
     - 25 + 17 = 42
     - 1,078
     - input 625
   * - bank and pool outputs to channel registers
     - 44 + 17 = 61
     - 51 + 25 = 76
     - 1,078
     - output 600
   * - bank pool port in (``pq_credit``, ``pr_*``)
     - 51 + 252 = 303
     - 42
     - 870
     - input 750
   * - bank pool port out (``pq_*``, ``rcl_*``)
     - 252 + 105 + 17 = 374
     - 76
     - 765
     - output 750
   * - pool relay register inputs (``rcl_*``)
     - 95
     - 42
     - 1,078
     - input 625
   * - pool operation lanes (``pq0_*``, ``pq1_*``)
     - 780 + 44 = 824
     - 42
     - 349
     - input 1,000
   * - pool vector responses (``vrsp_*``)
     - 44 + 158 + 17 = 219
     - 76
     - 920
     - output 675

A bank operation is written into the relay's buffer for its bank, which
takes about four gate levels (105 ps) behind the wire. The relay chooses the
two operation lanes to the pool from the heads of these buffers and the room
in the merge's vector queues, after its registers. The first synthesis of the
top puts the latest lane bit at 743 ps after the clock edge, 780 ps with the
derate, so the lanes are the pool's only inputs that arrive late. The response merge
chooses among the bank channels and the two vector lanes before the port
register, which takes about six gate levels (158 ps). The bank pool-port input
comes to 738 ps and is rounded up to 750 ps to match the output. The inside of
every partition keeps several hundred picoseconds, because its ports are
registered at the pin and are not expected to bind.

The strap ``bank_id``, the synchronized ``rst_n`` and the scan chains take the
channel budgets in mode ``func``.

Budgets by level
----------------

.. list-table:: Bank partition ``dir_bank``
   :header-rows: 1

   * - ports
     - func input
     - func output
   * - ``rst_n``, ``bank_id``
     - 625
     -
   * - ``req_*``, ``rsp_credit``, ``snp_credit``, ``ack_*``
     - 625
     -
   * - ``rsp_*``, ``vhit_*``, ``sched_*``, ``init_done``, ``snp_*``, ``mh_*``
     -
     - 600
   * - ``pq_credit``, ``pr_*``
     - 750
     -
   * - ``pq_*``, ``rcl_*``
     -
     - 750
   * - ``scan_in``, ``scan_out``
     - 625
     - 600

.. list-table:: Pool partition ``dir_pool``
   :header-rows: 1

   * - ports
     - func input
     - func output
   * - ``rst_n``, ``req_*``, ``snp_credit``, ``ack_*``
     - 625
     -
   * - ``rsp_*``, ``snp_*``, ``pool_hold``, ``init_done``
     -
     - 600
   * - ``rcl_*``
     - 625
     -
   * - ``pq0_*``, ``pq1_*``
     - 1,000
     -
   * - ``pr_*``
     -
     - 600
   * - ``vrsp_*``
     -
     - 675
   * - ``scan_in``, ``scan_out``
     - 625
     - 600

The top takes the specification's budgets for its ports by edge: request
inputs and response credits 500 ps, response outputs and request credits
550 ps, acknowledgment inputs and snoop credits 600 ps, snoop outputs and the
acknowledgment credit 650 ps, and miss hints 450 ps. Its scan ports take the
south-edge budgets in mode ``func``. A partition's chain runs from its own scan
ports straight to the top's, over at most 262 um from bank 1 to the south edge
(220 ps), which leaves both the partition's clock to output and its input setup
inside the period. The top's constraints say
nothing of the partitions' pins, which are timed by the partitions' own
Liberty views.

Mode shift
----------

All functional ports keep their ``func`` delays, which the 10,000 ps period
covers many times over. The scan ports get the budgets below. A top scan input
reaches the farthest partition pin, bank 1, over about 400 um, which is 336 ps.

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

Rebudget record
---------------

The budgets above are changed once, after the first flat timing run with
extracted parasitics across both levels. Each changed budget is recorded with
the flat slack behind it, and the design is then closed with the new budgets.

+-------+-------+------------+------------+------------+
| level | ports | old budget | flat slack | new budget |
+=======+=======+============+============+============+
|       |       |            |            |            |
+-------+-------+------------+------------+------------+
