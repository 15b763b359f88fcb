RTL freeze: die and core areas
==============================

The RTL is frozen at commit 02c2df4 (doc/plan.rst, RTL freeze). Commits 956e772 and 2fd992e
changed only the tile's assertions, and both levels synthesize to the same netlists byte for
byte. The areas below are those of the layouts made from it: tile_route_2 for the tile and
top_route_5 for the top. Core and die are the same rectangle at both levels, since neither has a
core margin.

.. list-table::
   :header-rows: 1

   * - level
     - die = core (um)
     - area (um2)
     - standard cell area (um2)
   * - upb_tile
     - 42.552 x 85.320
     - 3,630.5
     - 2,603.6 (71.7%)
   * - upb_top
     - 366.768 x 300.780
     - 110,316.5
     - 13,262.7 (93,658 cells without taps, fill and decap; 16,249.8 and 126,108 in top_route_3)

The top's area holds the twelve tiles (43,566 um2), the fourteen SRAMs and the top's own cells.

The later layouts keep the same outlines. tile_route_4 holds 2,557.9 um2 of standard cells
(17,833 cells) and top_route_16 holds 13,042.5 um2 (89,695 cells).
