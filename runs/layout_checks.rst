Checks of the routed levels
===========================

The project's own checks were run on the routed layouts of commit 8904bdb
(partitions unchanged since commit 7bb0273), each with the bad case that it
must reject. The sign-off command's checks are recorded apart.

Scan shift
----------

``make scan-shift`` builds each level's routed netlist in Verilator with cell
models read from the typical Liberty files, holds ``scan_en`` at 1 and shifts
a pattern of 0011 with a marker of the chain's own number into every chain at
once, for the longest chain and 84 cycles more. Every scan output must repeat
its input after exactly the listed length, inverted when the chain has an odd
number of stages. The top's 84 chains run through its own ports, the lowest
56 through the four banks and the next 12 through the pool.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - lengths
     - result
   * - ``dir_bank``
     - 14
     - 315 and 316
     - 14 pass
   * - ``dir_pool``
     - 12
     - 455 and 456
     - 12 pass
   * - ``betelgeuse_dir``
     - 84
     - 315 to 457
     - 84 pass

In the bad case the scan inputs of flop 50 of chain 5 and flop 200 of chain 6
of the bank were swapped::

    chain   5  listed  316  measured    none  non-inverting  FAIL  first wrong bit at cycle 317, 35 wrong
    chain   6  listed  315  measured    none  inverting      FAIL  first wrong bit at cycle 315, 78 wrong

Reset of the control outputs
----------------------------

``make xcheck`` runs the top's RTL in the four-state simulator from power-up
with every register unknown, 20 cycles of reset and 900 after it, with seven
requests and an acknowledged snoop. The credits, valids and scan outputs must
be known in every cycle after reset, and each data output whenever its valid
is high::

    xcheck: 20 cycles of reset and 900 after it, 7 responses, 1 snoops, 4 hints
    XCHECK PASS

With the acknowledgment credit count left out of the reset
(``tests/cases/top_ack_no_reset.sv``)::

    XCHECK FAIL: ack_credit is x at 32000 ps, cycle 5 after reset

Clock arrival across the levels
-------------------------------

``make clock-report`` loads the flat hierarchy with every level's extracted
wires, one corner a session, and each partition alone. A partition's register
mean may lie at most 40 ps, the tree's skew limit, from the top's own
registers, and its view's mean arrival must match its database within 5 ps.

.. list-table:: Register mean and spread at SS (ps), offset from the top's own registers
   :header-rows: 1

   * - group
     - registers
     - mean
     - spread
     - offset
   * - top's own
     - 7,316
     - 429.7
     - 79.1
     - 
   * - ``u_bank0``
     - 4,417
     - 394.4
     - 24.9
     - -35.3
   * - ``u_bank1``
     - 4,417
     - 406.3
     - 24.9
     - -23.5
   * - ``u_bank2``
     - 4,417
     - 394.2
     - 24.9
     - -35.5
   * - ``u_bank3``
     - 4,417
     - 433.9
     - 24.9
     - +4.2
   * - ``u_pool``
     - 5,466
     - 415.5
     - 31.2
     - -14.2

The whole design's insertion delay is 414.1 ps at SS and 254.4 ps at FF, its
skew 98.0 ps and 61.0 ps over 30,450 registers and 20 SRAM clock pins. The
partitions alone match their views to 0.1 ps (bank 213.0 ps, pool 158.6 ps at
SS). Bank 2 held 150 ps late at its clock root (``tests/cases/clock_late_bank2.sdc``)
and a bank timed at FF against its SS view were both rejected::

    FAIL SS u_bank2 register mean +105.0 ps from the betelgeuse_dir registers' mean, limit 40 ps
    FAIL SS dir_bank alone 130.1 ps against its view's 213.0 ps, tolerance 5 ps

Banks 0 and 2 sit 35 ps early against the top's registers, within the limit
but near it. The flat timing holds every boundary path with over 90 ps of
hold and 130 ps of setup at SS, so this costs nothing now.

SLVT share
----------

``make vt-report`` counts every level's standard cells by flavour in its
routed netlist (fill, decap, taps and SRAMs apart). No level uses SLVT: 0 of
27,632 cells in the bank, 0 of 34,692 in the pool, 0 of 39,966 in the top,
0 of 185,186 over the whole design with each partition once per instance. A
five-cell netlist with three SLVT cells was rejected at 60.0 %.

Not checked
-----------

The scan shift simulation runs the cells without delays, so it shows the
chains' order and connection, not their shift timing, which sign-off's mode
``shift`` covers. The reset check runs the RTL, not the netlist.
