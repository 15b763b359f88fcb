top_place_7: a fence for every unit of the top (not kept)
=========================================================

The scoreboard had moved east in top_place_6 once the crossbar stood at the centre, so this run
gave every unit the place that the plan gives it: the ingress, scoreboard, dispatcher, leaf queue,
node table and register port in the west strip, the packer at the band's east end, the return
logic and the queue heads as before, and the entries behind each queue head in the lower row east
of the return fence.

.. code-block:: text

   u_xbar/rp_data                    -590.8 ps   225 um apart, 669 um of wire
   u_packer/nd_rel_slot              -363.7 ps   packer at the east end, nd_rel pins on the west edge
   g_tile[5].u_tile/dsp_node         -259.1 ps   dispatcher in the strip, tile at the east end

The packer drives the slot releases on the west edge and the credits into the scoreboard, so it
cannot stand at the east end as a whole. The wires were two to three times as long as the
distance between their ends. Buffers for nets that come into an exclusive fence belong to no
region, so legalization pushed them out to the fence's edge, and their nets ran there and back.
A hook before legalization (flow/scripts/top_fence_buffers.tcl) now lets the cells that stand in
a fence join it. With that hook and without the packer's fence the run still missed by
-499.3 ps: the return data now ran out to buffers that global placement had left 150 um east
of the fence.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_6 (first try)
     - every unit fenced
     - same, with the hook, packer free
   * - WNS (ps)
     - -558.5
     - -590.8
     - -499.3
   * - TNS (ns)
     - -111.1
     - -124.2
     - -228.1

Fences for whole units were not kept. The hook was.
