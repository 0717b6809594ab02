Top clock tree against the partitions
=====================================

At the top each partition's clock pin is a sink of the tree, and the
partition's registers are clocked one view insertion delay after it (about
223 ps for a bank and 171 ps for the pool at SS). The clock report of the
routed top put banks 0 and 2 about 35 ps and bank 1 about 24 ps before the
top's own registers, and bank 3 4 ps after them:

.. code-block:: text

   group            registers srams      min     mean      max   spread   offset clock pin   inside
   betelgeuse_dir        7316     0    403.5    429.7    482.6     79.1        -         -        -
   u_bank0               4417     4    384.9    394.4    409.7     24.9    -35.3     171.5    222.9
   u_bank2               4417     4    384.7    394.2    409.5     24.9    -35.5     169.2    225.0
   u_bank3               4417     4    424.4    433.9    449.2     24.9     +4.2     208.8    225.1

Cause
-----

Three effects add up. The first is the target that the tree builder gives a
partition's pin. A view's clock tree paths are those of the partition's
earliest and latest register, and the builder balances the pin against the
late one alone. At the pins' slew at SS these are 207 and 242 ps for a bank,
149 and 192 ps for the pool, while the registers' mean lies about 223 and
171 ps behind the pin. A pin that the builder thinks balanced therefore
leaves a bank about 19 ps and the pool about 21 ps early. This was shown in a scratch session
of the clock stage on the top's placed database, with copies of the views.
With the early path replaced by the late one, the builder built the same
tree to the last buffer. With the late path replaced by the early one, it
built another tree, in which the partitions' registers came 20 to 69 ps
later against the top's.

The second is the builder's own spread over the five pins. Each pin has a
leaf buffer of its own with no register on it. Banks 0 and 1 hang on
``clkbuf_2_0__f_clk`` beside the branch of 5,358 top registers. Banks 2 and 3
and the pool's branch (``clkbuf_3_1__f_clk``, shared with 1,958 top
registers) hang on ``clkbuf_2_1__f_clk``. Bank 3's leaf stands 118 um from
that buffer, at the far end of the spine, which makes it the latest of the
banks. At the clock stage, on estimated wires, the partitions lay from 33 ps
before to 5 ps before the top's registers, bank 3 the latest.

The third is routing. The placement estimate overstates the long upper clock
nets, so the pins of banks 0 to 2 came 13 to 18 ps earlier once routed, the
top's register mean only 5 ps earlier. ``clknet_2_1__f_clk`` was routed over
254 um, where a star from its driver measures 155 um, climbing to y 176.7 um
on M6 and M7 round the spine's congestion. That added 16 and 19 ps of wire
to bank 3's leaf and to the pool's branch, and moved bank 3 from 5 ps early
to 4 ps late.

.. list-table:: Midway arrival along the clock path at SS in ps, routed (estimated at the clock stage), layout before the change
   :header-rows: 1

   * - stage
     - ``u_bank0``
     - ``u_bank3``
     - ``u_pool``
   * - ``clkbuf_1_0_0_clk`` out
     - 84.2 (92.0)
     - 84.2 (92.0)
     - 84.2 (92.0)
   * - level 2 buffer out
     - 123.1 (133.2)
     - 128.7 (140.9)
     - 128.7 (140.9)
   * - next buffer in
     - 130.6 (141.3)
     - 162.1 (158.7)
     - 150.8 (144.2)
   * - leaf buffer out
     - 171.6 (183.9)
     - 208.8 (198.5)
     - 245.5 (225.2)
   * - partition clock pin
     - 173.6 (188.5)
     - 213.2 (207.0)
     - 249.6 (233.1)

Fix
---

The top's clock stage balances the pins once the tree is built and before
timing is repaired (``flow/partition_clocks.tcl``, sourced by the top's
settings). For each partition instance it measures, at SS and FF on
placement estimates, the pin's midway arrival plus the register mean that
the partition's view log claims, moved by the change of the view's clock
tree paths at the pin's slew, against the mean of the top's registers. It
then tries a ``BUFx2`` and a ``BUFx4`` ahead of the pin and keeps the one
that brings the worse corner nearest, as long as one gains more than 0.5 ps,
at most six in a row. The inserted buffers are marked don't-touch. The clock
stage calls the step as ``after_clock_tree``, which only the top's settings
define. The
clock report's limit is now 20 ps, half the tree's skew limit. The stage's
log gives:

.. code-block:: text

   partition clocks: register mean SS 434.7, FF 258.3
   partition clocks: u_bank0 clkdelay_u_bank07231 BUFx2_ASAP7_75t_L, SS pin 210.2 inside 219.1 offset -5.3, FF pin 128.3 inside 132.8 offset +2.8
   partition clocks: u_bank1 before, SS pin 204.5 inside 221.6 offset -8.6, FF pin 134.7 inside 134.8 offset +11.2
   partition clocks: u_bank2 clkdelay_u_bank27238 BUFx4_ASAP7_75t_L, SS pin 211.0 inside 217.9 offset -5.9, FF pin 128.8 inside 132.3 offset +2.9
   partition clocks: u_bank3 before, SS pin 207.0 inside 222.7 offset -5.0, FF pin 136.3 inside 135.7 offset +13.7
   partition clocks: u_pool clkdelay_u_pool7245 BUFx2_ASAP7_75t_L, SS pin 262.3 inside 170.9 offset -1.5, FF pin 157.0 inside 100.7 offset -0.5

Banks 1 and 3 get no buffer, since one would put them over 20 ps late at FF.
Their pins sit behind long wires, whose delay does not shrink at FF, so they
lie about 20 ps later against the top's registers at FF than at SS.

Results
-------

Offsets are the clock report's (flat netlists, extracted wires), in ps at SS
/ FF. The top's own figures are those of its final stage on the views.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``u_bank0`` offset
     - -35.3 / -15.2
     - -7.0 / +2.1
   * - ``u_bank1`` offset
     - -23.5 / -0.7
     - -17.1 / +4.7
   * - ``u_bank2`` offset
     - -35.5 / -17.8
     - -1.8 / +4.3
   * - ``u_bank3`` offset
     - +4.2 / +21.2
     - -8.1 / +10.5
   * - ``u_pool`` offset
     - -14.2 / +1.4
     - +10.4 / +5.7
   * - top's register mean
     - 429.7 / 255.9
     - 422.7 / 249.5
   * - insertion delay, mean of all registers
     - 414.1 / 254.4
     - 419.6 / 253.6
   * - skew over all registers and SRAM clock pins
     - 98.0 / 61.0
     - 60.3 / 37.5
   * - top setup WNS at SS
     - +30.5
     - +112.9
   * - top hold WNS at SS / FF
     - +62.9 / +23.1
     - +57.1 / +22.1
   * - flat worst setup at SS, hold at SS / FF
     - +48.6, +56.5 / +20.6
     - +48.5, +56.5 / +20.6
   * - top's standard cells
     - 45,585
     - 43,581

.. list-table:: Flat timing of mode func per context after the change, in ps (before in brackets); tag is an estimate
   :header-rows: 1

   * - context
     - setup SS into / out
     - hold SS into / out
     - hold FF into / out
     - tag compare and hit select, setup SS
   * - ``u_bank0``
     - 441.8 / 501.9 (489.0 / 543.2)
     - 89.6 / 111.5 (107.6 / 100.6)
     - 32.3 / 47.5 (44.8 / 43.9)
     - 309.2 (309.2)
   * - ``u_bank1``
     - 200.1 / 408.6 (214.4 / 411.2)
     - 177.5 / 106.1 (175.9 / 106.1)
     - 66.7 / 45.9 (66.5 / 43.0)
     - 309.2 (309.2)
   * - ``u_bank2``
     - 390.1 / 340.0 (363.8 / 371.8)
     - 198.4 / 138.5 (247.8 / 143.4)
     - 80.2 / 62.8 (116.1 / 54.6)
     - 309.2 (309.2)
   * - ``u_bank3``
     - 215.2 / 319.1 (196.1 / 294.9)
     - 193.9 / 86.8 (195.8 / 93.8)
     - 71.9 / 42.6 (75.3 / 45.3)
     - 309.2 (309.2)
   * - ``u_pool``
     - 111.9 / 226.5 (133.6 / 261.9)
     - 146.9 / 107.3 (165.6 / 91.8)
     - 55.8 / 43.2 (54.4 / 44.7)
     - -

The tag compare figure is the worst setup path from the read data of the
bank's ``fakeram_256x128`` SRAMs to the hit registers (``set_hit*``,
``op_vector_read``), with the bank's 10 % SRAM derate on a typical SRAM view,
so it is an estimate. It does not move with the top's tree, since both ends
lie inside the bank. Across the boundary at SS at least 111.9 ps of setup
are left (133.6 before), on the pool's input from the relay's read pointer,
and 86.8 ps of hold (91.8 before), on bank 3's output to its channel.

Runs
----

The figures before are those of the routed top in the build folder at commit
9c44f83. After the change the top was laid out again from its synthesized
netlist at commit 9c44f83, on the routed partitions of the build folder,
which were not laid out again (every partition target held with ``-o``)::

    make THREADS=4 -o ... build/betelgeuse_dir/final.odb
    make THREADS=4 -o ... clock-report
    make THREADS=4 -o ... clock-report-case
    make THREADS=4 -o ... flat-timing
    make THREADS=4 -o ... flat-timing-case
    make THREADS=4 -o ... layout-check-betelgeuse_dir

Each passed: ``clock report: PASS``, ``clock report: both bad cases are
rejected``, ``flat timing: every slack met``, ``flat timing: the bad case is
rejected``, and the layout check. The flat timing's new lines were also run
on the netlist and extracted wires of the layout before, which gave the
figures in brackets, and once with hit registers that the read data does not
reach, which failed with ``no path`` for every bank.

A first version measured the inside delay as the midpoint of the view's
early and late clock tree paths, which lies 3 to 4 ps after the register
mean, let the step resize the leaf buffer too, and bounded the routed length
of the clock nets on the pins' way. It left bank 1 at -24.7 ps at SS, and the
report failed. With the view log's register mean bank 1 passed, but bank 3
came to -16.7 ps after its leaf buffer was made larger. Without the bound
the balanced tree routed ``clknet_2_1__f_clk`` over 188 um and every offset
passed, so the bound and the resizing were dropped. The estimate at the
clock stage still differs from the routed tree by -9 to +12 ps a partition,
and bank 1 passes at SS with 2.9 ps to spare. The whole sign-off run, the
scan shift simulation and the reset check were not run on this layout.

With the rebudgeted partitions
------------------------------

The same step on the top laid out around the partitions of the new budgets
(commit 388b17c with this step, ``make -j2 THREADS=4`` from synthesis in an
empty build folder) gave one ``BUFx4`` each to banks 0 and 2 and one
``BUFx2`` to the pool:

.. code-block:: text

   partition clocks: register mean SS 427.2, FF 255.0
   partition clocks: u_bank0 clkdelay_u_bank07280 BUFx4_ASAP7_75t_L, SS pin 215.5 inside 215.0 offset +3.3, FF pin 134.6 inside 126.8 offset +6.4
   partition clocks: u_bank1 before, SS pin 207.3 inside 213.7 offset -6.1, FF pin 138.2 inside 126.7 offset +9.9
   partition clocks: u_bank2 clkdelay_u_bank27287 BUFx4_ASAP7_75t_L, SS pin 218.5 inside 215.0 offset +6.3, FF pin 136.4 inside 126.8 offset +8.2
   partition clocks: u_bank3 before, SS pin 208.4 inside 212.5 offset -6.2, FF pin 139.1 inside 126.3 offset +10.3
   partition clocks: u_pool clkdelay_u_pool7294 BUFx2_ASAP7_75t_L, SS pin 269.1 inside 165.1 offset +7.0, FF pin 165.1 inside 97.3 offset +7.3

.. list-table:: Clock report of the routed layout, offsets in ps at SS / FF
   :header-rows: 1

   * - partition
     - at the clock stage
     - routed
   * - ``u_bank0``
     - +3.3 / +6.4
     - +6.1 / +8.5
   * - ``u_bank1``
     - -6.1 / +9.9
     - -6.8 / +9.8
   * - ``u_bank2``
     - +6.3 / +8.2
     - +4.5 / +6.2
   * - ``u_bank3``
     - -6.2 / +10.3
     - -8.8 / +9.1
   * - ``u_pool``
     - +7.0 / +7.3
     - +19.8 / +16.2

The report passes, but the pool keeps only 0.2 ps of the 20 ps at SS. Its
clock pin came 5.2 ps earlier once routed, where the top's register mean came
15.6 ps earlier, so the routed branch to the pool is longer than the estimate
at the clock stage. The step cannot see that difference, and a buffer less
would have left the pool about 11 ps early. The offset costs no timing. The
flat run on this layout keeps at least 87.8 ps of setup at SS (the pool's
operation lanes) and 40.5 ps of hold at FF (into bank 0) on every path that
crosses a partition's edge, in every context (run record "Rebudget of the
partitions"). Insertion delay is 414.4 ps at SS and 250.9 ps at FF, and the
skew over all registers and SRAM clock pins 67.3 and 46.4 ps.

