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

RTL freeze: the register file's load port
=========================================

A review of the design found four write sources at every entry of the register file, against
the three write ports of the plan. upb_regfile decoded the iterative result's address beside the
multiply, add and load ports, so each of the 24 entries had a four-input write select. upb_tile
already let the iterative result write only in a cycle without a load write, so it was load port
traffic in all but the wiring.

The iterative result now takes the load port ahead of the entries. In a cycle without a load
write the port's pair address is iter_addr[4:1], only the half that iter_addr[0] names is
enabled, and the data, selected once at the file's edge, carry the result in both halves. A load
write still goes first, and the iterative result waits at the port as before. Each entry loads
from the multiply port, the add port or the load port.

.. list-table::
   :header-rows: 1

   * - synthesized (this change alone)
     - RTL of record
     - load port shared
   * - register file cells
     - 5,570
     - 4,854
   * - register file area (um2)
     - 899.9
     - 832.2
   * - tile cells
     - 15,146
     - 14,274
   * - tile area (um2)
     - 2,142.0
     - 2,066.0

The smaller file left its fence 186 rows tall, under the 192 that its bit slices need, and the
outline would have shrunk with the netlist. The floorplan now holds the outline of the freeze and
at least six rows for each bit slice (commit 1c81dd2).

Two testbench runs place a load write against the iterative result: collide in the result's
first valid cycle, so that it waits one or two cycles, and adjacent in the cycle before or
after. Each holds one load response of an eight-child node or full leaf, meeting the
reciprocal and square root of internal nodes (odd entry 17) and the square root of leaves (even
entry 18, beside the reciprocal in entry 19). Every node is checked against the model. Both runs
failed with the iterative result's write enable of the even half dropped, and collide also
failed with the result taken while a load wrote. Every tile port gave the RTL of record's value
in every cycle of all twelve runs.
