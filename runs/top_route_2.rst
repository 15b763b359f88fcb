top_route_2: the top with its scan ports out of the functional timing
=====================================================================

The second layout of the top took the first whole sign-off's findings: the scan ports as false
paths in the functional mode, the reset pins' hold checks restored in the flow's constraints,
and bump columns on every M9 strap pair. After the tree, the repair met setup at +19.9 ps on
estimated wires, and the ECO after detailed routing ended at -16.1 ps (TNS -0.10 ns) and hold
+10.3 ps on the routed design's own extraction.

Its whole sign-off was stopped after 75 minutes for the next layout; clocks, routing, drc,
gatesim, mutants, exceptions and constrained had not reported.

.. code-block:: text

   FAIL  crossings    unlisted/func: 6 crossings with no [[crossing]] entry: scan_in[4]
                      (asynchronous) to g_tile[8].u_tile.scan_in[0] (core_clk)
   FAIL  slack        setup/func/SS: -0.017041 ns, u_particle_buffer/g_macro[1].u_sram/u_macro/
                      rd_out[34] to u_xbar/rp_data[546]; 48 of 34562 endpoints miss, 0.1428 ns in all
                      hold/shift/SS: -0.12226 ns, cfg_rst_n to u_cfg_reset_sync/u_sync/stage[0]
                      (and at TT and FF)
   PASS  ir           2 of 2 items passed
   PASS  electrical, parasitics, corners, power, lvs, bench, rtl, macros, equiv, coverage,
         structure, size, placement, design, grid

What followed:

* ir passes with the denser bumps.
* The functional setup miss is the read data of the north particle buffer macro. That macro
  and the north node table macro found no ungated clock net within 88 um and were clocked late
  by that wire. Such a macro now hangs one buffer higher in the tree.
* The reset pins' hold in mode shift was not repaired, because the functional constraints give
  those pins no input delay at all, so the flow had no hold check to restore. The flow's
  constraints now add shift mode's input delay to them.
* The false paths made the scan inputs asynchronous in sign-off's eyes: the crossing into the
  tiles' scan inputs is listed with its reason, and early sign-off then found that chain 7's
  path from scan_in into the cfg_clk flops had lost its bound. The scan ports now carry a
  maximum delay of two core periods in the functional mode instead of false paths.
