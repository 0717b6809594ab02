Partition supply grid
=====================

The first placement of the bank with the stock strap pitch (M5 and M6 every
5.4 um) dropped 1.88 % on VDD, against the partition's share of 1 %. The
drop analysis of the placed bank put the worst cells in the channel between
the first pair of SRAMs::

    ['_36450_', 'VDD', 'M1', '37.3410', '12.1500', '0.618136']
    Worstcase IR drop: 1.19e-02 V
    Percentage drop  : 1.88 %

The channel rows are only 16 um long, between halos, so few M5 straps cross
them, and the compare logic there switches every lookup. The M5 pitch was
halved to 2.7 um in both partitions, which costs one M5 track in 28 more.
The pool, which had dropped 2.20 % and 2.54 % at the stock pitch once its
complete RTL was placed, took the same pitch.

.. list-table::
   :header-rows: 1

   * - run
     - M5 pitch
     - power
     - VDD drop
     - VSS drop
     - setup WNS
   * - bank, first
     - 5.4 um
     - 23.5 mW
     - 1.88 %
     - 1.81 %
     - +72.7 ps
   * - bank
     - 2.7 um
     - 23.5 mW
     - 0.84 %
     - 0.67 %
     - +63.9 ps
   * - pool, first
     - 5.4 um
     - 22.0 mW
     - 2.20 %
     - 2.54 %
     - +59.2 ps
   * - pool
     - 2.7 um
     - 22.0 mW
     - 0.53 %
     - 0.59 %
     - +67.1 ps

These are the flow's own estimates at placement: slow-corner libraries, the
analysis's default activity, the SRAMs at their stated power and the grid fed
over every M6 strap. Sign-off's drop at its own corner and activity was not
run. Both bank runs lifted the chain limit to 600, which the bank's present
ten chains need (see the record of the chain count).
