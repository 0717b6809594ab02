Top supply grid
===============

The first top grid had M8 and M9 straps of 1.6 um every 50 um for each rail,
with the bumps on them. On scratch partitions of 25 mW per bank and 15 mW for
the pool, the drop estimate read 10.3 % on VDD::

    Total power      : 1.32e-01 W
    Worstcase IR drop: 6.51e-02 V
    Percentage drop  : 10.33 %

The straps were too far apart for current to spread from a bump to the
partitions' M6 pins. With the straps every 25 um for each rail, and the bumps
still on a 50 um grid on every other strap, the drop fell to 1.56 % and
2.00 %. With the real pool and bank abstracts the worst cells were then the
top's own, in the dispatch logic above the pool, where the spine's M5 straps
were 5.4 um apart as in the partitions' first grid. At 2.7 um the drop fell
within the top's share of 2 %.

The next top RTL (7,348 flops) with the bank at 25 mW read 2.34 % again, at
the bank partitions' supply node and at the east end of the channel between
banks 0 and 1. M7 straps every 5.4 um in place of 10.8 um, and M8 and M9
straps of 2.0 um (the layers' largest width) in place of 1.6 um, brought it
to 1.90 %. The denser M7 straps leave about 70 % of the M7 tracks over bank 0
to bank 1's signals, which need about a quarter of them.

A run in between read 7,740 %: the pattern ``u_bank*`` for the banks' power
also matched the registers of ``u_bank0_channel`` and its kind, and gave each
of them 25 mW. Macro power is now set on block instances only, and a pattern
that matches none stops the stage.

.. list-table::
   :header-rows: 1

   * - run
     - M8 and M9
     - top M5 (and M7)
     - partitions
     - VDD drop
     - VSS drop
   * - first
     - 50 um
     - 5.4 um
     - scratch
     - 10.33 %
     - 6.75 %
   * - denser straps
     - 25 um
     - 5.4 um
     - scratch
     - 1.56 %
     - 2.00 %
   * - real abstracts
     - 25 um
     - 5.4 um
     - placed bank and pool
     - 2.61 %
     - 2.43 %
   * - denser spine straps
     - 25 um
     - 2.7 um
     - placed bank and pool
     - 1.91 %
     - 1.94 %
   * - next RTL, bank at 25 mW
     - 25 um, 1.6 um wide
     - 2.7 um, M7 10.8 um
     - placed bank and pool
     - 2.34 %
     - 1.86 %
   * - denser M7
     - 25 um, 1.6 um wide
     - 2.7 um, M7 5.4 um
     - placed bank and pool
     - 2.04 %
     - 1.61 %
   * - wider M8 and M9
     - 25 um, 2.0 um wide
     - 2.7 um, M7 5.4 um
     - placed bank and pool
     - 1.90 %
     - 1.49 %

The analysis puts each partition's power at one node of its pins, so the
figure is an estimate. Sign-off's drop, with the bump sources that the pdn
stage writes, was not run.
