top_route_6 to top_route_10: clock pins, slew and the pins' keep-out
=====================================================================

The first whole sign-off run of top_route_5 (killed after 2 h 17 min, once drc had begun, to
make room for the next layout) failed three checks besides the stale pending row of the old
setup miss:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 1 pins over; worst load_slew49222/Y 0.3448 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 64.481 ps (at most 60), u_xbar/pb_we[1]$_DFF_P_/CLK; 1 of 15048 pins over
                      fail port_skew/func/SS/core_clk: 0.049869 ns (at most 0.04255),
                      u_ingress/pt_data_q[10]$_DFF_P_/CLK at 0.691, mean 0.6411; 1 of 441 port registers over
   FAIL  routing      fail rules/Lef58EolKeepOut/M5: 1436 in routing/violations.txt: _07596_ and
                      inst:g_tile[1].u_tile at 124.320 85.236 um, ...

Every other check that reported passed: lock, size, placement, structure, design, grid,
crossings, equiv, lvs, power, rtl, macros, bench, coverage, parasitics, corners, ir,
exceptions, constrained, sdc and gatesim (24 of 24, with the tile's assertions of 2fd992e).

Causes and fixes
----------------

* The over-limit slew was a BUFx2 with a long wire into an SRAM's write data, read at 345 ps
  where the flow's extraction had it under 320 ps. The ECO now holds slews to 290 ps
  (ECO_MAX_SLEW); in top_route_6 it mended 23 such pins and left one between 290 and 320 ps.
* pb_we[1] sits on clknet_leaf_171, on which the flow had hung the clock pin of node store
  macro 3 after the tree was built, so the leaf's load grew. The three macros far from every
  ungated net had up to 130 ps at their own pins (not counted by the check). In top_route_6 only
  those three got a buffer of their own, and the two in the west strip gained nothing: their
  clock pins stood at the die's north edge, and the buffers were legalized 86 um away in the
  band. In top_route_8 every SRAM takes its clock through its own buffer, hung where a leaf
  buffer would be, and the north banks of the node table and particle buffer are turned round
  (R180), which keeps their pins facing east and brings them to the band. Their buffers now
  stand 3 to 4 um from the pins. The tree also aims at 50 ps at the sinks instead of 60.
* top_route_7 tried the router's own repair_clock_tree -max_slew on the routed tree of
  top_route_6. Its one round was undone (hold -29.4 ps after it), so that setting was dropped.
* The keep-out markers sat at the ends of the tiles' M5 pins, 0.084 um deep on the port edge.
  The top's M1 to M6 were open in a 0.5 um ring inside each tile, and the router ran M5 wires
  there to reach the pins from below. top_route_9 narrowed the ring to 0.12 um on every layer;
  the detailed router then stalled at over 200 violations (shorts and spacing on M2 in the thin
  strips along the tiles' other edges) and was stopped. top_route_10 keeps the 0.5 um ring on
  M1 to M4 and M6 and closes M5 over each tile but for 0.12 um along its port edge.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup after ECO (ps)
     - hold after ECO (ps)
     - global route overflow
     - result
   * - top_route_6
     - own buffers for the three far SRAMs, 50 ps tree, ECO slew limit
     - +2.2
     - +10.2
     - 10 tracks
     - routed clean; far SRAM buffers legalized 86 um away
   * - top_route_7
     - repair_clock_tree on top_route_6
     - +2.2
     - +10.2
     - 10 tracks
     - round undone, no change
   * - top_route_8
     - every SRAM on its own buffer, north table macros at R180
     - +30.7
     - +11.7
     - none
     - routed clean; placement -2.9 ps
   * - top_route_9
     - 0.12 um ring on every layer
     - -
     - -
     - 16 tracks
     - stopped in detailed routing at 222 violations
   * - top_route_10
     - M5 closed over the tiles but for 0.12 um at the port edge
     - +21.6
     - +11.4
     - 4 tracks
     - routed clean

Turning the north table macros did most for placement: their pins had stood 80 um north of
the band, and the crossbar's paths to them improved from -85.5 ps to -2.9 ps at placement in
top_route_8. top_route_10 has 87,757 cells in 12,844.0 um2, of which 12,548 are hold buffers
(14.3%) and 5,183 SLVT (5.9%). Its own checks and its whole sign-off are in
runs/signoff/upb_top.txt and the README.
