top_hold_1 to top_hold_6: the top's hold buffers
================================================

top_route_16 signed off with 13,940 hold buffers among its 89,695 cells (15.5% of the cells,
1,151.1 um2 or 8.83% of the 13,042.5 um2 of standard cells). We traced every one of them with
``make hold-classes``, which times a stage of the top in each mode (the layout's own constraints,
func and shift) and corner, one corner a session, finds the worst hold paths through each buffer,
takes all hold buffers out in memory and times the same starts and ends again. A buffer takes the
class of the path that fails worst without the buffers. The target fails on a missing database,
on a layout without hold buffers and on a class that matches no endpoint. It was seen to fail on
each: a missing ``7_none.odb``, ``3_place.odb`` (no hold cells) and a copy of the results with
the SRAM endpoints taken out, and the summary also fails when one of the six sessions is missing.

The six runs restart the top from the placed database of top_route_16 (commit 8a1082e), with the
tile and its views of tile_route_4. Each reached detailed routing and, but for top_hold_4, the
final report.

Causes
------

* Estimates. Hold is repaired after the tree and after global routing, on estimated wires, and
  never taken back. Against the routed extraction, the platform's wire values put the registers'
  clock 40 ps late at FF and 70 ps at SS on the global routes (median), the SRAMs' 34 and 52 ps,
  but the tiles' clock pins only 15 and 22 ps. The skews that hold repair saw were therefore too
  large: 3,682 of the 13,940 buffers sit on paths that meet hold by 15 ps or more at both
  corners of the routed top without any buffer. The router's estimates follow the extraction
  rules once they are read (tools/README.rst), and then came within 6 ps of the extraction.
* Tile outputs. The tree builder balances a tile's clock pin against the tile's latest
  register, its view's max_clock_tree_path (264 ps at SS), but every tile port is registered on
  the free-running branch, and the tile's port budgets count from the mean arrival at its
  registers (205.5 ps late at SS, 97.8 ps early at FF). The port registers were clocked about
  90 ps (SS) and 50 ps (FF) before the crossbar's queues, so 4,977 buffers sat on the tiles'
  outputs into the crossbar. The views now carry that mean (``upb_tile_CORNER.clock``), and a
  chain of buffers before each tile's pin brings it to the top's own mean.
* SRAMs. Each SRAM's own clock buffer was a BUFx4 driving the macro's 25 fF clock pin, and the
  SRAMs were clocked 34 to 51 ps after the registers that drive them at SS. With a tree built on
  the rules' estimates, the nearest tree net of node store macro 2 was a trunk of the second
  level, and the macro was clocked about 300 ps early at SS (top_hold_4). The SRAMs now take a
  BUFx16f and hang only on nets that clock registers.
* Scan hops. The chains are stitched by location before the tree exists, and 5,731 of the
  top's 15,040 hops ran between clock leaves. Every scan hop that failed hold without its buffers
  was one of them. The top's chains are now stitched again leaf by leaf once the tree stands,
  which leaves 356 hops between leaves for 9% more scan wire (36.9 mm instead of 34.0 mm). The
  scan shift check passes on top_hold_6.
* cfg_clk. Its delay chain was balanced at SS only. On the tree of the rules' estimates, whose
  cells are mostly LVT and SLVT, an RVT chain scales more from FF to SS than the tree, and
  cfg_clk stood 22 ps after core_clk at SS and 47 ps before it at FF (top_hold_2). The tile and
  cfg_clk chains now take RVT or SLVT buffers at each step to meet both corners.
* Margin. The repairs before routing kept 15 ps of hold, the ECO 10 ps. Flat timing of
  top_hold_5 read hold at the tiles' outputs within 1 ps of the tiles' views, and at the stream
  inputs 2.4 ps worse at FF than the layout. The repairs before routing now keep the ECO's
  10 ps, and the layout constraints no longer add 10 ps to the stream inputs' hold. The sign-off
  constraints are unchanged.
* Ports. The inputs' minimum delay of 0 counts from the registers' mean clock arrival, and the
  reference register and the input register share only the root of the tree, so the 5% derates
  on both clock paths and the 8 ps of uncertainty come on top of the input registers' own place
  in the tree. This class stays, at 1.17% of cell area, because it is what the specification's
  port budgets ask for. The SRAMs keep 332 buffers on failing paths because of the macros' 50 ps
  hold at every corner.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers after the tree / after global routing / after the ECO
     - hold buffer area of cell area
     - setup / hold after the ECO (ps)
     - global route overflow
     - router violations
   * - top_route_16
     - as signed off
     - 6,352 / 13,930 / 13,940
     - 8.83%
     - +11.9 / +10.3
     - 3 tracks
     - 0
   * - top_hold_1
     - estimates on the extraction rules
     - 6,922 / 11,862 / 11,857
     - 7.90%
     - +14.8 / +10.8
     - 7 tracks
     - 0
   * - top_hold_2
     - tile pins balanced at SS, SRAM BUFx16f, chains by leaf
     - 4,334 / 9,109 / 9,101
     - 6.00%
     - +13.6 / +10.7
     - 2 tracks
     - 0
   * - top_hold_3
     - tile and cfg_clk chains for both corners, largest step first
     - 3,806 / 7,350 / 7,355
     - not measured
     - +11.0 / +11.3
     - 4 tracks
     - 0
   * - top_hold_4
     - chains by the ratio of the corners' gaps
     - 3,504 / 6,348
     - 4.32% at global route
     - +14.1 / +11.7
     - 2 tracks
     - 1 short on M6
   * - top_hold_5
     - SRAMs only on nets that clock registers
     - 3,400 / 6,169 / 6,169
     - 4.14%
     - +37.1 / +10.5
     - 3 tracks
     - 0
   * - top_hold_6
     - hold margin 10 ps before routing, stream inputs without extra hold
     - 2,955 / 5,284 / 5,298
     - 3.73%
     - +44.0 / +10.0
     - 1 track
     - 0

The ECO of top_hold_6 reports:

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack 44.009, total 0.000, hold slack 10.034, pins at or over limits 2.
   [INFO RCX-0970] The rounds end short of the target (limits), since the repairs of round 2 changed nothing.

and the hooks after its tree:

.. code-block:: text

   [INFO FLW-0916] cfg_clk: 12 buffers added, mean arrival -1.4 ps before core_clk's at SS and 23.1 ps at FF.
   [INFO FLW-0920] Tile clock pins: 42 buffers added; the tiles' registers come before the top's by 4/11, 3/12, ...
   [INFO FLW-0924] Scan chain 6: 14857 flops on 330 leaves, 329 hops between leaves (4661 before), 36486 um of hops (33583 before), ...

Classes
-------

Cells and area are the hold buffers of the routed top. Without gives the worst hold slack of
the class's buffered paths once all hold buffers are out (func at FF, func at SS, shift at SS
where it is worse), and needed the buffers on paths that fail without them in func. Clock
arrivals are the medians at FF, early at the start and late at the end, in ps.

.. list-table::
   :header-rows: 1

   * - class
     - top_route_16 cells, area
     - top_route_16 without (ps), needed
     - top_route_16 clocks (ps)
     - top_hold_6 cells, area
     - top_hold_6 without (ps), needed
     - top_hold_6 clocks (ps)
   * - scan hops
     - 1,406, 0.85%
     - -15.2 FF, -23.7 SS, 418
     - 286.9 / 328.1
     - 23, 0.01%
     - +6.1 FF, +24.2 SS, 0
     - 278.3 / 319.3
   * - tile outputs into the crossbar
     - 4,977, 3.22%
     - -22.9 FF, -18.3 SS, 2,025
     - 151.2 / 326.3
     - 1,821, 1.27%
     - +2.6 FF, +58.8 SS, 0
     - 167.4 / 318.3
   * - tile outputs elsewhere, registers into tiles
     - 315, 0.21%
     - -4.4 FF, +4.7 SS, 4
     - 153.2 / 326.9
     - 3, 0.00%
     - +15.0 FF, +98.8 SS, 0
     - 174.9 / 324.5
   * - SRAM pins
     - 3,126, 1.98%
     - -37.1 FF, -16.5 SS, 1,642
     - 287.6 / 345.8
     - 1,548, 1.04%
     - -25.2 FF, +24.8 SS, 332
     - 278.8 / 325.8
   * - between cfg_clk and core_clk
     - 327, 0.21%
     - +0.3 FF, +11.2 SS, shift -36.7 SS, 0
     - 287.4 / 326.6
     - 254, 0.18%
     - -13.4 FF, +45.9 SS, shift -28.7 SS, 213
     - 267.8 / 323.8
   * - stream, result, register and reset inputs
     - 2,847, 1.77%
     - -56.1 FF, -83.6 SS, 2,771
     - 274.1 / 332.4
     - 1,574, 1.17%
     - -49.5 FF, -59.7 SS, 1,545
     - 277.5 / 319.1
   * - scan inputs to the first flop
     - 4, 0.00%
     - +74.5 FF, +65.9 SS, 0
     - 296.6 / 325.7
     - 0
     - no buffered path
     -
   * - register to register
     - 938, 0.58%
     - +7.3 FF, +20.3 SS, 0
     - 286.7 / 326.9
     - 75, 0.05%
     - +9.2 FF, +40.0 SS, 0
     - 279.6 / 318.5
   * - all
     - 13,940, 8.83%
     -
     -
     - 5,298, 3.73%
     -
     -

top_hold_6 has 80,700 cells in 12,184.5 um2 (top_route_16: 89,695 in 13,042.5 um2), 5.85% of
them SLVT. The hold buffers are 6.6% of the cells. The registers' clock arrives earlier than in
top_route_16 (506 ps late at SS against 620), because the tree built on the rules' estimates
takes LVT and SLVT cells, and the derates on the clock paths cost less for it. Flat timing with
every tile's parasitics reads SS setup +20.8 ps and hold +26.0 ps, FF setup +194.8 ps and hold
+10.0 ps (top_route_16: +11.8, +29.9, +191.3 and +10.9). Sign-off of top_hold_6 ran with slack,
clocks and electrical only:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 994 s
   PASS  slack        36 of 36 items passed, 997 s
   PASS  clocks       16 of 16 items passed, 2893 s
   figures: period_ns=0.851 setup_slack_ns=0.043858 hold_slack_ns=0.010182

Sign-off's own extraction thus reads setup +43.9 ps and hold +10.2 ps, against +7.3 ps and
+7.9 ps for top_route_16.

Not run or open
---------------

* No whole sign-off of top_hold_6 was run, so drc, lvs, ir, gatesim, rtl and the rest are
  unchecked on it. The scan shift check passed on its routed netlist (chains 6 and 7 of 14,857
  and 185 flops), and the equivalence check proved its netlist equal to the RTL in 25 s. The
  flow's own tests in CI (``make test``) were not run.
* top_hold_4 ended detailed routing with one M6 short between scan_out[1] and scan_out[5] at
  the die's south edge (219.5, 0.06 um), where an obstruction takes the tracks, and its final
  report stopped on the same nets touching. top_hold_3, top_hold_5 and top_hold_6 routed the
  same pins clean. That spot was not traced further.
* The ECO of top_hold_6 ended with two pins at or over its own slew limit of 290 ps, which
  sign-off's electrical check, at Liberty's 320 ps, passed.
* The stages after the tree of top_hold_3 were overwritten by top_hold_4 before the final
  stage was classified, so its area share is not given.
* The port class is left at the specification's budgets. Clocking the input registers before
  the mean would cut it, but moves the same need onto the paths behind them, and was not tried.

The layout of record
--------------------

The layout of record, top_route_26 (runs/top_route_24.rst), was laid at the 1.3:1 outline on
the new tile with the fixes of top_hold_1 to top_hold_5: the estimates, the scan chains
restitched by leaf, the SRAM clocks and the balance of the tiles' pins and cfg_clk. The last two
changes of top_hold_6, the stream inputs' hold constraint in the layout SDC and the pre-route
margin of 10 ps, came after its run started and are not in it. It has 6,112 hold buffers in
489.6 of 12,225.4 um2 of standard cells (4.0%).

The release layout, top_route_33 (runs/top_route_27.rst), adds the routed hold repair of shift
mode on the AXI4-Lite inputs, with 30 ps in hand there, and the placement that takes the port
edges' capacity cut. ``make hold-classes`` ran on its routed database in the clean clone of
release 1.0 (8103d83, runs/release_3.rst) on 24 December 2026, in 41 seconds:

.. code-block:: text

   cells 81211, cell area 12205.4 um2
   hold buffers 4250 cells (5.2% of cells), 345.8 um2 (2.83% of cell area, bar 7%)

   class        cells     um2  %area   ends |  func fast         without   slow without | needed flow/func/shift
   scan_hop       170    13.2   0.11  15065 |       19.8     -4.2 / 14.4   53.9    24.7 | 6/6/6
   scan_port        0     0.0   0.00      7 |          -           - / -      -       - | 0/0/0
   tile_xbar      590    44.5   0.36   1346 |       42.0     11.6 / 24.8  111.1    75.1 | 0/0/0
   tile_other       0     0.0   0.00   3180 |          -           - / -      -       - | 0/0/0
   sram          1576   128.3   1.05   1292 |       17.8    -22.5 / 20.8   96.3    34.0 | 354/354/354
   crossing       221    19.6   0.16    320 |       27.7      -7.7 / 0.1  105.0    52.1 | 125/120/125
   port          1606   132.7   1.09  15228 |       17.0   -54.9 / -49.7   61.1   -63.6 | 1533/1531/1533
   other           87     7.5   0.06  13366 |       24.7      0.6 / 16.0   67.2    26.1 | 0/0/0

The columns of the flow's and shift mode's constraints and of the clock arrivals (launch 166 to
278 ps, capture 317 to 328 ps at FF) are left out of this excerpt; they match
func but for the port class (flow fast 7.0 and without -64.9 / -59.7 ps, since the layout
constraints keep 10 ps more on the inputs) and the crossing class (slow without -7.7 ps in flow
and shift). Against top_route_16, the hold buffers went from 13,940 cells and 8.83% of the
standard-cell area to 4,250 cells and 2.83%, below the tile's bar of 7%. Needed counts the
buffers on paths that fail hold without them at either corner. In func, 2,011 of the 4,250 are
needed: 1,531 on the ports (the specification's input budgets, counted from the registers' mean
clock), 354 at the SRAMs (the macros' 50 ps hold), 120 between cfg_clk and core_clk and 6 on
scan hops. The other 2,239, among them all 590 of the tile_xbar class and 1,222 of the SRAM
class, sit on paths that meet hold without them once routed. They were placed by the repairs on
estimated wires, and no step of the flow takes a buffer out again.
