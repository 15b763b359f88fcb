top_route_1: the top through routing, with a taller band
=========================================================

The top was taken through the clock tree, global and detailed routing and the GDS merge with
the routed tile's views. Three runs decided what it took.

Pin access
----------

The first global route stopped before routing: no access point on 6,556 macro pins, every
tile pin and every SRAM data pin. The SRAMs had been placed exactly where the floorplan put
them, off the routing grid, and the tile's abstract, closed over its whole die on M1 to M6,
covered its own edge pins. The macros are now placed on the grid, and the tile's abstract keeps
its real shapes, unbloated, within half a micron of its edge, while the top blocks M1 to M6 over
the rest of each tile itself. With both, every pin has access.

Band height
-----------

With the band at 100 um the global route overflowed by 28,000 tracks (7.4% of the die above
capacity), all of it in the band's middle, where the crossbar's 32,000 cells (5,562 um2) stand
between x = 134 and 331 um. The band is now 130 um, which brings the die to 366.8 x 300.8 um.

.. code-block:: text

   band 100 um   GRT-9010  22691 gcell edges exceed the adjusted capacity by 28000 tracks
   band 130 um   GRT-9010    645 gcell edges exceed the adjusted capacity by   660 tracks
                 (about 1,200 after the repairs that follow global routing)

The remaining overflow sits at the band's lower edge around x = 200 to 280 um, above the middle
tiles of the south row. Detailed routing was started with it, against our own rule of zero
overflow first, because this pass was to find the problems of the later stages; it ended with
no violations after 14 iterations in about two minutes.

Timing
------

The taller band also moved placement timing, from -279.4 ps (top_place_4) to -108.5 ps. The
worst paths still end at the crossbar's return registers (u_xbar/rp_data), fed from the node
store's far macros.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold (ps)
   * - placement, ideal clocks
     - -108.5
     - -0.86
     -
   * - after global routing and its repair
     - -167.4
     - -31.0
     -
   * - routed, extracted, before the ECO
     - -95.0
     - -6.7
     - +2.2
   * - after the ECO (round 2 of 5 kept)
     - -95.0
     - -6.7
     - +10.6

The ECO inserted 354 hold buffers and closed hold, but no round that tried setup was kept.
Flat timing of the routed top with all twelve tiles' parasitics (make flat-timing) reads
-124.3 ps at the slow corner: scan_out[7] and scan_out[5] in the functional mode, and the
dispatcher's ports into tiles 11, 5 and 10 (up to -71.5 ps). The fast corner meets setup and
hold (+6.7 ps).

Clock trees
-----------

The core clock reaches the tiles' clock pins at about 316 ps and the top's registers at about
620 ps (slow corner, estimated after the tree), so the tiles' own trees of about 270 ps bring
their registers level with the top's. The cfg_clk tree was delayed by 10 buffers to 636.7 ps
against the core clock's 636.3 ps mean. Twelve of the fourteen SRAMs hang on the register tree
within 7 um of a pin of their net; the two north macros of the west strip found no ungated net
within 88 um and hang on one that far away.

First whole sign-off
--------------------

The whole sign-off of this layout ran for 72 minutes before it was stopped for the next layout;
drc, routing, gatesim, mutants and goals had not reported. The layout's files were rebuilt
under it from 02:16 on, so the ir and clocks items, which finished after that, may have read
parts of the next layout.

.. code-block:: text

   FAIL  structure    constant_output: axil_bresp[0], axil_rresp[0]
   FAIL  slack        setup/func/SS: -0.1034 ns, scan_in[3] to g_tile[6].u_tile/scan_in[0];
                      219 of 34570 endpoints miss, by 5.745 ns in all
                      output_setup/func/SS: -0.012211 ns, write_data[28] to scan_out[7]
                      hold/shift/SS: -0.075731 ns, cfg_rst_n to u_cfg_reset_sync/u_sync/stage[0]
                      (and at TT and FF, 21 to 28 endpoints)
   FAIL  ir           drop/VSS: 2.466 % (at most 2.4), 17.3 mV at u_node_store/g_macro[3]
   FAIL  clocks       slew/func/TT: 95.038 ps (at most 60), 21 of 15048 pins over,
                      u_xbar/g_port[0].g_writer.u_queue/data_store[3][14]
   PASS  equiv, crossings, electrical, parasitics, corners, coverage, macros, lvs, power,
         bench, rtl, exceptions, constrained, sdc, size, placement, grid, design

What followed:

* structure: the register port answers OKAY or SLVERR only, so bit 0 of both responses is
  constant. It is listed under [[allow]] with that reason.
* slack, setup: the worst functional paths came from the scan inputs, which carry nothing in
  that mode. They are false paths there now, with the proof in the plan's Test section and a
  check in the scan shift check; mode shift times them. Without them the worst functional path
  was the dispatcher's node register into tile 11 (-75.0 ps).
* slack, hold in mode shift: the reset pins are data into the reset tree in test mode, and the
  flow's constraints, taken from functional mode, had no hold check on them. The flow now
  restores those hold checks and repairs them.
* ir: the bump columns stand on every M9 strap pair instead of every other one.
* clocks: not yet traced; the next layout's run shows whether it stands.
