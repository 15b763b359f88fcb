top_place_10: return registers split by store (not kept)
========================================================

In top_place_9 the return mux's sources span 243 um, from the particle buffer's pins in the west
strip to node store macro 9, and a return register cannot stand close to both. The return
registers to the tiles, on the other hand, had up to 591 ps in hand. This run gave each requester
two return registers, one for the node store's words and one for the particle buffer's, and took
their OR on the way to the tile; only one of the two holds a word in any cycle. The node store
registers took a fence centred on the node store (x = 184.4 um, 139.9 um from its farthest read
data pin), the particle registers the lower row from the strip to that fence. The crossbar unit
test passed.

.. code-block:: text

   node store macros 8, 9 to their return registers     -19.4, -17.9 ps   (top_place_9: -97.3, -179.4)
   particle buffer, north macro                         -16.0 ps          (top_place_9: -17.2)
   node store macros 0, 1                               -120.1, -97.3 ps  (wire through the upper row)
   tiles 9 and 10, return register to the tile          -96.0, -98.4 ps   (OR placed at x = 61)
   u_xbar/u_particle_queue/head_data                    -294.1 ps         (arbiters at x = 310)

The split shortened the return paths from the east macros as expected, but the free OR gates were
placed at the strip's edge, and with the particle registers in the west end of the lower row the
particle arbiters moved east, 280 um from the particle queue. A second try put the OR gates in the
node store's fence and the queue heads and arbiters in a fence of their own; the scoreboard then
moved east again (1,545 failing endpoints, -741.8 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_9
     - split
     - split, request fence
   * - WNS (ps)
     - -266.8
     - -294.1
     - -741.8
   * - TNS (ns)
     - -60.3
     - -109.0
     - -610.9

Not kept. The split itself is sound and worth another run together with fences that hold the
scoreboard in the strip and the arbiters beside the queue heads.
