SRAM clock pins on the register tree
====================================

The clock tree stage takes the SRAM clock pins off the clock net before the
tree is built and joins them to the register tree afterwards, so that the tree
builder does not put the SRAMs on a branch of their own. In the first pool
run each SRAM was joined to the nearest leaf net that drives registers. Two
SRAMs landed on one ``BUFx4`` leaf, whose load rose to 56 fF, and the SRAMs
were clocked about 100 ps after the registers at the slow corner::

    clkbuf_leaf_119_clk/Y (BUFx4_ASAP7_75t_L)   8   56.55  189.02  106.61  263.13
    u_sram3.u_macro/clk (fakeram_256x64)                149.01   24.18  287.32

The read path from the SRAM to the queue registers is the pool's longest, so a
late SRAM clock is lost from it. Each SRAM now gets a ``BUFx8`` leaf of its
own at its clock pin, fed from the net that feeds the nearest leaf buffer of
the same clock net, behind the same gating. The SRAM is then one leaf buffer
from that net, as the registers are.

.. list-table:: Pool after the clock tree, slow corner, placement estimates
   :header-rows: 1

   * - SRAM clock
     - latest SRAM clock arrival
     - mean register arrival
     - setup WNS
   * - on the nearest register leaf
     - 287 ps
     - 183 ps
     - +26.8 ps
   * - on a leaf of its own
     - 221 ps
     - 183 ps
     - +35.5 ps

The bank's four SRAMs had been on four different leaves and were not late in
the first run. They take the same leaf buffers since.
