top_handoff_1: the hand-off views of top_route_16
=================================================

We wrote the hand-off views from the routed top of top_route_16 on tile_route_4, the layouts
of record (flow of commit 8a1082e). Three things decided how the views are written.

Arcs of every port
------------------

Written from the functional constraints alone, the timing views had no arcs on scan_en and
test_mode, which case analysis holds at 0, and no hold arc on the reset pins, whose hold is a
false path. The arc check said so:

.. code-block:: text

   FAIL upb_top_slow.lib: cfg_rst_n: no hold_rising against cfg_clk
   FAIL upb_top_slow.lib: core_rst_n: no hold_rising against core_clk
   FAIL upb_top_slow.lib: scan_en: no setup_rising against core_clk
   FAIL upb_top_slow.lib: test_mode: no setup_rising against core_clk

The views now come from their own SDC, which frees both test inputs and takes back the reset
and scan exceptions. Both views then pass, 532 ports, with the two tied outputs listed. With
the hold arc of rs_tready removed from the SS view the check failed again on that arc alone.

Clock-to-output without derates
-------------------------------

Against flat timing the input arcs agreed to within 1.5 ps, but the clock-to-output arcs were
about 5% short late and 5% long early at both corners. A fast view written with every derate
set to 1 had the same clock-to-output tables as the derated one and different setup and hold
tables, so the timing model applies the SDC's derates to its check arcs only. We keep the
model as written and ask the chip to derate the block's delay arcs.

.. list-table::
   :header-rows: 1

   * - nd_credit at SS (ps)
     - view
     - flat
     - view derated
   * - clock to output, late
     - 750.5
     - 786.6
     - 788.0
   * - clock to output, early
     - 715.8
     - 678.9
     - 680.0

The first comparison read the output arcs at the SDC's 4 fF and was off by up to 140 ps on
nd_rel_slot[8]. The output pin's capacitance in the view is the block's own port wire
(27.0 fF there), which a timer adds to the load, as the top read as a single cell confirmed.
The comparison now reads the arcs at the sum.

The SDC's driving cell
----------------------

The written SDC named the SS library on each set_driving_cell and would not read at FF. Left
out, the driver cost the AXI4-Lite inputs their hold margin:

.. list-table::
   :header-rows: 1

   * - hand-off SDC, flat timing
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - without the driver
     - +11.8
     - -16.2 (axil_wdata[25])
     - +191.3
     - -7.4
   * - with the driver, no library named
     - +5.0
     - +29.9
     - +187.5
     - +10.9

The driver's delay into the inputs' own port wire (16.6 fF on axil_wdata[25]) is part of their
hold, so the SDC keeps it without the library's name, and the integration notes state it. The
setup of +5.0 ps at SS lies below sign-off's +7.3 ps because the written SDC's reference
register is the one nearest the mean at both corners together.

The abstract
------------

The first abstract blocked M1 to M7 over the whole die but for an opening at each pin, as wide
as the pin and the minimum spacing on either side. Routed in a test die with every signal pin
wired out, it left 1,195 violations:

.. code-block:: text

   Violations left: 344 Lef58EolKeepOut on M4, 323 Metal Spacing on M4, 189 Metal Spacing on M2,
   172 Lef58SpacingEndOfLine on M4, 154 Metal Spacing on M6, 6 Metal Spacing on M5, 3 Short on M2,
   3 Short on M3.
   ROUTE nets 536 violations 1195

A block-wide obstruction counts as wide metal, which needs 0.072 um on M4 where the openings
left 0.024. Real neighbours at the edge are minimum-width wires, and some are wide straps, so
no single design-rule width would be true of them. The abstract is now written as the tile's:
real shapes within 0.5 um of the edge, the rest blocked, the keep-out opened again, and the metal
that touches a pin moved into it. The same test routes all 536 nets with no violation, and make
handoff runs it.

Not checked
-----------

The test die holds only the block, without the chip's grid or neighbours.
