Burzil-UPB integration notes
============================

Burzil-UPB is a hard macro for the tree-code gravity chip, which carries two copies, one beside
each tree-build engine. The block takes node descriptors and particles from the tree builder on
its west edge, returns one three-beat result per node on its east edge and has its registers on
AXI4-Lite at the south edge. It contains twelve copies of the hardened tile upb_tile, the top's
own logic and 14 SRAM macros, and it carries its own supply grid up to M9. What is seen at the
ports and registers is specified in the interface note (Burzil-UPB interface), and the structure
in the plan (Burzil-UPB plan).

These notes are for release 1.1. Every figure here comes from its layouts, eco_5: the recovery
ECO on the layouts of release 1.0 (top_route_33 on tile_route_6), which keeps the function, the
outline, the pins and the clock tree and takes back leakage and hold buffers (runs/eco_1.rst).
Both ECO levels passed the whole sign-off (SIGNOFF PASS, upb_tile-eco and upb_top-eco) in the
working tree of commit d5292f9; the release run from a clean clone is still to come. The
hand-off views in views/ are 1.1's, and each names its release in its first line. Release
1.0's views, signed off in the release run of 8103d83 (runs/release_3.rst), are rebuilt by
``make handoff`` at that commit. The tables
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
     - 180
     - nd_*, nd_rel_*, pt_*
     - y = 96.300 to 187.500
     - 0.084 x 0.024
   * - west
     - M6
     - 104
     - nd_*, nd_rel_*, pt_*
     - y = 94.992 to 187.408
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
the pins VDD and VSS. The abstract has no cut shapes. ``make abstract-route`` places the
abstract in a test die, wires every signal pin out to the die's edge and routes it, and fails
on any violation. On eco_5 all 536 nets routed with none, as on top_route_33.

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
     - 215.3
   * - top, sequential
     - 21.1
   * - top, combinational
     - 4.3
   * - top, clock tree
     - 11.0
   * - macros: 12 tiles and 14 SRAMs
     - 178.9
   * - one tile, from its own workload
     - 6.808
   * - leakage of the top
     - 1.84

.. END FIGURES power

Clocks
------

The block has two clock inputs, both on the south edge. core_clk runs at 851 ps. cfg_clk is
core_clk divided by two in the chip's clock unit, and its rising edge must fall on a rising
edge of core_clk. The block times every path between the two clocks as synchronous, from one
ideal source at the two ports, so any skew that the chip leaves between the two ports comes
off those paths' slack. In shift mode both clocks run at 5 ns and in phase.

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
     - 496.1
     - 7.9
     - 307.6
     - 9.5
   * - upb_top
     - cfg_clk
     - 508.4
     - 0.6
     - 299.2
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
     - +26.8
     - +5.0
     - +26.5
   * - FF
     - +146.9
     - +5.0
     - +157.8
     - +2.2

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
     - -229.6
     - -231.5
     - -1.9
     - -176.5
     - -177.7
     - -1.2
   * - nd_tvalid
     - hold
     - 339.3
     - 341.0
     - +1.7
     - 245.3
     - 246.7
     - +1.4
   * - nd_tdata[0]
     - setup
     - -210.8
     - -212.2
     - -1.4
     - -174.7
     - -175.7
     - -1.0
   * - nd_tdata[0]
     - hold
     - 327.2
     - 328.5
     - +1.3
     - 241.5
     - 242.6
     - +1.1
   * - nd_tdata[127]
     - setup
     - -216.0
     - -216.6
     - -0.6
     - -175.2
     - -176.2
     - -1.1
   * - nd_tdata[127]
     - hold
     - 327.0
     - 328.2
     - +1.2
     - 242.1
     - 243.3
     - +1.1
   * - nd_tuser[8]
     - setup
     - -204.3
     - -205.0
     - -0.7
     - -171.2
     - -172.2
     - -1.0
   * - nd_tuser[8]
     - hold
     - 320.3
     - 321.6
     - +1.3
     - 238.1
     - 239.3
     - +1.2
   * - nd_credit
     - clock to output, late
     - 666.1
     - 700.0
     - +33.9
     - 387.9
     - 407.8
     - +20.0
   * - nd_credit
     - clock to output, early
     - 639.1
     - 608.3
     - -30.8
     - 374.6
     - 357.1
     - -17.5
   * - nd_rel_valid
     - clock to output, late
     - 760.6
     - 798.9
     - +38.2
     - 433.8
     - 456.1
     - +22.3
   * - nd_rel_valid
     - clock to output, early
     - 719.2
     - 684.6
     - -34.6
     - 417.2
     - 397.6
     - -19.6
   * - nd_rel_slot[8]
     - clock to output, late
     - 669.9
     - 704.0
     - +34.1
     - 393.9
     - 414.4
     - +20.5
   * - nd_rel_slot[8]
     - clock to output, early
     - 636.1
     - 605.4
     - -30.7
     - 378.6
     - 361.2
     - -17.4
   * - pt_tvalid
     - setup
     - -219.8
     - -221.9
     - -2.1
     - -174.0
     - -175.2
     - -1.2
   * - pt_tvalid
     - hold
     - 330.0
     - 331.6
     - +1.6
     - 242.3
     - 243.8
     - +1.5
   * - pt_tdata[127]
     - setup
     - -221.1
     - -222.6
     - -1.5
     - -175.4
     - -176.5
     - -1.1
   * - pt_tdata[127]
     - hold
     - 336.0
     - 337.3
     - +1.3
     - 241.4
     - 242.5
     - +1.1
   * - pt_tlast
     - setup
     - -201.4
     - -202.8
     - -1.5
     - -165.0
     - -166.0
     - -1.0
   * - pt_tlast
     - hold
     - 316.2
     - 317.5
     - +1.3
     - 233.7
     - 234.9
     - +1.2
   * - pt_credit
     - clock to output, late
     - 655.4
     - 688.4
     - +33.0
     - 382.7
     - 402.4
     - +19.7
   * - pt_credit
     - clock to output, early
     - 620.1
     - 590.2
     - -29.9
     - 369.2
     - 352.0
     - -17.2
   * - rs_tready
     - setup
     - -115.2
     - -115.9
     - -0.7
     - -104.1
     - -105.0
     - -1.0
   * - rs_tready
     - hold
     - 339.2
     - 340.4
     - +1.3
     - 226.1
     - 227.2
     - +1.1
   * - rs_tvalid
     - clock to output, late
     - 665.9
     - 699.7
     - +33.8
     - 393.0
     - 413.3
     - +20.3
   * - rs_tvalid
     - clock to output, early
     - 627.8
     - 597.7
     - -30.1
     - 377.7
     - 360.1
     - -17.6
   * - rs_tdata[0]
     - clock to output, late
     - 650.3
     - 683.7
     - +33.4
     - 394.0
     - 414.6
     - +20.6
   * - rs_tdata[0]
     - clock to output, early
     - 612.0
     - 583.0
     - -29.0
     - 379.7
     - 362.1
     - -17.7
   * - rs_tdata[127]
     - clock to output, late
     - 642.3
     - 675.4
     - +33.1
     - 382.2
     - 402.4
     - +20.2
   * - rs_tdata[127]
     - clock to output, early
     - 605.5
     - 576.4
     - -29.1
     - 368.5
     - 351.6
     - -16.9
   * - rs_tlast
     - clock to output, late
     - 652.0
     - 684.9
     - +32.9
     - 380.2
     - 400.0
     - +19.8
   * - rs_tlast
     - clock to output, early
     - 614.0
     - 584.7
     - -29.3
     - 366.6
     - 349.7
     - -16.9
   * - axil_awvalid
     - setup
     - -224.9
     - -227.4
     - -2.4
     - -161.6
     - -163.6
     - -2.0
   * - axil_awvalid
     - hold
     - 365.6
     - 368.8
     - +3.2
     - 234.7
     - 237.0
     - +2.2
   * - axil_wdata[31]
     - setup
     - -225.9
     - -227.4
     - -1.5
     - -157.6
     - -157.6
     - -0.1
   * - axil_wdata[31]
     - hold
     - 347.9
     - 349.6
     - +1.7
     - 223.8
     - 224.9
     - +1.0
   * - axil_araddr[0]
     - setup
     - -272.7
     - -272.8
     - -0.1
     - -180.5
     - -180.2
     - +0.2
   * - axil_araddr[0]
     - hold
     - 387.5
     - 388.1
     - +0.6
     - 239.3
     - 239.3
     - +0.0
   * - axil_arready
     - clock to output, late
     - 779.5
     - 819.7
     - +40.3
     - 434.5
     - 457.2
     - +22.7
   * - axil_arready
     - clock to output, early
     - 722.9
     - 688.9
     - -34.0
     - 412.9
     - 393.4
     - -19.4
   * - axil_rdata[31]
     - clock to output, late
     - 675.4
     - 710.0
     - +34.6
     - 383.5
     - 403.6
     - +20.1
   * - axil_rdata[31]
     - clock to output, early
     - 641.5
     - 610.9
     - -30.6
     - 372.2
     - 354.8
     - -17.4
   * - axil_bvalid
     - clock to output, late
     - 667.6
     - 701.9
     - +34.3
     - 377.5
     - 397.3
     - +19.8
   * - axil_bvalid
     - clock to output, early
     - 634.6
     - 604.1
     - -30.5
     - 364.6
     - 347.8
     - -16.8
   * - irq
     - clock to output, late
     - 658.9
     - 692.7
     - +33.8
     - 376.2
     - 396.0
     - +19.8
   * - irq
     - clock to output, early
     - 629.4
     - 599.4
     - -30.0
     - 365.5
     - 348.4
     - -17.1

Figures in ps, from the layout of eco_5.
Flat timing less the view is -2.4 to +3.2 ps on the inputs' arcs.
With the clock-to-output arcs derated by 1.05 (late) and 0.95 (early), it is +0.2 to +2.2 ps on the outputs.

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
     - 2 tracks on 2 gcell edges after the last global route (top_route_33), on M2 at the mouth of the channel between tiles 2 and 3, at (219, 84.6) and (232, 91.5) um; every edge has free tracks and detailed routing ends with no violation; what limits it is M2 in the band's rows along the tiles' port edges, packed with crossbar cells and setup repair buffers, where the clock, reset and test nets rise from their pins at the channel's mouth, and the overflow moves between those rows and spreads from 2 to 8 tracks with small changes; 7 tracks in top_route_31 before global placement took the port edges' cut, 6 in top_route_32 with global routing's layer adjustments at placement too, 4 in top_route_34 with the clock, reset and test pins in the channel's middle, 4 in top_route_35 with the node store row off the band's middle (runs/top_route_27.rst)

.. END FIGURES pending

Rebuilding the hand-off
-----------------------

On a new layout, ``make handoff views correlation integration-doc`` rebuilds the files, copies
the new abstract and Liberty into views/ and refreshes the tables here, from the sign-off
reports in build/signoff. ``make integration-doc-check`` fails while a table is stale.
