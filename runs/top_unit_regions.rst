Regions of the top's units
==========================

The first top floorplan gave every spine unit a region: the ingress queues,
crossbar, response merge and reset synchronizer at the west end, the relay
above the pool, the snoop arbiter and acknowledgment router above the channel
to the south pins, the hint merge at the notch corner and the channel
registers of each partition next to it. The first global placement stopped::

    [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type
    [ERROR GPL-0301] Utilization 305.570 % exceeds 100% in region top-level.

The synthesized top keeps module names on its registers only, so a region
held the registers of its unit while their logic had to find rows outside all
regions. Only the channel registers, which have no logic between them and the
partition pins, and the hint queue now have fences: a band 4.32 um deep along
each partition's port edge, and a box of 40 by 12 um at the notch corner. The
other units are placed by their pins and nets.

The next run found the channel registers spread over the spine. The scan swap
replaces each flop by a new instance, which had left the region's group. The
swap now puts the scan flop into the group of the flop that it replaces.

.. list-table::
   :header-rows: 1

   * - run
     - fences
     - setup WNS
     - hold WNS
     - utilization
   * - every unit
     - 8 regions
     - stopped in global placement
     -
     -
   * - channel registers, group lost in the swap
     - 5 regions
     - +65.4 ps
     - +47.4 ps
     - 26.3 %
   * - channel registers
     - 5 regions
     - +74.2 ps
     - +47.3 ps
     - 26.9 %
   * - channel registers and hint queue
     - 6 regions
     - +38.4 ps
     - +47.3 ps
     - 27.7 %
   * - next RTL, same fences
     - 6 regions
     - -70.5 ps on ``snp_data``
     - +47.2 ps
     - 30.1 %
   * - snoop and acknowledgment port registers too
     - 7 regions
     - +72.8 ps on functional paths
     - +47.4 ps
     - 30.4 %

That run's worst path is 32 gates of the relay's credit logic
(``u_relay.g_bank[3].u_buffer.read_pointer`` to ``u_relay.vector_room[0]``),
not a long wire.

On the next top RTL and partition abstracts the snoop port missed::

    snp_data[44] (output)                 565.00  635.50  -70.50 (VIOLATED)

The snoop arbiter's output registers sat in the spine, 180 um from the south
pins, behind an output budget of 650 ps. The snoop and acknowledgment port
registers (``u_snoop.snp_*``, ``u_ack.port_*``, ``u_ack.ack_credit``) now
have a fence in the first 20 um of the channel next to the south pins, and
the worst functional path of the top is ``req1_credit`` with +72.8 ps. The first of these top runs used the bank's abstract from a run with the
chain limit lifted, and a copy of the top's constraints without the false path
from ``scan_in``, which leaves the first flop of every chain untimed. The last
used the constraints as they stand, which time the scan ports in mode
``func``. Its scan paths miss by up to 248 ps (``u_bank1/scan_out[11]`` to
``scan_out[25]``, about 350 um), which sets its WNS of -247.9 ps.
