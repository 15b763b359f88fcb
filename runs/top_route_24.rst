top_route_24 to top_route_26: the layout of record on tile_route_5
=================================================================

The tile was laid out again on the changed register file and sequencer (tile_route_5), at 64%
of its new cell area: 42.336 x 84.780 um, 3,589.2 um2. The top then took the tile's new views,
the hold-buffer fixes of runs/top_hold_1.rst and three changes of its own.

* top_route_24 routed with one V6 cut-spacing violation at (99.90, 0.10) um. Net _09652_ (an
  SRAM output of the particle buffer) ran on M6 along the die's south edge, inside the 0.5 um
  ring that the tiles' obstructions left open on every edge. Only the port edge carries pins,
  so the other three edges are now blocked to the tile's boundary.
* top_route_25 routed clean, and the floorplan check failed on its channels, 11.95 to 12.10 um
  against at most 12 um: the tiles snap to the site grid, and 12 um is 222.2 sites.
* top_route_26 sets the channels to 220 sites (11.88 um). They come out 11.81 to 11.95 um.

.. list-table::
   :header-rows: 1

   * - run
     - placement WNS (ps)
     - global route overflow
     - setup / hold after ECO (ps)
     - router DRC
     - hold buffers
   * - top_route_23
     - -12.1
     - 4 tracks
     - +34.4 / +10.3
     - 0
     - 12,833
   * - top_route_24
     - -17.9
     - 3 tracks
     - +19.0 / +11.4
     - 1 (V6)
     - 12,263
   * - top_route_25
     - 0.0
     - 2 tracks
     - +12.8 / +14.8
     - 0
     - 5,938
   * - top_route_26
     - 0.0
     - 0
     - +42.6 / +14.9
     - 0
     - 6,112

The overflow figure is that of the last global route, after the repair that follows it
(tools/route_overflow.py). In top_route_26 the first route ended 1 track over and the last
one with none. The hold buffers of top_route_26 take 489.6 um2 of 12,225.4 um2 of standard cells
(4.0%), against 15.5% of the cells in top_route_16. One pin is past its library's slew or load
limit after the ECO (scan_out_7_buffer/Y, by 5%), and sign-off's electrical check passes on
this layout (run with --only electrical).

Not run on these layouts here: the whole sign-off, which the release run makes from a clean
clone (runs/release_1.rst).
