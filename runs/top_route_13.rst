top_route_13 to top_route_16: the top on tile_route_4
=====================================================

The whole sign-off of top_route_12 failed two checks. Routing failed only on the pending row
of the end-of-line markers, which the run had read before the row was taken out (the check
itself found no marker). drc failed on a rule that stock blocks do not break:

.. code-block:: text

   FAIL  drc  fail rule/V4.S.1-2-3: 8 of 'Min. spacing between V4 : 33nm' at (229.74, 85.28) in upb_top,
              (194.46, 85.28) in upb_top, (198.20, 85.28) in upb_top and 5 more; stock blocks have none

Every marker lies 0.04 um inside a tile's port edge. The top's router had landed a VIA45 on a
tile pin (at 229.740, 85.308 um) beside the tile's own V4 under the same pin, which the
abstract does not show, since it carries no cut shapes. The deck ran on 230 of the die's
1,147 windows, so more such pairs may stand elsewhere on the port edges.

The top was then laid out on the new tile (tile_route_4) in three runs:

* top_route_13 took the new tile's views as they came. Detailed routing ended with 8 V6 cut
  spacing violations on VSS at (261.39, 243.38) um, where the grid generator had laid two
  slivers of 42 and 43 nm beside the full via at an M7 strap's crossing with the channel's M6
  strap, at tile 9's east edge. The design held only these two vias under 0.1 um between M6
  and M7. top_route_12 had none.
* top_route_14 closed M4 along each tile's port edge and 0.1 um beyond it, so that the top
  reaches the pins on M5 and M3 only. The V6 violations stayed.
* top_route_15 adds a hook after the grid that removes vias between M6 and M7 narrower than
  0.1 um (2 removed). Detailed routing is clean.

.. list-table::
   :header-rows: 1

   * - run
     - placement WNS (ps)
     - global route overflow
     - setup / hold after ECO (ps)
     - router DRC
   * - top_route_12
     - -0.9
     - 1 track
     - +1.6 / +10.6
     - 0
   * - top_route_13
     - not measured
     - 2 tracks
     - +40.4 / +10.6
     - 8 (V6)
   * - top_route_14
     - not measured
     - 2 tracks
     - +1.4 / +10.6
     - 8 (V6)
   * - top_route_15
     - -22.6
     - 2 tracks
     - +1.4 / +10.6
     - 0

top_route_15 has 89,667 cells in 12,940.4 um2, 13,920 of them hold buffers (15.5%) and
6,405 SLVT (7.1%). Flat timing with every tile's parasitics reads SS setup +5.2 ps, SS hold
+27.6 ps, FF setup +208.2 ps and FF hold +10.6 ps. The scan, floorplan, track, bump, overflow
gate and target checks pass, the overflow as a listed miss. Both overflowing edges lie on M2
in the band about 3 um above tile 2's port edge (x 183.5 and 205.8 um), as in top_route_12.
That spot was not traced further.

The whole sign-off of top_route_15 was stopped after its slack check failed:

.. code-block:: text

   FAIL  slack  fail setup/func/SS: -0.004342 ns (at least 0), rs_tready to u_packer/rs_tdata[93]$_DFFE_PP_/D;
                8 of 34570 endpoints miss, by 0.02328 ns in all

The path from rs_tready ran through four hold buffers (hold17154, hold30636, hold30637,
hold17155), which the extra 10 ps of input hold of top_route_12 had asked for on every result
input, and the flow's extraction had read it at +1.4 ps. top_route_16 keeps the extra hold on
the stream inputs only, where flat timing had missed, and its ECO repairs setup to a 10 ps
margin. The flow then reads setup +11.9 ps and hold +10.3 ps after the ECO, with no router
violation. Flat timing reads SS setup +11.8 ps, SS hold +29.9 ps, FF setup +191.3 ps and FF
hold +10.9 ps. It has 89,695 cells in 13,042.5 um2, 13,940 of them hold buffers (15.5%) and
6,300 SLVT (7.0%). Global routing ends 3 tracks over: two edges in the band just above tile 2,
one at the die's south edge.
