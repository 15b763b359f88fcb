top_route_17 to top_route_21: the top at 1.3:1
==============================================

The outline of top_route_16 was 366.8 x 300.8 um (1.22:1), with 10 um channels and a band of
130 um found by trial. We derived a new one from the band's routing demand (doc/plan.rst,
Top outline): a band of 124 um, full 12 um channels, and the width from the aspect ratio. The
die is 383.35 x 294.84 um (1.30:1, 113,027 um2), and the west strip is 68.0 um. All five runs
use tile_route_4's views.

.. code-block:: text

   [INFO FLW-0911] Top outline 383.35 x 294.84 um (1.30:1), 12 tiles of 42.55 x 85.32 um

Overflow at the port edges
--------------------------

top_route_17 ended global routing 6 tracks over on 6 gcell edges. Four lay in the gcell row
from 84.93 to 85.50 um, which straddles the south tiles' port edge at 85.32 um, near the west
ends of tiles 2 and 3. The nets through them are the broadcast buses (dsp_node, csr_inv_theta,
csr_root_size), which connect the same pin of neighbouring tiles and so run along the edge:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:net1048 net:net11259 net:net11445 net:net1173 ...
     comment: capacity:11 usage:11 congestion:1
     bbox = (181.8300, 84.9300) - (182.4000, 85.5000)
   net1048: rebuffer1049/Y g_tile[1].u_tile/dsp_node[40] ... g_tile[2].u_tile/dsp_node[40]

That row lies two thirds over the tile, where M1 to M6 are blocked, and M4 is closed 0.1 um
beyond the edge as well, so global routing counted a sliver of 11 to 13 tracks there. The
detailed router would not use it either. top_route_18 gives the horizontal layers no capacity
within 0.6 um of each port edge (flow/scripts/top_grt_layers.tcl). The broadcast buses then
start one gcell into the band, and the pins still leave upward on M3 and M5. One edge stayed
over, at (183.54, 92.34) um: capacity 14 against 15 where an M5 strap crosses an M6 strap
pair. The pair is 0.672 um wide and so covers a whole gcell row every 5.4 um.

Two further attempts did not help:

* top_route_19 padded the crossbar's cells by a site on each side in global placement. It still
  ended 1 track over, and placement fell to -114.5 ps. Reverted.
* top_route_20 narrowed the top's M6 straps to 0.160 um (the next width the grid generator
  allows below 0.288). Placement moved, read 0.0 ps, and global routing ended 20 tracks over
  on 19 edges above tile 2. Reverted.
* top_route_21 put a partial placement blockage of 40% over the 6 um above each port edge.
  Detailed placement stopped on the fixed tap cells under it (DPL-0033). Reverted.

top_route_18 was then routed through the final report.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement WNS (ps)
     - global route overflow
   * - top_route_16
     - outline 1.22:1, 10 um channels, band 130 um
     - -22.6
     - 3 tracks on 3 edges
   * - top_route_17
     - outline 1.30:1, 12 um channels, band 124 um
     - -14.1
     - 6 on 6
   * - top_route_18
     - port-edge gcell rows without horizontal capacity
     - -14.1
     - 1 on 1
   * - top_route_19
     - crossbar padded in global placement
     - -114.5
     - 1 on 1
   * - top_route_20
     - M6 straps 0.160 um
     - 0.0
     - 20 on 19
   * - top_route_21
     - partial blockage above the port edges
     - failed in placement
     - not run

Routed, top_route_18 reads setup +29.1 ps and hold +10.1 ps after the ECO in the flow's own
extraction. Detailed routing left one violation, a short on M4 at (346.17, 168.48) um between
the obstruction at tile 11's port edge and net11265 (dsp_node[84] of tiles 5 and 11). The
routed band carries at most 3,095 nets across one cut (x = 210 um), against 3,169 in
top_route_16. The hold buffers are 15,785 cells, against 13,940 in top_route_16.

The short's pin, dsp_node[84] of tile 11, stands 0.02 um from the VSS strap of the band's M5
grid, which ran to within 0.04 um of that tile's port edge: the rows below the moved tile reach
its edge, while in the band the straps end 1.4 um short of the port edges. top_route_22 tried an
ECO step that destroys the wires of the nets in the router's report and routes them again. The
short moved to M5 on the same pin (346.18, 168.60 um) and the step was dropped. top_route_23
cuts every M5 strap back to 1 um from the tiles' port edges (flow/scripts/top_pdn_vias.tcl, 11
straps below tile 11) and routes with no violation, at setup +34.4 ps and hold +10.3 ps after
the ECO. Its placement moved with the grid (-12.1 ps, TNS -111.6 ps), and global routing ended 4 tracks over on 4 edges,
again in the band's lowest rows above tile 2 (x 183 to 215 um). The crossbar's cells gather
there, and the figure moves by a few tracks with each change of placement.

Not run on these layouts: the sign-off command, flat timing and the own checks after routing.
