top_route_11 and top_route_12: the tiles' pins in the abstract
===============================================================

The routing check of top_route_10 failed on 1,450 end-of-line keep-out markers on M5, two at
each lower end of a tile's M5 port pin. We read the tile abstract at one of them (tile 1,
ret_radius[2], local x 10.272 um):

.. code-block:: text

   PIN ret_radius[2]  M5  10.272 85.236 10.296 85.320
   OBS                M5  10.272 85.236 10.296 85.320    copy of the pin
   OBS                M5  10.272 84.820 10.296 85.139

The abstract keeps every shape within 0.5 um of the edge as an obstruction, the pin's own
metal included. The checker takes that copy for another net's metal, and its two lower corners
stand on the pin's end of line. Where the tile's router ran the pin's wire a little below the
pin (OBS 7.392 85.189 7.416 85.320 under ret_radius[26]), the stub's corners fall inside the
keep-out in the same way. On the top_route_10 layout the router's checker read 120 markers
along tile 1's port edge with the abstract as written, 24 with the pin copies removed, and
none once every same-layer obstruction that touches a signal pin was made part of that pin.
flow/scripts/abstract_pins.py now does that after the abstract is written (386 obstructions
moved into 386 pins), and fails on an obstruction that touches two pins, one wider than a
wire stub, or a LEF statement that it does not read (tests/abstract).

Two other changes went into the same runs:

* Flat timing at FF of top_route_10 read hold at nd_tdata[24] 0.1 ps short. The flow SDC now
  lowers the minimum input delay of the stream and result inputs by 10 ps.
* top_route_11 also put soft placement blockages, 8 um deep, over the mouths of the channels
  between tiles, where top_route_10 ended global routing 4 tracks over. Global routing then
  ended 8 tracks over on M2 (x 196 to 222 um, y 85 to 105 um), so the run was stopped in
  detailed routing and the blockages were taken out again. top_route_12 is top_route_11
  without them.

.. list-table::
   :header-rows: 1

   * - run
     - placement WNS (ps)
     - global route overflow
     - setup after ECO (ps)
     - hold after ECO (ps)
     - router DRC
   * - top_route_10
     - -19.2
     - 4 tracks on 4 edges
     - +21.6
     - +11.4
     - 0
   * - top_route_11
     - not measured
     - 8 tracks on 8 edges (M2)
     - stopped
     - stopped
     - stopped
   * - top_route_12
     - -0.9
     - 1 track on 1 edge
     - +1.6
     - +10.6
     - 0

top_route_12 has 87,767 cells in 12,960.2 um2, 12,638 of them hold buffers (14.4%) and 7,059
SLVT (8.0%). Flat timing with every tile's parasitics reads SS setup +1.74 ps, SS hold
+29.3 ps, FF setup +206.3 ps and FF hold +10.8 ps. The scan, floorplan, track, bump and target
checks pass. Sign-off's routing check finds no marker at the tiles' pins, and slack and
electrical pass (a run with --only). The setup margin in the flow fell from +21.6
to +1.6 ps, and sign-off's slack check still passes. The one edge left over in global routing
and the setup margin are not traced further in these runs.

A trial on top_route_12's tree, not kept, added one more incremental round of global routing
after the last repair (a hook after global routing). The round rerouted nothing, since no net
had changed, and the edge stayed one track over.
