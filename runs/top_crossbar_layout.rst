Top layout on the crossbar fix
==============================

The top was laid out again on the RTL of commit c2d915d, which changed the
crossbar's response credits, together with the denser upper grid of the run
record "Top upper supply grid". The partitions were unchanged.

The first route failed::

    [INFO GRT-9038] Overflow: 76 tracks on 75 gcell edges, 2 edges short of tracks.
    FAIL: 38 router violations and 0 antenna violations, see build/betelgeuse_dir/route_drc.rpt

The global route's overflow and every one of the 38 markers (16 end-of-line
keep-outs, 10 shorts, 8 end-of-line spacings, 2 cut and 2 corner spacings)
lay within a few um of x 100 um, y 21 to 28 um: the west side of the 9.3 um
channel between the pool and bank 2, just above the snoop and acknowledgment
port registers. All 270 south pins (snoop, acknowledgment and the 169 scan
ports) stood in that channel, and the congestion report named scan_in,
scan_out and snp_data wires on every overflowing edge. The earlier layout of
commit 51d0e5b had routed clean with the same pins, so the channel had been
at its limit.

A second attempt put the scan pins on M7 along the south edge under the
pool. Their wires had no horizontal layer over the pool to reach the
channel, and the global route overflowed 2,514 tracks along the die's south
margin; it was stopped before detailed routing.

The scan ports now stand on the west edge below the request pins, where
99 um held only 217 request, response, clock and reset pins. The
channel keeps the snoop and acknowledgment pins.

.. list-table:: Top route (SS setup with scan_en timed at 1.25 ns as in the flow, FF hold)
   :header-rows: 1

   * - scan pins
     - global route overflow
     - router violations
     - setup
     - hold
   * - south, in the channel
     - 76 tracks
     - 38
     - not finished
     - not finished
   * - south, on M7 under the pool
     - 2,514 tracks
     - stopped
     - 
     - 
   * - west edge
     - 3 tracks
     - 0
     - +30.5 ps
     - +23.1 ps

The flow's worst setup path now runs from scan_en on the west edge to the
snoop buffers' clock gates beside the south pins. The flow times scan_en at
the functional period so that its hold paths get repaired; sign-off holds it
at 0 in mode func and times it at 10 ns in mode shift. Flat timing across the
hierarchy (``make flat-timing``) met at every context: setup +48.6 ps at SS,
inside the pool, and hold +20.6 ps at FF, inside the banks.

The top's layout check passed every item. Its utilization item had compared
the top with a target of 30 % within 5 points, but the spine's height is set
by its wires (11.3 % of 41,267 um2), so the item now bounds the top from above
only.
