top_route_27 to top_route_35: shift-mode hold on the AXI4-Lite inputs, and the band's rows at the port edges
============================================================================================================

The release run of 0d55b69 failed the top on one hold path in shift mode at SS, axil_wdata[26]
into the register block, 7.2 ps short (top_route_26). These runs fix that path, take the top onto
the new tile (tile_route_6, runs/tile_grt_4.rst), and deal with the global-route overflow that
came back in the band once the tile changed. Each ran from the stage that it changes with
4 threads. Sign-off figures are from ``signoff run signoff/upb_top.toml --only slack``.

Cause of the hold miss
----------------------

Shift mode clocks the AXI4-Lite ports with core_clk at no delay, while functional mode, which the
layout times, clocks them with cfg_clk. The layout therefore never saw the check. With the check
added, the routed flow still read the path 24.6 ps good where sign-off read -7.2 ps. We timed the
path in both and compared it stage by stage:

.. code-block:: text

   top_route_28, axil_wdata[26] to u_cfg_regs/write_data[26], hold, SS
                                  router's timing   sign-off
   core_clk reference latency         412.2 ps       417.1 ps
   data arrival at D                  538.0 ps       532.7 ps
   cfg_clk (in), port net             33.5 ps        58.2 ps   (10.2 fF against 14.6 fF)
   capture clock at CLK               500.7 ps       527.3 ps
   slack                              +24.6 ps        -7.2 ps

The cfg_clk port net runs 87 um up the channel between tiles 2 and 3 on M7, beside scan_in[1],
scan_in[3], scan_in[4] and scan_out[6]. Sign-off's extraction gives it 14.1 fF, 5.0 fF of it
coupling to those nets, and the router's 9.6 fF. The core_clk port net beside it reads 8.9 and
9.0 fF in the two. So cfg_clk's tree stands 25 ps later at sign-off than in the layout, which is
most of the 32 ps.

Fix: the routed top's hold repair takes shift mode's check on the AXI4-Lite ports
(constraints/upb_top.eco.sdc) with 30 ps in hand on the inputs. The earlier stages keep the
functional constraints. Taken into the whole flow (top_route_27, top_route_29), the check moved
placement enough for global routing to end 3 tracks over. A buffer at each clock pin
(top_route_30) does not help, because the channel has no rows: legalization put the buffers back
at the band's edge, beside the tree's roots.

Cause of the overflow
---------------------

top_route_26 ended global routing with no overflow, but the band's rows just above the port
edges of tiles 2 and 3 were near the limit. With the new tile's views the top's placement moved
and global routing ended 7 tracks over there (top_route_31), on M2 across horizontal gcell
edges at x = 183.5, 219 and 232 um, y = 84 to 98 um. The cells in the window x = 177 to 240 um,
y = 84.8 to 95 um are 850 crossbar cells and 409 setup repair buffers, and the nets across the
edges are mostly repair buffers' nets and tile outputs.

The layout takes all horizontal capacity out of the gcell row on each port edge (top_route_17),
but only global routing knew it. Global placement judged routability without that cut, and
packed the rows just above the edge as if they had the full capacity. Fix: global placement takes
the same cut (flow/scripts/top_port_edges.tcl), and global routing ended 2 tracks over
(top_route_33). The placer's own summary of its routing estimate changed little, and the
overflow of these runs spreads from 2 to 8 tracks with small changes, so part of the gain may be
that spread rather than the cut.

.. code-block:: text

   top_route_31 and top_route_33, last routing estimate of global placement
   [INFO GPL-0047] Routing estimate: top 1% at 1.331 of the target, top 5% 1.237 horizontal, 0.933 vertical, wire 1217163 um.
   [INFO GPL-0047] Routing estimate: top 1% at 1.316 of the target, top 5% 1.229 horizontal, 0.935 vertical, wire 1218897 um.

   top_route_33, last global route
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   capacity:24 usage:25  bbox = (231.9900, 91.2000) - (232.5600, 91.7700)
   capacity:14 usage:15  bbox = (218.8800, 84.3600) - (219.4500, 84.9300)

Both edges that are left stand at the mouth of the channel between tiles 2 and 3, where the
clock, reset and test nets come up from their pins. Two further attempts did not clear them.
Giving global placement the layer adjustments of global routing as well (top_route_32) spread
less and moved timing (6 tracks, -44.7 ps at placement). Putting those pins in the middle of the
channel instead of at its sides (top_route_34) cleared the mouth, but the overflow moved to the
rows above tile 2 (4 tracks). The flow keeps top_route_33's settings, and the row stays in
signoff/pending.

The node store row off centre (top_route_35)
--------------------------------------------

The plan's review found that the band's demand is not split evenly between the logic rows below
and above the node store row, while the row stands in the band's middle (design review, F3-R5).
On the routed top of top_route_33, scripts/band_demand.py counts at the busiest cut (x = 220 um)
1,518 nets across the 40.5 um of rows below the row and 1,298 across the 41.7 um above it, and
on M2, the layer that overflows, 528 against 353. top_route_35 gave the lower rows the same share
of the band's logic height as their nets (0.54, 3.24 um more), from the floorplan on, with every
other setting as in top_route_33. Global routing ended 4 tracks over on 4 edges, at the port edge
rows above tiles 0 and 3 (x = 97 and 243 um, y = 85 to 89 um), and placement read -70.4 ps on
the crossbar's path from u_xbar/blocked[10] to the node store's write data (u_xbar/ns_wdata[15]),
which the row's move lengthened. The overflow follows the rows along the port edges, not the
band's split, so the row stays centred.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tile
     - overflow
     - placement WNS
     - sign-off slack, setup / hold
   * - top_route_26
     - release layout
     - tile_route_5
     - 0
     - 0.0 ps
     - +40.9 / -7.2 ps
   * - top_route_27
     - shift check in the whole flow (71db120)
     - tile_route_5
     - 3 tracks
     - 0.0 ps
     - +23.8 / +14.5 ps
   * - top_route_28
     - shift check in the routed repair only, no margin (880778b)
     - tile_route_5
     - 0
     - 0.0 ps
     - +40.9 / -7.2 ps
   * - top_route_29
     - as top_route_27
     - tile_route_6
     - 3 tracks
     - -17.7 ps
     - not run
   * - top_route_30
     - buffer at each clock pin
     - tile_route_6
     - 8 tracks
     - not read
     - not run
   * - top_route_31
     - routed repair with 30 ps in hand (4c13ba9)
     - tile_route_6
     - 7 tracks
     - -20.2 ps
     - +44.5 / +12.6 ps
   * - top_route_32
     - as top_route_33, and placement takes the layer adjustments
     - tile_route_6
     - 6 tracks
     - -44.7 ps
     - not run
   * - top_route_33
     - placement takes the port edges' cut (9371a6b)
     - tile_route_6
     - 2 tracks
     - 0.0 ps
     - see the sign-off record
   * - top_route_34
     - as top_route_33, with the clock, reset and test pins in the channel's middle
     - tile_route_6
     - 4 tracks
     - -28.4 ps
     - not run
   * - top_route_35
     - as top_route_33, with the node store row 3.24 um above the band's middle
     - tile_route_6
     - 4 tracks
     - -70.4 ps
     - not run

Not checked
-----------

top_route_27 to top_route_32, top_route_34 and top_route_35 were judged at global routing or by the slack
check alone. Their other sign-off checks were not run. The router's extraction still reads the
cfg_clk port wire short, and the other paths between the two clocks keep only the hold repair's
margin against that gap.
