top_route_36 and eco_6: the configuration copy's mend, laid out again
=====================================================================

With enable 1 and a core copy of TILE_MASK that enabled no tile, the dispatcher gave out no node,
so the engine never became idle and the copy, which was loaded only at idle, never took a later
register write. Only a core reset ended the state. The copy is now also loaded in every cycle
while its tile mask enables no tile (commit 86b96b7, the interface note, Configuration copy). The
top testbench's late_enable run goes on with mask_resume, which sends a leaf and its root with
TILE_MASK = 0 in force, then writes a new mask (or CTRL = 0, or a mask with bits above the tiles
only) and waits for both results. It failed on the old RTL with 4 errors and passes on the new.
The top's whole bench, coverage and mutant run passed on the new RTL
(``signoff run --only design,bench,coverage,mutants``).

The tile's RTL is unchanged, and the flow rebuilt tile_route_6 with the same figures (SLVT
7.03%, hold buffers 3.63%, setup at placement -7.0 ps). The top was laid out again from the new
netlist by the flow of release 1.0 (top_route_36), and the recovery ECO of release 1.1 ran on
it (eco_6). The layouts come from commit 4c3f5c9.

top_route_36: the base top
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_33 (1.0)
     - top_route_36
   * - setup at placement, SS
     - 0.0 ps
     - 0.0 ps
   * - global-route overflow
     - 2 tracks on 2 edges
     - 5 tracks on 5 edges, at the same channel mouth (listed)
   * - detailed-route violations
     - 0
     - 0
   * - flat timing, SS setup and FF hold
     - +15.4 and +10.5 ps
     - +15.6 and +10.5 ps
   * - routed timing, func SS setup and FF hold, flow's extraction
     - not run
     - +29.3 and +12.9 ps
   * - routed timing, shift SS setup and FF hold
     - not run
     - +2796.4 and +12.9 ps
   * - SLVT, LVT, RVT cells
     - 2,686, 8,571, 69,954
     - 3,901, 7,678, 70,547
   * - hold buffers
     - 4,250 cells, 2.83% of cell area
     - 6,049 cells, 4.09% (503.3 of 12,298.7 um2)

Scan shift, equivalence with the RTL, targets, tracks and bumps passed on it
(``make VARIANT=base layout-checks``). Its whole sign-off was not run.

eco_6: the recovery ECO
-----------------------

The ECO ran unchanged on the new base. The top's hold selection settled at its second attempt
with 4,025 of 6,042 hold buffers out and 567 taken down to BUFx2, and the check after routing
read every session at or above its margin (worst FF hold 5.61 ps). The tile's swaps were clean
at their second attempt, after flat timing in the new top held 16 cells of the first at their
thresholds (12 in eco_5).

Sign-off's drc of the first result failed:

.. code-block:: text

   fail rule/V5.S.1-2-3: 2 of 'Min. spacing between V5 : 33nm' at (232.48, 84.72) in upb_top,
     (213.95, 84.40) in upb_top

Both cuts are the top's VIA56 on a tile pin (tile 3's mem_rsp_data[37] and tile 2's
dsp_node[62]), 32 nm from the tile's own VIA56 under the same pin. The tile's abstract carries no
cut shapes, so the router of the top cannot see them. scripts/tile_cuts.py places all 6,189 V5
cuts of the tile in each of the 12 tiles and finds these two pairs, and no other, in both the base
and the ECO layout. 1.0's layouts had none.

Fix: a scripted ECO stage (6_0_cuts, flow/eco.mk) turns the tile's V5 cuts within 1 um of its
edge (2,952 over the twelve tiles) into V5 obstructions grown by the spacing, routes the two nets
again and removes the obstructions, and the scan must then find none. Placed after the swaps, it
cost 9.6 ps of setup on tile 11's dsp_node[62], which shares its buffer tree with net1341, and
routed timing read -4.57 ps at SS. The stage now runs before the swaps, which then time the
rerouted nets, and the final top reads +5.03 ps. ``make cut-check`` runs the scan on the final
layouts of each variant, and the base layout's two cuts are listed in signoff/pending.

Sign-off of eco_6
-----------------

Each whole run ran alone (runs/signoff/upb_tile_eco.txt, runs/signoff/upb_top_eco.txt).

* upb_tile-eco: SIGNOFF PASS, 28 checks; setup +6.5 ps, hold +7.3 ps, power 6.8075 mW, all as in
  eco_5.
* upb_top-eco: SIGNOFF PASS, 31 checks; setup +4.99 ps (func, SS), hold +4.42 ps (FF), power
  214.82 mW (164.82 without the SRAMs' assumed 50 mW), static IR drop 1.63%, 78,101 placed cells.
  The frozen check allowed the 4,025 listed removals and counted 8,273 nets rerouted against the
  base layout.

The before-and-after table of ``make eco-report`` (build/eco/report.rst). Its 1.0 column takes
the cell counts, leakage and hold buffers from the base layout that the ECO started from, which
for the top is top_route_36, but power and slack from runs/signoff.csv, where the base top's last
whole sign-off is 1.0's top_route_33; the table below names the source of each.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - eco_6
   * - tile: SLVT / LVT / RVT cells (tile_route_6)
     - 1,209 / 2,308 / 13,680
     - 322 / 1,170 / 15,705
   * - tile: leakage at SS, standard cells
     - 107.7 uW
     - 57.9 uW (-46.2%)
   * - tile: leakage at TT
     - 14.29 uW
     - 6.39 uW (-55.3%)
   * - top: SLVT / LVT / RVT cells (top_route_36)
     - 3,901 / 7,678 / 70,547
     - 1,575 / 3,086 / 73,440
   * - top: swapped SLVT to LVT, SLVT to RVT, LVT to RVT
     -
     - 558, 1,767, 5,149
   * - top: leakage at SS, standard cells (top_route_36)
     - 434.3 uW
     - 272.6 uW (-37.2%)
   * - top: leakage at TT (top_route_36)
     - 55.33 uW
     - 31.20 uW (-43.6%)
   * - top: hold buffers (top_route_36)
     - 6,049 cells, 4.09%
     - 2,024 cells, 1.33%
   * - top: power at the workload (sign-off; top_route_33 for the base)
     - 216.27 mW
     - 214.82 mW
   * - top: worst setup, hold at sign-off (top_route_33 for the base)
     - +20.5, +11.5 ps
     - +5.0, +4.4 ps
   * - flat timing, SS setup and FF hold
     - +15.6, +10.5 ps (top_route_36)
     - +5.0, +5.4 ps
   * - routed timing, func SS setup and FF hold, flow's extraction
     - +29.3, +12.9 ps (top_route_36)
     - +5.0, +5.6 ps

Removed hold buffers by class (``make hold-classes`` on top_route_36), each buffer with its
class in runs/eco_6_removed.csv:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
   * - tile_xbar
     - 2,379
     - 197.8
   * - sram
     - 808
     - 64.7
   * - port
     - 326
     - 25.0
   * - crossing
     - 230
     - 18.6
   * - other
     - 182
     - 14.1
   * - scan_hop
     - 96
     - 7.0
   * - tile_other
     - 4
     - 0.3

Own checks on the ECO layouts, all passing (``make VARIANT=eco``): scan shift through the 2
chains of the tile and the 8 of the top, equivalence of both routed netlists with the RTL, the
four-state reset check, targets (SLVT 1.87% and 2.02%, top hold buffers 1.33%, register-file read
net 30.0 um), tracks, bumps, flat timing, routed timing in both modes at SS and FF, the cut spacing
scan, early sign-off of both ECO DEFs, the except list and the integration notes' tables.

Slack between the clocks
------------------------

``make crossing-slack`` times the paths between core_clk and cfg_clk on sign-off's parasitics of
the signed-off top. At FF the worst hold from cfg_clk into core_clk is +5.0 ps (view_root_size[29]
to core_root_size[29]), so cfg_clk may arrive at its port at most 5.0 ps before core_clk; it may
arrive 30.8 ps late. On sign-off's parasitics of top_route_36, before the ECO, the same figures
were 30.2 and 45.3 ps: the hold selection keeps these paths only to its general 5 ps margin. The
integration notes give the table.

Not run or not checked
----------------------

* The whole sign-off of the base configurations (``make signoff-base``) on top_route_36. Its drc
  would fail on the two V5 cuts that the ECO mends, which signoff/pending lists for the base.
* The release run of 1.1 from a clean clone of a release commit.
* The cut spacing scan covers V5 on the tiles' pins, the only cut layer that both levels draw at
  a tile's edge (the tile routes up to M6 and the top keeps M4 off the port edges). Cuts of the
  top's supply grid are not in it.
