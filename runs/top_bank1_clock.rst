Clock path to bank 1's channel registers
========================================

Bank 1's 271 channel registers lie in the channel between banks 0 and 1,
which the clock reaches only over bank 0. Their fence covered the whole
channel, and the placer closes a fence to every other cell, so the tree
builder could not place a buffer near them. Their leaf buffers were legalized
into the spine below bank 0, and each drove its registers over about 130 um
of wire. In the tree of commit c9bc198 the leaf of ``spine_snp_data[77]`` was
a ``BUFx8`` at (139.4, 238.1) um driving 13 registers at y 367 to 372 um.
Those registers were clocked up to 519 ps at SS, against a mean of 404 ps over
the top's registers, with 278 ps of slew at a clock pin.

The fence of bank 1's channel registers is now a band of 4.32 um along bank
1's port edge, like the other channels' bands, and the south 5.1 um of the
channel is open. The tree builder places the leaf buffers and the two levels
above them there, at y 371.8 um, and a ``BUFx12`` in the spine at (40.5,
233.6) um drives the one net that crosses bank 0 to a ``BUFx4`` in the
channel. No trunk of its own is needed.

.. list-table:: Clock arrival at bank 1's channel registers, SS, estimated wires after the tree
   :header-rows: 1

   * - figure
     - commit c9bc198
     - this layout
   * - top's mean arrival at its registers
     - 404 ps
     - 451 ps
   * - bank 1's channel registers, latest
     - 519 ps (derated)
     - 464 ps
   * - bank 1's channel registers, mean
     - not measured
     - 460 ps
   * - slew at their clock pins, largest
     - 278 ps
     - 38 ps

The figures of this layout were read from the database after the tree, with
the flow's corners and constraints, and are not derated. With the band and
the RTL before commit 51d0e5b the mean was 407 ps and bank 1's latest channel
register 423 ps. The mean rose to 451 ps with the RTL of that commit, whose
reset stages are cleared asynchronously and stay off the scan chains, and the
cause of that rise was not looked into. The sign-off figures of the routed
tree are in the run record "Top sign-off".
