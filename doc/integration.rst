Burzil-UPB integration notes
============================

Burzil-UPB is a hard macro for the tree-code gravity chip, which carries two copies, one beside
each tree-build engine. The block takes node descriptors and particles from the tree builder on
its west edge, returns one three-beat result per node on its east edge and has its registers on
AXI4-Lite at the south edge. It contains twelve copies of the hardened tile upb_tile, the top's
own logic and 14 SRAM macros, and it carries its own supply grid up to M9. What is seen at the
ports and registers is specified in the interface note (Burzil-UPB interface), and the structure
in the plan (Burzil-UPB plan).

These notes are for release 1.1, whose release run from a clean clone is still to come. Every
figure here comes from its layouts, eco_6: the recovery ECO on the layouts that the flow of
release 1.0 makes from the RTL of commit 86b96b7 (top_route_36 on tile_route_6), which keeps the
function, the outline, the pins and the clock tree and takes back leakage and hold buffers
(runs/eco_1.rst, runs/top_route_36.rst). Both ECO levels passed the whole sign-off (SIGNOFF
PASS, upb_tile-eco and upb_top-eco) on the layouts of commit 4c3f5c9. The hand-off views in
views/ are 1.1's, and each names its release in its first line. Release 1.0's views, signed off
in the release run of 8103d83 (runs/release_3.rst), are rebuilt by ``make handoff`` at that
commit. The tables
between the FIGURES markers are written by ``make integration-doc`` from the hand-off files, the
sign-off reports and the flat timing logs, and ``make signoff`` ends by checking that they match
its run. The rest of the text gives rules that do not follow the layout.

Outline and placement
---------------------

.. BEGIN FIGURES outline

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - place (um)
   * - die
     - 381.888 x 293.760
     - (0, 0) to (381.888, 293.760), aspect 1.30:1
   * - keep-out
     - 40.0 x 40.0
     - (341.888, 253.760) to (381.888, 293.760), no metal on M1 to M9

.. END FIGURES outline

The block must be placed at R0. Its abstract declares no symmetry, and sign-off covered R0 only.
The input streams face the tree builder on the west, and a mirrored copy would move the keep-out
and the pin edges with it. The keep-out is free on every layer for the chip's thermal and
process monitor. The block puts no cell, wire or strap in it, and the abstract leaves it open on
M1 to M9.

Signal pins stand on the die edge, at least two tracks apart, on M3 to M6.

.. BEGIN FIGURES pins

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
     - pin centres (um)
     - pin size, x by y (um)
   * - west
     - M4
     - 184
     - nd_*, nd_rel_*, pt_*
     - y = 93.804 to 206.604
     - 0.084 x 0.024
   * - west
     - M6
     - 100
     - nd_*, nd_rel_*, pt_*
     - y = 88.208 to 206.608
     - 0.069 x 0.032
   * - east
     - M4
     - 82
     - rs_*
     - y = 86.796 to 94.572
     - 0.084 x 0.024
   * - east
     - M6
     - 49
     - rs_*
     - y = 87.568 to 94.480
     - 0.069 x 0.032
   * - south
     - M3
     - 68
     - axil_*, cfg_clk, cfg_rst_n, scan_*
     - x = 29.241 to 230.049
     - 0.018 x 0.037
   * - south
     - M5
     - 53
     - axil_*, core_clk, core_rst_n, irq, scan_*, test_mode
     - x = 29.196 to 230.028
     - 0.024 x 0.084

.. END FIGURES pins

The abstract (views/upb_top.lef) is written as the tile's is. Within 0.5 um of the die edge it
gives the real shapes of M1 to M7, and over the rest of the die it blocks those layers whole,
except in the keep-out. Metal that touches a pin on the pin's layer is given as part of the pin,
since a router takes an obstruction there for another net. The chip must reach each pin from
outside the die on the pin's own layer. M8 and M9 carry only the block's supply straps, given as
the pins VDD and VSS. The abstract has no cut shapes, so the chip's router cannot see the
block's own vias under its pins: a via that the chip puts on a pin must keep the deck's cut
spacing from them, which the chip's own drc must check with the block's GDS in place. The block
met this inside itself, where the top's router put two V5 cuts on tile pins 32 nm from the
tile's cuts (runs/top_route_36.rst). ``make abstract-route`` places the abstract in a test die,
wires every signal pin out to the die's edge and routes it, and fails on any violation. On
eco_6 all 536 nets routed with none.

Note that the M9 straps reach 9 nm beyond the north and south edges, as the grid was drawn, and
the abstract gives them so.

Supplies
--------

The block has one supply, VDD and VSS at 0.7 V nominal (0.63 V at SS). Its grid runs M1 and M2
rails, M5 and M6 straps, M7 straps over the whole die and an M8 and M9 mesh. The M9 straps are
1.6 um wide, in pairs of VSS and VDD 3.2 um apart, one pair every 21.6 um. The chip must feed
the mesh from above, at bumps on the M9 straps. Sign-off's drop analysis took each bump as three
ideal source points on its strap, at the bump's centre and 8 um either side (a 16 um pad), in
this pattern:

.. BEGIN FIGURES bumps

.. list-table::
   :header-rows: 1

   * - rail
     - bumps (columns x rows)
     - M9 strap centre x (um)
     - bump centre y (um)
   * - VDD
     - 8 x 7
     - 7.2, 50.4, 93.6, 136.8, 180, 223.2, 266.4, 309.6
     - 21.6 to 280.8, every 43.2
   * - VDD
     - 8 x 6
     - 28.8, 72, 115.2, 158.4, 201.6, 244.8, 288, 331.2
     - 43.2 to 259.2, every 43.2
   * - VDD
     - 1 x 6
     - 352.8
     - 21.6 to 237.6, every 43.2
   * - VDD
     - 1 x 5
     - 374.4
     - 43.2 to 216, every 43.2
   * - VSS
     - 8 x 6
     - 4, 47.2, 90.4, 133.6, 176.8, 220, 263.2, 306.4
     - 43.2 to 259.2, every 43.2
   * - VSS
     - 8 x 7
     - 25.6, 68.8, 112, 155.2, 198.4, 241.6, 284.8, 328
     - 21.6 to 280.8, every 43.2
   * - VSS
     - 1 x 5
     - 349.6
     - 43.2 to 216, every 43.2
   * - VSS
     - 1 x 6
     - 371.2
     - 21.6 to 237.6, every 43.2

.. END FIGURES bumps

Every strap carries bumps 43.2 um apart. The rows of the two straps of a pair, and those of
neighbouring pairs, are offset by half that pitch, so that the rails alternate every 21.6 um
along x and along y. A strap that the keep-out shortens takes only the bumps that fit. With
bumps on every other strap pair only, the top's drop came to 2.47%, over its budget
(top_route_1). The chip should therefore place at least this pattern, with pads at least as
long along the strap as the 16 um assumed.

The requirements allow a static drop of 3% per rail inside the block, counted from the bump
points. We split it as follows:

.. list-table::
   :header-rows: 1

   * - part
     - budget per rail
   * - top, from the bump points to the pins of its cells, SRAMs and tiles
     - 2.4%
   * - tile, from its M6 supply pins to its cells
     - 0.6%
   * - chip, up to the bump points
     - outside this budget, set by the chip

The two levels' drops add, because each tile sits on the top's grid. Measured at the workload
below:

.. BEGIN FIGURES drop

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - drop (%)
     - drop (mV)
     - budget (%)
     - worst point
   * - upb_top
     - VDD
     - 1.32
     - 9.26
     - 2.4
     - u_node_store/g_macro[4].u_sram/u_macro
   * - upb_top
     - VSS
     - 1.63
     - 11.4
     - 2.4
     - u_node_store/g_macro[6].u_sram/u_macro
   * - upb_tile
     - VDD
     - 0.47
     - 3.26
     - 0.6
     - _1932_
   * - upb_tile
     - VSS
     - 0.42
     - 2.97
     - 0.6
     - clkbuf_leaf_7__0956_

.. END FIGURES drop

The worst points of the top lie at node store macros in the middle of the band. These drops
rest on the assumed SRAM power (3 mW for each 256x64 macro and 5 mW for each 256x128 macro),
because the SRAMs have no real power model, so they are estimates.

The power below is sign-off's on the top testbench's sustained workload (test=workload,
6.8 us), at the typical corner and the signed-off period. Each tile counts with the power of its
own testbench's workload. The SRAMs count twice: with their views' own power at the workload's
activity (47.2 mW for the 14, from sign-off's instance report) and with the assumed power above
(50 mW), so the total is an upper estimate, and without the assumed power it is about 166 mW.
The macros' part is the twelve tiles at 6.873 mW each (82.5 mW), the SRAMs' views (47.2 mW) and
the assumed power (50 mW), 179.7 mW in all. The tiles count only once their own sign-off run has
recorded their power, so a top run made beside the tile's own run reads about 83 mW low.
It leaves out glitch power, since the activity comes from a simulation without cell delays.

.. BEGIN FIGURES power

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - whole block
     - 214.8
   * - top, sequential
     - 21.1
   * - top, combinational
     - 4.4
   * - top, clock tree
     - 10.6
   * - macros: 12 tiles and 14 SRAMs
     - 178.8
   * - one tile, from its own workload
     - 6.807
   * - leakage of the top
     - 1.84

.. END FIGURES power

Clocks
------

The block has two clock inputs, both on the south edge. core_clk runs at 851 ps. cfg_clk is
core_clk divided by two in the chip's clock unit, and its rising edge must fall on a rising
edge of core_clk. The block times every path between the two clocks as synchronous, from one
ideal source at the two ports, so any skew that the chip leaves between the two ports comes
off those paths' slack. The Liberty views do not carry these paths, so the chip's timing cannot
see them. The table gives their worst slack in the signed-off layout, timed on sign-off's
parasitics of each corner, and the skew that the block takes each way. A cfg_clk edge that
arrives late at its port costs the setup of the paths into core_clk registers and the hold of
the paths into cfg_clk registers, and an early one the other two. The chip must keep the two
ports within the smaller figure of each column. In shift mode both clocks run at 5 ns and in
phase.

.. BEGIN FIGURES skew

.. list-table::
   :header-rows: 1

   * - corner
     - cfg to core setup (ps)
     - cfg to core hold (ps)
     - core to cfg setup (ps)
     - core to cfg hold (ps)
     - cfg_clk late by at most (ps)
     - cfg_clk early by at most (ps)
   * - SS
     - +240.5
     - +80.2
     - +278.2
     - +41.5
     - 41.5
     - 80.2
   * - FF
     - +555.5
     - +5.0
     - +606.1
     - +30.8
     - 30.8
     - 5.0

.. END FIGURES skew

The block's trees start at its clock ports. The insertion delay below is the mean clock arrival
at the registers, and the port skew the largest distance of a port register from that mean.
Each tile has a tree of its own behind its clock pin, and the top's core_clk tree reaches the
tiles' clock pins earlier than its own registers by about that tree's insertion delay, so that
the registers of both levels see the clock together.

.. BEGIN FIGURES clocks

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - SS insertion (ps)
     - SS port skew (ps)
     - FF insertion (ps)
     - FF port skew (ps)
   * - upb_top
     - core_clk
     - 488.0
     - 3.0
     - 307.9
     - 5.1
   * - upb_top
     - cfg_clk
     - 505.5
     - 0.7
     - 291.4
     - 1.2
   * - upb_tile
     - core_clk
     - 217.0
     - 20.9
     - 111.5
     - 16.8

.. END FIGURES clocks

The port budgets of the interface note (Burzil-UPB interface, Top ports) count from the mean
clock arrival at the registers. In the Liberty views, setup, hold and clock-to-output are
given at the block's pins against the clock edge at its clock ports, with the trees inside the
arcs, so the chip's timing needs only its own clock arrival at the two ports.

Resets
------

Both resets are active low. Each pin may fall at any time, and its fall, like its rise, takes
effect inside the block after a three-stage synchronizer and a reset tree of two stages in its
own domain. The interface note (Burzil-UPB interface, Clocks and resets) gives the behaviour in
full. For integration:

* Each reset must stay asserted for at least 16 core_clk cycles (8 cfg_clk cycles). Both may be
  asserted at any time and in any order.
* The ports go on as normal after a reset pin falls, for up to 6 cycles of their clock (3 in
  test mode). That holds for rs_*, nd_credit, pt_credit and nd_rel_* after core_rst_n falls,
  and for the AXI4-Lite outputs and irq after cfg_rst_n falls.
* The tree builder's reset must be asserted together with core_rst_n, and its credit counters
  must be out of reset no later than the cycle in which core_rst_n rises. Its counters reset to
  0. The block pulses its first credit no earlier than 8 core_clk cycles after core_rst_n rises
  (5 cycles in test mode, where the reset bypasses the synchronizer), and the eight initial
  credits of each stream come in eight consecutive cycles.
* core_rst_n alone clears the whole core domain and every node in flight. The register view
  keeps its values, and the engine returns to the configuration in force once the reset ends.
* cfg_rst_n alone clears only the AXI4-Lite port, the register view and irq. Traffic goes on.
* Resets of the two domains that overlap, or a core reset that begins less than 16 core_clk
  cycles after a cfg reset ends, can return the configuration registers and their core copy to
  their reset values, which leaves the engine disabled. Software must write the configuration
  again after such resets.
* Once a reset has taken effect its domain accepts nothing until the reset ends. The credits,
  nd_rel_valid and rs_tvalid stay low, and so do axil_awready, axil_wready and axil_arready
  until the register view has been reloaded after the cfg reset.
* The result receiver must ignore rs_tvalid while core_rst_n is low and discard a partial
  packet (fewer than three beats, no rs_tlast). After the reset the next beat is always a
  header beat.
* The AXI4-Lite master must offer no transfer while cfg_rst_n is low, as AXI4 requires of a
  master in reset.

Test
----

The block is full scan. Shift mode holds test_mode = 1 and scan_en = 1 and runs both clocks at
5 ns (200 MHz) in phase. In functional mode both must be held at 0. Chains 0 to 5 each pass
through the two chains of two neighbouring tiles, chain 6 holds the top's core_clk flops and
chain 7 its cfg_clk flops, so that no chain crosses clocks. The scan flops have only an
inverted output, so a chain with an odd number of inversions returns its input inverted.

.. BEGIN FIGURES chains

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
     - scan_out to scan_in
     - load at 200 MHz (us)
   * - 0
     - scan_in[0], scan_out[0]
     - core_clk
     - 5132
     - true
     - 25.7
   * - 1
     - scan_in[1], scan_out[1]
     - core_clk
     - 5132
     - true
     - 25.7
   * - 2
     - scan_in[2], scan_out[2]
     - core_clk
     - 5132
     - true
     - 25.7
   * - 3
     - scan_in[3], scan_out[3]
     - core_clk
     - 5132
     - true
     - 25.7
   * - 4
     - scan_in[4], scan_out[4]
     - core_clk
     - 5132
     - true
     - 25.7
   * - 5
     - scan_in[5], scan_out[5]
     - core_clk
     - 5132
     - true
     - 25.7
   * - 6
     - scan_in[6], scan_out[6]
     - core_clk
     - 14857
     - inverted
     - 74.3
   * - 7
     - scan_in[7], scan_out[7]
     - cfg_clk
     - 185
     - inverted
     - 0.9

.. END FIGURES chains

Chain 6 is three times the length of the others and sets the test time. Sign-off timed the
shift mode only. No capture mode was timed, so capture at speed is unchecked. The Liberty
views give scan_en a setup of about 960 ps against core_clk at SS, longer than a core period,
which a shift of 5 ns meets.

Views
-----

``make handoff`` builds the files below in build/handoff from the routed databases, and the
abstract and both Liberty files are committed in views/. Sign-off's rebuilt check holds the
committed views equal to the built ones. The GDS, the netlists and the SPEF are not committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner
     - rests on
   * - upb_top.gds
     - merged layout: the top's cells, the twelve tiles, the SRAMs and fill
     -
     - the kit's cell layouts, and the SRAMs as the kit gives them, which is empty cells
   * - upb_top.lef
     - abstract: signal pins, supply straps on M8 and M9, obstructions on M1 to M7
     -
     - the routed top
   * - upb_top_slow.lib
     - timing view of the whole block, with the tiles inside
     - SS, 0.63 V, 100 C, maximum RC
     - the kit's SS cells, the tile's SS view, the SRAMs' typical view
   * - upb_top_fast.lib
     - the same
     - FF, minimum RC
     - the kit's FF cells, the tile's FF view, the SRAMs' typical view
   * - upb_top.v, upb_tile.v
     - routed netlists, the top with the tile as a module of its own
     -
     -
   * - upb_top.spef, upb_tile.spef
     - extracted parasitics of each level, the tile's for every copy
     - one extraction for all corners
     - the kit's single set of extraction rules
   * - upb_top.func.sdc, upb_top.shift.sdc
     - the sign-off constraints of each mode, written out with their reference registers
     - both
     - the routed top

Points to note in the views:

* Each Liberty corner is written in a session of its own, without a driver on the inputs,
  because a driver at the clock port goes into every arc and two corners in one session give
  the fast view the slow clock-to-output. Both had hidden hold misses in the tile's views.
* One view serves both modes. scan_en and test_mode have arcs against both clocks, and the
  reset and scan ports have plain setup, hold and clock-to-output against their own clock. In
  functional mode the chip can bound the reset pins and the scan ports by its own exceptions,
  as the block's constraints do. axil_bresp[0] and axil_rresp[0] are tied low and have no arc.
* The setup and hold arcs include the block's 5% derates, but the clock-to-output arcs carry
  none (see below). The chip must derate the block's delay arcs (``set_timing_derate
  -cell_delay`` on its instance) by 1.05 late and 0.95 early, and must not derate its check
  arcs again.
* No arc holds clock uncertainty, which the chip's own constraints give.
* Internal paths through the SRAMs rest on their typical-only view with a 10% derate, and are
  estimates. No port path passes an SRAM, so the port arcs do not rest on it, but scan_in and
  scan_out of chains 0 to 5 pass the tiles and rest on the tile's views.
* The SDCs name their reference registers, chosen nearest the mean arrival at SS and FF
  together, and need none of the sign-off procedures. They keep the input driver
  (BUFx2_ASAP7_75t_R) and the loads of sign-off, which the port budgets assume. In a single run
  on top_route_16 without the driver, the AXI4-Lite inputs read hold 16.2 ps short at SS,
  because the driver's delay into their own port wire counts towards it. A chip driver there
  must therefore be at least as slow as that buffer.

``make handoff-timing`` times the hand-off netlists and SPEF flat under the functional SDC.
Sign-off chose the reference register at each corner alone, so its port paths can differ from
these by the spread of the port registers around the mean.

.. BEGIN FIGURES package

.. list-table::
   :header-rows: 1

   * - corner
     - hand-off, flat setup (ps)
     - hand-off, flat hold (ps)
     - sign-off setup (ps)
     - sign-off hold (ps)
   * - SS
     - +5.0
     - +28.4
     - +5.0
     - +27.3
   * - FF
     - +177.3
     - +5.6
     - +200.0
     - +4.4

.. END FIGURES package

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make correlation`` compares the Liberty arcs with flat timing of both netlists and their
SPEF (``make flat-timing``), on a few ports of every interface. The flat figure is the arc that
the flat path implies between the port and the clock port, without the SDC's drivers and
without uncertainty. The Liberty arc is read at that path's slews at both ports and at the
port's load, with the pin's own capacitance, which a timer adds to the load. Of the two edges
the table gives the one that binds in flat timing.

.. BEGIN FIGURES correlation

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - SS view
     - SS flat
     - SS flat - view
     - FF view
     - FF flat
     - FF flat - view
   * - nd_tvalid
     - setup
     - -201.1
     - -202.5
     - -1.3
     - -163.2
     - -164.2
     - -1.0
   * - nd_tvalid
     - hold
     - 313.4
     - 314.7
     - +1.3
     - 233.7
     - 234.9
     - +1.2
   * - nd_tdata[0]
     - setup
     - -206.8
     - -208.0
     - -1.2
     - -170.4
     - -171.3
     - -0.9
   * - nd_tdata[0]
     - hold
     - 318.6
     - 319.7
     - +1.1
     - 238.7
     - 239.7
     - +1.0
   * - nd_tdata[127]
     - setup
     - -210.6
     - -211.2
     - -0.6
     - -172.5
     - -173.3
     - -0.8
   * - nd_tdata[127]
     - hold
     - 322.9
     - 324.0
     - +1.1
     - 240.4
     - 241.5
     - +1.0
   * - nd_tuser[8]
     - setup
     - -214.2
     - -215.3
     - -1.1
     - -173.0
     - -173.9
     - -0.9
   * - nd_tuser[8]
     - hold
     - 322.4
     - 323.6
     - +1.2
     - 240.1
     - 241.1
     - +1.0
   * - nd_credit
     - clock to output, late
     - 632.6
     - 664.5
     - +31.9
     - 372.1
     - 391.5
     - +19.4
   * - nd_credit
     - clock to output, early
     - 602.9
     - 573.9
     - -29.0
     - 358.4
     - 341.8
     - -16.7
   * - nd_rel_valid
     - clock to output, late
     - 747.7
     - 785.2
     - +37.5
     - 437.6
     - 460.0
     - +22.4
   * - nd_rel_valid
     - clock to output, early
     - 716.1
     - 681.3
     - -34.8
     - 418.9
     - 399.2
     - -19.8
   * - nd_rel_slot[8]
     - clock to output, late
     - 676.9
     - 711.4
     - +34.5
     - 403.7
     - 424.6
     - +20.9
   * - nd_rel_slot[8]
     - clock to output, early
     - 633.8
     - 603.5
     - -30.4
     - 387.6
     - 369.4
     - -18.2
   * - pt_tvalid
     - setup
     - -218.7
     - -219.4
     - -0.8
     - -171.2
     - -172.1
     - -0.9
   * - pt_tvalid
     - hold
     - 331.4
     - 332.6
     - +1.2
     - 241.8
     - 242.9
     - +1.1
   * - pt_tdata[127]
     - setup
     - -207.7
     - -209.0
     - -1.3
     - -170.5
     - -171.4
     - -0.8
   * - pt_tdata[127]
     - hold
     - 321.7
     - 322.8
     - +1.1
     - 237.1
     - 238.1
     - +0.9
   * - pt_tlast
     - setup
     - -218.9
     - -220.2
     - -1.3
     - -174.6
     - -175.7
     - -1.1
   * - pt_tlast
     - hold
     - 327.7
     - 329.0
     - +1.2
     - 241.3
     - 242.6
     - +1.2
   * - pt_credit
     - clock to output, late
     - 651.8
     - 684.9
     - +33.1
     - 382.1
     - 402.1
     - +20.0
   * - pt_credit
     - clock to output, early
     - 622.3
     - 592.7
     - -29.6
     - 367.4
     - 350.5
     - -17.0
   * - rs_tready
     - setup
     - -126.2
     - -126.7
     - -0.5
     - -121.8
     - -122.8
     - -1.0
   * - rs_tready
     - hold
     - 336.6
     - 337.7
     - +1.1
     - 236.3
     - 237.4
     - +1.1
   * - rs_tvalid
     - clock to output, late
     - 679.4
     - 713.6
     - +34.2
     - 400.5
     - 421.3
     - +20.8
   * - rs_tvalid
     - clock to output, early
     - 634.9
     - 604.5
     - -30.4
     - 383.6
     - 365.7
     - -17.9
   * - rs_tdata[0]
     - clock to output, late
     - 662.6
     - 696.6
     - +34.0
     - 410.5
     - 431.9
     - +21.4
   * - rs_tdata[0]
     - clock to output, early
     - 623.7
     - 593.9
     - -29.8
     - 395.5
     - 377.0
     - -18.5
   * - rs_tdata[127]
     - clock to output, late
     - 635.9
     - 668.6
     - +32.7
     - 383.9
     - 404.0
     - +20.2
   * - rs_tdata[127]
     - clock to output, early
     - 597.8
     - 569.2
     - -28.6
     - 368.9
     - 351.8
     - -17.1
   * - rs_tlast
     - clock to output, late
     - 658.0
     - 691.2
     - +33.2
     - 392.4
     - 412.9
     - +20.5
   * - rs_tlast
     - clock to output, early
     - 620.7
     - 591.0
     - -29.7
     - 377.5
     - 360.0
     - -17.6
   * - axil_awvalid
     - setup
     - -231.5
     - -234.2
     - -2.6
     - -158.0
     - -159.0
     - -1.0
   * - axil_awvalid
     - hold
     - 371.6
     - 374.6
     - +3.0
     - 229.8
     - 232.0
     - +2.2
   * - axil_wdata[31]
     - setup
     - -250.4
     - -250.4
     - +0.1
     - -164.1
     - -163.3
     - +0.8
   * - axil_wdata[31]
     - hold
     - 384.1
     - 385.7
     - +1.6
     - 232.8
     - 233.8
     - +1.0
   * - axil_araddr[0]
     - setup
     - -239.1
     - -241.5
     - -2.5
     - -160.3
     - -161.7
     - -1.4
   * - axil_araddr[0]
     - hold
     - 362.3
     - 364.4
     - +2.2
     - 225.7
     - 227.2
     - +1.5
   * - axil_arready
     - clock to output, late
     - 697.9
     - 733.5
     - +35.6
     - 387.3
     - 407.6
     - +20.3
   * - axil_arready
     - clock to output, early
     - 646.4
     - 615.6
     - -30.9
     - 368.8
     - 351.4
     - -17.3
   * - axil_rdata[31]
     - clock to output, late
     - 675.5
     - 710.0
     - +34.5
     - 372.4
     - 391.9
     - +19.6
   * - axil_rdata[31]
     - clock to output, early
     - 636.9
     - 606.3
     - -30.7
     - 358.0
     - 341.5
     - -16.6
   * - axil_bvalid
     - clock to output, late
     - 662.0
     - 695.8
     - +33.8
     - 372.6
     - 392.1
     - +19.5
   * - axil_bvalid
     - clock to output, early
     - 630.7
     - 600.6
     - -30.1
     - 359.6
     - 342.8
     - -16.8
   * - irq
     - clock to output, late
     - 648.5
     - 681.9
     - +33.4
     - 363.3
     - 382.3
     - +19.1
   * - irq
     - clock to output, early
     - 617.3
     - 587.9
     - -29.4
     - 350.9
     - 334.7
     - -16.3

Figures in ps, from the layout of eco_6.
Flat timing less the view is -2.6 to +3.0 ps on the inputs' arcs.
With the clock-to-output arcs derated by 1.05 (late) and 0.95 (early), it is +0.1 to +1.5 ps on the outputs.

.. END FIGURES correlation

The input arcs agree with flat timing to within the interpolation of the tables. The
clock-to-output arcs are about 5% short for late paths and 5% long for early ones, because the
timing model leaves the derates out of its delay arcs. A view written with the derates set to 1
gave the same clock-to-output tables and different setup and hold tables, which shows it.
Derated as the point above asks, they agree with flat timing.

What was not checked
--------------------

* The DRC deck ran on 234 of the top's 1,170 windows in each draw, and five draws (the default
  and four seeds) covered about 439 of them, all clean (runs/release_2.rst). It ran on 36 of the
  tile's 45 windows. The rest of the die was not checked against the deck.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins, with no
  device extracted. The top's run took the SRAMs as their LEF pins and traced the tiles to their
  pins, and the tile's own run traced the inside of the tile.
* Glitch power is left out of the power figures.
* The power, the drop and the timing of paths through the SRAMs rest on the SRAMs'
  typical-only views and assumed power, and are estimates.
* No capture mode was timed.
* The abstract was routed onto in a test die with nothing else in it, not in the chip's own
  floorplan, and without the chip's supply grid over it.

The open rows of the pending list (signoff/pending), none of which stopped the sign-off:

.. BEGIN FIGURES pending

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - row
     - figure and cause
   * - flow_upb_top_grt_overflow
     - 5 tracks on 5 gcell edges after the last global route of the top laid out from the RTL of 86b96b7 (2 tracks on 2 edges in top_route_33 of release 1.0), one track each, at the mouth of the channel between tiles 2 and 3, between (178, 85) and (211, 93) um; every edge has free tracks and detailed routing ends with no violation; what limits it is M2 in the band's rows along the tiles' port edges, packed with crossbar cells and setup repair buffers, where the clock, reset and test nets rise from their pins at the channel's mouth, and the overflow moves between those rows and spreads from 2 to 8 tracks with small changes; 7 tracks in top_route_31 before global placement took the port edges' cut, 6 in top_route_32 with global routing's layer adjustments at placement too, 4 in top_route_34 with the clock, reset and test pins in the channel's middle, 4 in top_route_35 with the node store row off the band's middle (runs/top_route_27.rst)
   * - flow_upb_top_tile_cut_spacing
     - 2 V5 cuts of the top stand 32 nm from a tile's own V5 cut under the same pin, where the deck asks for 33 (V5.S.1-2-3), in the base layout of the top from the RTL of 86b96b7: (232.476, 84.752) um on tile 3's mem_rsp_data[37] and (213.948, 84.432) um on tile 2's dsp_node[62]; the tile's abstract carries no cut shapes, so the router of the top cannot see the tile's cuts; the recovery ECO routes the two nets again around the tiles' cuts (flow/eco.mk, cut spacing), and its layouts, which are the ones signed off, have none

.. END FIGURES pending

Rebuilding the hand-off
-----------------------

On a new layout, ``make handoff views correlation integration-doc`` rebuilds the files, copies
the new abstract and Liberty into views/ and refreshes the tables here, from the sign-off
reports in build/signoff. ``make integration-doc-check`` fails while a table is stale.
