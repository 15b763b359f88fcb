tile_route_4: the sequencer's corner
====================================

tile_route_3 left global routing one track over on a single M3 edge at (6.27 to 6.84, 8.55 to
9.12) um, in the sequencer's corner south-west of the file. Every net across y = 8.84 um over
x 0 to 11 um is the sequencer's own (418 of 421), so the demand is local. The placer packs the
unfenced cells at one uniform density (0.72 there), so the sequencer's wide AO and OA gates
stood at up to 98% along the west edge after repair, while the east end of its half of the
band held 30 to 55%. The M5 strap pairs at x 5.64 and 10.98 um take 4 of 12 M3 tracks, and the
edges that ran over in every trial sat beside them.

We tried, each from the floorplan to global routing:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow after repairs
     - flow slack at global route (ps)
   * - tile_route_3
     - as built (0b56774)
     - 1 edge, sequencer corner
     - +0.1
   * - limit
     - iterative fence at 64%, placement blockage at 60% density over the corner
     - 1 edge, just south of the blockage
     - -2.1
   * - fence
     - iterative fence at 64%, inclusive fence for the sequencer over the rest of the band
     - 5 edges, top of the file
     - +10.3
   * - padding
     - iterative fence at 64%, one site of padding each side of the sequencer's cells
     - 0
     - +2.0

The placer left the density-limited blockage empty, so the corner's cells moved just south
of it. The sequencer's own fence cured the corner, but the placer then kept
every top-level cell out of the band. About 340 repair, hold and clock buffers, which sat
between the sequencer, the file and the iterative unit, moved north of the file, and their wires
crossed the file's read multiplexer columns (281 nets across y = 60.7 um at x 17.7 to 22.2 um,
against 230).

With the padding, the sequencer spreads east into the 2.0 um that the smaller iterative fence
gives up, and the corner holds at most 87%. The padding is set before global placement only, and
legalization keeps most of the gaps. The layout for the record also has the scan output
buffers (349c7d1). Without them, the new chain order hung scan_out[0] on a flop's functional net
and the electrical check failed.

.. list-table::
   :header-rows: 1

   * - figure
     - tile_route_3 (0b56774)
     - tile_route_4 (816f351)
   * - global route overflow
     - 1 edge
     - 0
   * - flow setup slack at global route (ps)
     - +0.1
     - +11.9
   * - flow setup / hold slack after routing (ps)
     - +0.7 / +8.3
     - +20.9 / +14.9
   * - detailed route violations
     - 0
     - 0
   * - sign-off setup / hold slack (ps)
     - +13.7 / +4.2
     - +29.4 / +9.8
   * - longest read net (um)
     - 29.5
     - 24.3
   * - hold buffer area
     - 4.69%
     - 3.48%
   * - SLVT share
     - 9.97%
     - 7.20%
   * - routed M3 / M5 wires across y = 9 um, x 0.5 to 11 um
     - 217 / 173
     - 199 / 153

Sign-off ran with slack and electrical only, and both passed. The floorplan check passed on the
tile's placed DEF, and the tile's target checks on its final DEF. The tile's views, the top and
a whole sign-off were not run. The scan output buffers also change the top's chain ends at its
next layout.
