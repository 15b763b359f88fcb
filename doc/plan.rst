Burzil-UPB plan
===============

Burzil-UPB is the upward-pass engine of the tree-code gravity chip. It takes the octree's
node descriptors and particles from the tree builder, computes each node's mass, center of
mass, six quadrupole terms and opening radius bottom-up, and sends them to the network port.
The chip carries two copies, one beside each tree-build engine. This note is the
specification: it gives the structure, the clocking, the sizes and margins and the floorplan.
What is seen at the ports and registers, the formats and the arithmetic are in
:doc:`interface`, and the tile's cycle-by-cycle schedule is in :doc:`schedule`.

Levels
------

We build two levels on ASAP7, both timed at core_clk = 851 ps.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - instances
   * - tile
     - upb_tile
     - sequencer, register file, multiply pipe, add pipe, iterative unit, load/store unit
     - TILES, one master, flips allowed
   * - top
     - upb_top
     - ingress, node table, scoreboard, dispatcher, crossbar, node store, particle buffer,
       packer, registers, reset synchronizers
     - 1

TILES is set in upb_pkg. The first synthesis at full size gave 14,689 cells for a tile and
69,364 for the top's own logic (runs tile_place_1 and top_place_1), so twelve tiles come to
about 246,000 cells, the nearest that the accepted range of 7 to 12 allows to the planned
320,000. TILES stays at 12. Both levels are far from their estimates: the tile is about 40%
below its 24,000 cells, because the register file and the pipes came out smaller than
planned, and the top is about 2.5 times its 28,000, mostly the crossbar's fourteen input
queues and return muxes (about 34,000 cells) and the scoreboard's 256 entries (about
11,000).

Data flow
---------

Descriptors and particles enter on the west edge. The ingress writes each descriptor into the
node table and each particle into a block of the particle buffer, and tells the scoreboard
that the node has arrived. A leaf is ready once its particle group is complete. An internal
node is ready once its descriptor has arrived and all its children's results have left the
packer. The dispatcher hands ready nodes to idle tiles. A tile reads its children's records
(or its particles) through the crossbar in two passes, computes the node and writes the
parent record back to the node store. It then raises its retire. The packer takes one retire
at a time, reads the five record words, sends three result beats on the east edge and then
credits the parent's scoreboard entry, frees a leaf's particle block and returns the
children's slots to the tree builder.

Back-pressure runs the other way. A stall on rs_tready holds the packer, a tile whose retire
is not taken stays busy, the dispatcher has no idle tile, nodes wait in the scoreboard and
leaf queue, and finally the ingress queues fill and stop returning credits. No stage drops
anything, because every queue is either bounded by credits or, like the leaf queue, by the
number of particle blocks.

Clocking
--------

* core_clk, 851 ps, clocks everything but the AXI4-Lite port and the register view.
* cfg_clk, 1702 ps, is core_clk divided by two by the chip's clock unit, with its rising edge
  on a rising edge of core_clk. Both are created on their ports and timed together, so the
  paths between the register view and the core copy are ordinary synchronous paths. A core
  path into a cfg_clk flop has one core period, and a cfg path into a core flop has one core
  period as well.
* Tiles see core_clk only. The tree builder gives a tile's clock pin the clock early by the
  tile's latest register, but the tiles register their ports on the free-running branch and
  count their port budgets from the mean arrival at their registers. A chain of buffers before
  each tile's pin therefore brings that mean, which the tile's views carry, to the mean at the
  top's registers, late at the slow corner and early at the fast one. In top_hold_6 the pins get
  the clock about 180 ps before the top's registers at the slow corner (about 475 ps), and the
  tiles' registers came within 16 ps of the top's at both corners after the tree
  (runs/top_hold_1.rst).
* The SRAMs' clock pins are taken off before the tree is built, so that they are clocked with
  the registers that drive and capture them rather than on a tree of their own. Afterwards each
  SRAM takes the place of a leaf buffer: a buffer of its own (BUFx16f, for the macro's 25 fF
  clock pin) beside the pin hangs on the net that feeds the nearest ungated leaf, and never on
  a trunk that only passes by. Hung on a leaf directly, an SRAM slowed that leaf's registers'
  clock edges past sign-off's 60 ps (run top_route_5).
* The cfg_clk tree, with under 200 registers, is short. Buffers at its root delay it until its
  mean arrival comes as near core_clk's as it can at both corners, because the two clocks are
  timed together and a gap would cost hold buffers on every path between them. RVT and SLVT
  buffers are mixed to follow the core tree from one corner to the other (in top_hold_6 within
  14 ps at both).
* Each tile has one clock gate at its datapath root, open from dispatch to the accepted
  retire and during reset, and closed in any cycle in which the sequencer stalls, so that a
  stall freezes issue and both pipes together. The port registers, the load/store unit and
  the iterative unit are on the free-running branch. In the register file each of the three
  write ports has a gate on its data and address registers, and each entry loads through its
  own gate. The entries' gates take the free-running clock. The load port, which the
  iterative result shares, has no register of its own. Its pair, half enables and data are
  selected at the file's edge from the load/store unit's and the iterative unit's outputs, which
  are on the free-running branch too, so a stall never holds back a load or an iterative write.
  Every gate is an ICG behind upb_clock_gate, with its test enable on scan_en and its enable
  ORed with the domain's reset.
* Shift mode: test_mode = 1 and scan_en = 1, both clocks at 5 ns in phase. In test mode the
  reset synchronizers pass the reset pins straight through.

Resets
------

Both resets are asserted asynchronously and synchronized in their own domain by a
three-stage synchronizer, followed by a registered tree of two stages at the top and one
more at each tile's port. Every flop has a synchronous reset, because ASAP7's scan flops have
none. The minimum assertion of 16 core_clk cycles is derived as follows.

.. list-table::
   :header-rows: 1

   * - item
     - core_clk cycles
   * - synchronizer
     - 3
   * - reset tree (two at the top, one in the tile)
     - 3
   * - two cycles of the slower clock
     - 4
   * - first synchronous clear of every flop behind it
     - 1
   * - total, rounded up with margin
     - 16

The behaviour of each reset alone is in :doc:`interface`.

Tile
----

The tile is a statically scheduled FP32 engine. Each cycle the sequencer issues one
multiply, one add, one load request and one read on port 5 (store data or an iterative
operand). It reads its microprogram ROM one cycle ahead into a prefetch register, from which
the microword register loads, and the pairs that the next word reads are decoded and
registered with it. Both decodes are thus done a cycle before the word is used.

* Register file: 24 entries of 32 bits, read ports 1 to 4 for the two pipes, port 5 captured
  in a register at the file's edge, and write ports for the multiply result, the add result
  and the load pair. The iterative result shares the load port: in a cycle without a load
  write it writes one half of its pair, with the pair address, a write enable for each half and
  the data selected once at the file's edge, so every entry has exactly three write sources.
  Reads and the bypass from both pipes' write-port registers reach the operand flops in one
  cycle. The microcode selects each operand's source statically, so no
  address comparator sits on that path.
* Multiply pipe: radix-4 Booth, compressor tree and a prefix final adder, three stages.
* Add pipe: align, prefix mantissa adder with leading-zero count, normalize and round, three
  stages. Issue to dependent issue is four cycles in both pipes.
* Iterative unit: radix-4 digit recurrence for the reciprocal and the square root, correctly
  rounded.
* Load/store unit: a request queue of four, bypassed when empty, 16 tags and the tag table
  that steers each response to its register pair.

The sequencer reads its microprogram one cycle ahead. A prefetch register takes the ROM's word
with no logic in front of it, the program counter runs one word ahead of the microword
register, and the pairs that the next word reads are decoded a cycle early and registered. The
schedule and every tile port stay the same cycle for cycle.

Loads are the only variable latency, and an iterative result waits behind any load write.
The sequencer keeps a pending bit for every pair that waits for a load and one for the
iterative result, and stalls the whole datapath when an operation needs one. Every
destination is reserved from issue to its last read, so a stall can never expose an old or a
new value too early.

The shared write port keeps three rules:

* A pending bit is set when its load or iterative operation issues, and is cleared only by
  the write through the load port (a load write to its pair, or the iterative result's write).
  The iterative unit's done alone does not clear it, because the result may still give way
  to a load write.
* While an iterative result waits for the port, no second iterative operation issues. The
  unit thus holds at most one result.
* An iterative result waits at most five cycles. At most five pairs wait for a load at a
  time, as counted over the schedule and reached in every tile run, and a load is written six
  or more cycles after its issue, so no run of load writes is longer than five cycles. An iterative operation therefore takes at most five cycles
  more than its fixed latency.

Seven-cycle read
~~~~~~~~~~~~~~~~

An uncontended node store read takes seven cycles from the cycle in which the tile's request
register is loaded to the first cycle in which both words can be read. Every stage is a
register, and every long wire has a whole cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - register loaded
     - where
   * - 0
     - tile request port register
     - tile, north edge
   * - 1
     - crossbar input queue head
     - band center
   * - 2
     - macro input register
     - beside the node store macro
   * - 3
     - macro read
     - node store
   * - 4
     - crossbar return register
     - band center
   * - 5
     - tile response port register
     - tile, north edge
   * - 6
     - register file pair
     - tile
   * - 7
     - readable
     -

Tile, as built
~~~~~~~~~~~~~~

The figures below are from the routed tile tile_route_6, as the target check
(``make target-check``) reads them from its DEF.

.. list-table::
   :header-rows: 1

   * - item
     - measured
     - limit
   * - register-file region
     - one fence, (7.99, 16.20) to (37.31, 68.04) um, 29.32 x 51.84 um
     -
   * - register-file cells
     - 4,821 cells, 911.4 um2, 60.0% of the fence
     -
   * - other units' logic in the fence
     - 1.12% of its area, no register-file cell outside it
     - 2%
   * - longest read net
     - 30.01 um routed (u_regfile/_00402_), none of 2,691 read nets over the limit
     - 35 um
   * - multiply pipe, add pipe
     - west and east of the fence, abutting it (gap 0.00 um)
     - 0.54 um
   * - hold buffers
     - 3.63% of cell area (1,173 cells, 91.3 of 2,517.9 um2)
     - 7%
   * - SLVT cells
     - 7.03% (1,209 of 17,197)
     - 35%

Port budgets
------------

The top's port budgets are the requirements'. Inputs go straight into a flop and outputs
come straight from one.

Every tile port is registered inside the tile and driven or captured by a register at the
top, so a path across the tile edge has a flop at both ends. We give the tile 600 ps of
external delay on every input and output. That leaves 851 - 600 - 25 = 226 ps inside the
tile for a port buffer and the flop's setup or clock-to-output, and 600 ps at the top for
the clock-to-output of the top's flop, the wire of up to about 250 um across the band and
a repeater or two. The largest distance is from the crossbar at the band's center to the
far corner of an end tile.

Port budgets count from the mean clock arrival at the registers, through the register whose
arrival is nearest that mean. The layout reads copies of the SRAM views marked as macros, so
that the router's timer leaves the SRAM clock pins out of that mean, as sign-off does. With the
platform's views it took an SRAM clock pin about 40 ps early as the reference, and the flow
read the result port 40 ps better than sign-off (runs/top_route_4.rst).

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - count
     - organization
   * - node moment store
     - fakeram_256x64
     - 10
     - two banks of five, bank = slot[0], row = slot[8:1], macro = record word
   * - node table
     - fakeram_256x128
     - 2
     - bank = slot[0]
   * - particle buffer
     - fakeram_256x128
     - 2
     - macro = particle index bit 0

Each macro stands behind an SRAM wrapper. The macros have one read-write port, no write mask
and typical-only Liberty, so their timing figures are estimates, derated by 10%.

A full leaf costs the particle buffer 24 accesses (8 row writes and two row reads per particle,
one per pass), so at one full leaf every 21.3 cycles the two macros are about 56% busy. An
eight-child node costs its bank 40 reads in pass 1, 16 in pass 2 and 5 writes, spread over
five macros.

Floorplan
---------

The floorplan follows the data flow from west to east.

* Top: a strip along the west edge holds the ingress, the scoreboard, the four 256x128 macros
  with their pins facing east, and the dispatcher. The north bank of each pair is turned round
  (R180), so that its pins, which gather at one end of the pin edge, face the band as the south
  bank's do. A band runs east from it through the middle
  of the die with the node store as one row of ten 256x64 macros in pairs that face a shared
  pin channel, logic rows above and below them for the east-west wiring, the crossbar at the
  band's center and the packer at the east end.
* Tiles stand in two rows of TILES/2 above and below the band with their ports facing it: the
  south row at R0 with ports on the tile's north edge, the north row flipped (MX). Channels
  between tiles are at most 12 um.
* The 40 x 40 um keep-out for the chip's thermal and process monitor takes the north-east
  corner. The east-most north tile therefore moves south into the band's east end, and the
  packer sits beside it next to the rs_* pins.
* Tile: ports on the north edge with the load/store unit beside them, the register file in the
  middle as one fenced, contiguous region, the multiply pipe on one side and the add pipe on
  the other with their operand flops on the file's edges, the iterative unit beside the file
  and the sequencer at the far end.
* Routing: tiles use M1 to M6 for signals. The top uses up to M7, over the tiles on M7 only.
  M8 and M9 carry only power.

As routed (run tile_route_6), the tile is 42.3 x 84.8 um at 64% starting utilization, from
64% of the scan netlist's cell area with the height twice the width. The register file's fence
is 29.3 x 51.8 um in the middle of the tile, filled to 60% (and never under six rows a bit),
with each operand bit in its own horizontal slice. The bit's 24 entries stand in four columns
(x = 16.31, 18.20, 21.01 and 22.90 um), the multiply operand flops on the fence's west edge and
the add and port 5 flops on its east edge. The strip west of the columns is sized for the write
logic alone at the placer's density. With more room there, read multiplexer leaves moved in
while their roots stayed east, and their nets crossed the first column, whose flops close M2
(runs/tile_grt_4.rst). The second and third columns stand 1.458 um apart, a strap pair and a
gcell each side, and the power grid centres an M5 pair in that gap, which is kept free of cells.
The M5 pairs stand 4.8 um apart, so no column lies within a gcell of one. The multiply pipe is
fenced in an 8 um strip to the west and the add pipe, with about half the cells, in a 5 um strip
to the east. The iterative unit is fenced south-east of the file, in a fence sized for its cells
at 64%, and the sequencer takes the rest of the band to the west, with a site of padding on each
side of its cells during global placement. The longest read net is 30.0 um routed. Global
routing keeps back 0.10 of M4 to M6 instead of the platform's 0.25, since no cell pin stands
there and the straps' via stacks are obstructions already, and it ends with no overflow (6
tracks in tile_route_5). Placement reads -7.0 ps before the tree, on the sequencer's
microprogram read, within the specification's bar of -43 ps (-39.5 ps in tile_route_5, -105.4
ps in tile_route_4 before the ROM was read a cycle ahead).

Top outline
~~~~~~~~~~~

The outline is derived from the band's routing demand, and the rest follows from the tiles and
the aspect ratio of 1.3:1.

* Band height. The band carries every east-west net between the tiles, the node store, the
  crossbar and the packer. On the routed top of run top_route_16, scripts/band_demand.py counts
  3,169 nets across the busiest vertical cut, at the crossbar (x = 200 um), and only 76 of them
  pass over the node store's macro row, whose macros block M1 to M4. The rest use the logic rows
  above and below it. scripts/band_capacity.py counts the usable horizontal tracks of those rows
  at the busiest cut of top_route_33 (x = 220 um). The DEF's tracks give 49.4 a micron, with M2
  at half since cells use it, and 45.4 once the M2 rails and the M6 straps are taken out. Global
  routing gives no horizontal capacity within 0.6 um of a port edge, which costs 1.2 um of
  height. Over the macro row, M6 keeps 572 tracks clear of the straps, and at 75% use they carry
  429 nets, 353 more than the 76 of top_route_16. The other 2,740 nets need
  2,740 / (0.75 x 45.4) + 1.2 = 81.7 um of logic rows, and with the 42 um macro row a band of
  123.7 um, so the band is 124 um (BAND_HEIGHT). With top_route_33's own counts at the cut
  (2,813 nets in the logic rows and 260 over the row) the same terms give 120.8 um. In
  top_route_33 the lower rows run at 83% at the cut and the upper rows at 68%, and M2 in the
  lower rows carries 528 nets on 457 usable tracks, which is where the overflow that is left
  stands (Top layout, below).
* Port edges. Each tile has 386 signal pins on its 42.3 um port edge, which leave upward on M3,
  M5 and M7 (about 50 tracks per micron). That is 18% of the vertical tracks over the edge, so
  the edges do not bind the band's height. They bind the gcell row on the edge, which global
  routing does not count for horizontal wires (Top layout, below).
* Height. Two tile rows of 84.78 um (tile_route_5) and the band give 293.56 um, rounded up to
  293.76 um on the grid of row pairs, so the band is 124.2 um.
* Width. At 1.3:1 the die is 381.89 um wide, on the site grid. Six tiles and five channels of
  11.88 um (220 sites, the most under 12 um) take 313.42 um, and the west strip gets the
  remaining 68.47 um. Its two 256x128 columns of 16.72 um leave pin channels of 17.52 um. A
  column's two macros (one in each corner) bring 538 pins, whose nets run north and south in
  the same channel, and at 50 vertical tracks per micron and 60% use they need about 18 um. The
  flow stops below 10 um (MACRO_CHANNEL). The strip's logic (about 3,800 um2) fills less than
  a third of the area between and beside the macros.
* Area. The die is 112,183 um2, within the goal of 115,000 um2. A tile two row pairs taller
  would still fit, three would not.

Top layout
~~~~~~~~~~

M1 to M6 are blocked over the tiles except for a ring of 0.5 um along the port edge, where
the tiles' abstracts keep their real shapes so that the pins can be reached. The other three
edges carry no pins and are blocked to the tile's boundary, since the top ran M6 through that
ring along the die's south edge and broke V6 spacing there (top_route_24). On M5 that ring is only 0.12 um deep and only along
the port edge: it holds the pins (0.084 um) and the end-of-line keep-out at their ends, and the
router can no longer run M5 inside a tile to reach a pin from below. M4 is closed along the
port edge and 0.1 um beyond it, because the abstract shows no cuts and the top's V4 landed
beside the tiles' own V4 under the pins (runs/top_route_13.rst). The abstract gives each pin
all of the tile's metal that touches it on the pin's layer, since the checker took the pins'
own wires, written as obstructions, for another net's metal (runs/top_route_11.rst).

Global routing of the top counts every track of M4 to M7 and keeps back 0.15 of M2, against the
platform's 0.25 on every layer. No cell pin stands on M4 to M7, and the tiles' shapes there are
obstructions already. With the stock adjustment the route ended 344 tracks over on the
horizontal layers of the band, mostly where the tiles' pins turn into it, and the detailed
router still found free tracks on every such edge. The router's noise cures on nets over the
tiles are off (tools/README.rst), since they added 30,487 buffers at global route. The route
ended 2 tracks over in top_route_5, none in top_route_8 once the north table macros faced the
band, 4 in top_route_10 with M5 closed over the tiles, and 3 in top_route_16, two of them above
tile 2, against 5,772 in top_route_3 (runs/top_route_5.rst, runs/top_route_10.rst,
runs/top_route_13.rst). Soft blockages over the mouths of all channels
cost 85 ps of setup at global route and were dropped.

The gcell row on each port edge lies mostly over the tile, and global routing gives it no
horizontal capacity, so that the broadcast buses (dsp_node, csr_inv_theta, csr_root_size),
which join the same pin of neighbouring tiles, start one gcell into the band. The band's M5
straps end 1 um short of every port edge, since below the moved tile they reached its edge and
left a pin with no clean access. At the 1.3:1 outline the route still ends a few tracks over in
the band's lowest rows above tile 2, where the crossbar's cells gather (runs/top_route_17.rst).


Routing tracks over the macro columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro column is the macro's placed footprint. The macros block M1 to M4, so nets cross a
column east-west on M6 and north-south on M5 and M7, on the tracks that the supply straps
leave. scripts/check_tracks.py counts, on the routed top of run top_route_10, the usable
tracks and the nets whose wires cross a column's whole extent on each layer.

.. list-table::
   :header-rows: 1

   * - macro
     - M6 east-west, nets / usable tracks
     - M5 north-south
     - M7 north-south
   * - node store, fullest of the ten
     - 231 / 560 (macro 3)
     - 94 / 329 (macro 4)
     - 56 / 242 (macro 1)
   * - node store, emptiest of the ten
     - 13 / 560 (macro 9)
     - 16 / 329 (macro 9)
     - 8 / 224 (macro 9)
   * - node table and particle buffer (four 256x128)
     - 0 / 1121 to 1128
     - 0 / 322 to 329
     - 0 / 224

No net crosses the four 256x128 macros in the west strip, and the fullest layer over any
column uses 41% of its tracks (34% in top_route_1, 35% in top_route_16, whose table is not
given here). The node store row is crossed north-south
as well as east-west, which the first floorplan did not foresee.

Power grid
----------

Tiles have M1 and M2 rails and M5 and M6 straps, with their supply pins on the M6 straps. The
top has rails and M5/M6 straps in the band, the strip and the channels, M5 straps over the
macros' M4 pins with M6 straps across them, M7 straps over the whole die tied to M6 below and
to the M8/M9 mesh above, and the mesh fed at the bump locations given as power sources. The
static drop limit of 3% is shared out as 2.4% for the top and 0.6% inside a tile, because the
two drops add. For analysis each 256x64 macro draws 3 mW and each 256x128 macro 5 mW.

Test
----

Full scan with ASAP7 scan flops. Each tile has two chains. The top has eight: chains 0 to 5
each pass through the two chains of two neighbouring tiles in floorplan order, chain 6 holds
the top's core_clk flops and chain 7 its cfg_clk flops, so that no chain crosses clocks.
Chains are stitched by location after global placement, and the top's own chains again by
clock leaf once the tree stands, so that a hop crosses from one leaf to another only where its
chain leaves the leaf (356 such hops of 15,040 in top_hold_6, against 5,731 in top_route_16).

In functional mode scan_en is held at 0, and the top's constraints bound the paths from the
scan inputs and to the scan outputs by two core periods instead of timing them against the
clock, since they carry nothing in that mode. The exception is sound because every scan
flop's SE pin is on the scan_en net, so with scan_en at 0 each flop takes its D input, and a
scan input drives nothing but the SI pin at the head of its chain (through a port buffer, and
at chains 0 to 5 through the tiles' scan_in pins to their chains' first flops). The scan shift
check traces each chain from its scan input to its scan output in the routed netlist and
shifts a pattern through it, which fails if a chain's head or its enable is wired otherwise.
The scan outputs are read only while shifting. Mode shift times all these paths.

RTL freeze
----------

The RTL is frozen at commit 02c2df4. Its last change came from the first whole sign-off of the
tile, whose RTL comparison could not read the register file's entries as an unpacked array
under 24 clock gates. From here on the RTL changes only for a failing test or a sign-off
finding that no layout change can meet, with the reason given in the commit. The top's
remaining timing misses (the dispatcher's ports of the far tiles, the crossbar's return paths)
are taken on in layout. The die and core areas at the freeze are in runs/freeze.rst.

One such change has come since, in commits 956e772 and 2fd992e. The top's gate-level runs
simulate the tiles from their RTL, from random start states, and the tile's assertions fired
before the chip's reset had passed the synchronizer: at first on the random contents of the
load/store unit, and then on a response from the crossbar, which was not reset yet. Every
assertion of the tile now waits until the tile's reset has been low for eight cycles in a row,
half the shortest reset, which the random contents of the synchronizer and the reset tree
cannot give. Synthesis drops the registers that count this, and both levels' netlists are byte
for byte those of the freeze, so the layouts stand. The RTL of record is therefore 2fd992e.

Two more changes of the tile follow, each recorded with its figures in the run records of the
freeze. A review of the design found four write sources at every register file entry against
the three write ports above, and the iterative result now writes through the load port (commit
f6f653c). The placement of tile_route_4 missed the specification's bar of -43 ps on the
sequencer's ROM path, and the ROM is now read one cycle ahead (commit 713e19c). Neither changes
the tile's ports in any cycle of the testbench or the schedule, but both change the netlist.
The tile's layout from this RTL was then routed as tile_route_6 and the top took its views in
top_route_33, and both signed off in the release run of 8103d83 (runs/release_3.rst).

A failing test then changed the top (commit 86b96b7). With enable 1 and a tile mask that
enables no tile in the core copy, no node was dispatched, so the engine never became idle and
the copy never took a later register write. The copy is now loaded in every cycle while its
mask enables no tile (the interface note, Configuration copy), which the top testbench's
mask_resume run checks. The tile's RTL and netlist are unchanged, and the top is laid out
again from the new netlist by the same flow.

Recovery ECO
------------

Release 1.1 is an ECO on the routed databases that the flow of release 1.0 builds: tile_route_6,
and for the top top_route_36, laid out from the RTL with the configuration copy's mend (RTL
freeze above). Its margins below were derived on 1.0's top_route_33. It keeps the RTL, the
constraints, the outline, the pins and the clock tree, and takes back leakage and hold-buffer
area that closure left behind (``flow/eco.mk``, variant ``eco``). Its steps are:

* The tile raises thresholds one step at a time (SLVT to LVT, LVT to RVT) on its
  combinational cells and port buffers where setup at SS allows. Cells go in batches from
  wide spare slack to narrow, and a batch's cells on any path under the margin, or driving a
  pin over a slew, capacitance or fanout limit, go back. Flops, clock gates, clock-tree cells,
  ties, taps and fill keep their masters. The three thresholds of a cell share one footprint
  and pin shapes, so no wire moves.
* The levels above the tile lean on its slack in two ways, and the tile's ECO spends on a port
  path or an endpoint only what they have beyond the margin. The top of 1.0, timed with the
  tile's views, gives the slack at each tile pin, worst over the twelve copies. Without this
  the top's path into dsp_node[23] of tile 11 fell to -2.9 ps on the ECO tile's view. Flat
  timing of 1.0 gives the slack of each register inside the tile within 200 ps, worst over the
  copies. It read a register of the load/store queue 28 ps below the tile's own timing, and
  without this flat timing of the ECO read -18.7 ps there. The window covers the widest spare
  slack that a batch of swaps may spend (200 ps), so that no register that flat timing reads
  below its own slack goes without a floor.
* Flat timing at SS then times the swapped tile in the top of 1.0, every copy with its own
  parasitics. The tile's cells on any path that flat timing reads under 2 ps keep their
  thresholds, and the swaps run again from 1.0's tile, up to four times. The gap between flat
  timing and the tile's own differs from path to path, so the slack of an endpoint does not
  bound it: on the ECO tile of eco_4 an OA332x1 arc read 98.8 ps flat against 87.3 ps in the
  tile's own timing, with the same input slew and load, and a path to an endpoint whose worst
  paths agreed in both read -3.6 ps flat at +7.9 ps in the tile (runs/eco_1.rst, eco_4). The
  top's swaps end with the same check, the ECO tile in place.
* The tile's views are written again from the ECO tile, one corner a session.
* The top selects hold buffers to remove in both modes at both corners, one session each. In
  each session a buffer comes out where the worst hold path through it, less the buffer's own
  delay, keeps the margin. The timer follows each removal, with the joined net estimated from
  the placement, so a second buffer on the same path sees the first one gone. A buffer leaves
  when every session took it out, and the rounds repeat until none does.
* The removals are routed: incremental global routing, the joined nets' wires destroyed and
  routed again, filler cells in the gaps and the supplies connected again. The flow's own
  extraction of the result is then timed in every mode and corner, and flat timing with the
  ECO tiles at both corners. The buffers whose joined nets lie on a hold path under the margin
  go back, and the selection starts again with them kept.
* Before the removals are routed, a last round of each attempt tries the smallest buffer of
  the same threshold (BUFx2) in place of each hold buffer that stays, in every mode and corner,
  and keeps it where every session reads the margin through it. BUFx2 takes less area, but at
  the light loads of most hold buffers it is the faster of the two (11.3 ps against 16.4 ps for
  BUFx4), so the round judges it on hold; setup is judged where the swaps start, which stop
  if it is under the margin. A first trial that resized in the swap stage, by setup slack
  alone, lowered flat hold at FF on the particle inputs.
* The tile's abstract has no cut shapes, so the router of the top can put a V5 cut on a tile
  pin closer to the tile's own cut under it than the deck's 33 nm. On the routed removals the
  tile's cuts within 1 um of its edge become V5 obstructions grown by that spacing, the top's
  nets that break it are routed again, the obstructions are removed, and a scan of every tile's
  cuts against the top's must then find none. top_route_36 had two such cuts.
* The top then raises thresholds as the tile did, on the rerouted layout, with sign-off's
  extraction of it (``signoff run --only parasitics`` on the routed removals) and the flow's
  own, and with flat timing of 1.0 giving the slack of the top's own endpoints. The detailed
  router moves neighbours of the rerouted nets too: without sign-off's extraction of the new
  wires, an SRAM read path of the particle buffer signed off at -10.2 ps.

Every decision takes the worse of two extractions of the same layout, sign-off's and the
flow's own, each in a timing scene of its own. On the layouts of 1.0 the ECO's sessions read
the worst setup and hold slack of each level within 1.1 ps of sign-off's report. The flow's
extraction reads wire capacitance about 10% above sign-off's (median over the tile's nets, 25%
on the clock leaves), and a first tile ECO judged on sign-off's parasitics alone signed off at
+5.5 ps while the flow's extraction read -16.0 ps. Flat timing and the hand-off SPEF use the
flow's extraction, so both must hold.

The margins are:

* Setup, 5 ps. Flat timing of 1.0 read its worst setup at SS 2.1 ps below the tile's own
  sign-off (+15.4 against +17.5 ps), and the ECO's sessions are within 1.1 ps of sign-off.
  That leaves 1.8 ps in hand. Paths on which flat timing reads less than the level itself are
  held by the flat slack above, not by this margin.
* Hold, 5 ps. Flat timing of 1.0 read FF hold 1.0 ps below the top's sign-off. Joined nets are
  timed on estimates in the selection and on the flow's extraction in the check after
  routing, and on one SRAM input sign-off read 2.8 ps less than that check.
* Hold at FF on paths from the core_clk data inputs, 16 ps. Flat timing counts the input
  budgets from the mean clock arrival of every register, the tiles' included, and at FF that
  reference is 13.8 ps earlier than the top's registers alone, which sign-off uses. With flat
  timing's own 2 ps in the check after routing, these paths keep 16 ps at the top.
* Hold on the AXI4-Lite inputs in shift mode, 35 ps: the general margin plus the 30 ps that
  the routed repair of 1.0 kept there for the cfg_clk port wire, which the flow's extraction
  reads 4.4 fF lighter than sign-off.

The flow's repair margin (10 ps after routing) is not used here. Each ECO configuration
(``signoff/upb_tile_eco.toml``, ``signoff/upb_top_eco.toml``) has the locked limits, a frozen
table whose start is 1.0's routed DEF, and goals for the workload's power. The removed buffers
are listed under the top's except, written by ``make eco-except`` and held to the ECO's own list
by ``make eco-except-check``.

Verification
------------

* A reference model (upb_model_pkg) with bit-exact FP32 and the node computation in the order
  of :doc:`interface`, cross-checked against the host's float32 hardware with flush-to-zero
  set.
* The tile testbench (upb_tile_tb) and the top testbench (upb_top_tb), both self-checking
  against the model and written from the specification by engineers other than the RTL's
  authors. The tile's workload prints the largest dispatch-to-retire time of an eight-child
  node or full leaf, and the top's the mean interval between such results.
* Assertions in upb_tile check the shared write port's rules (Tile) in every run of the tile
  testbench: single_iterative, pending_set_at_issue, pending_cleared_by_write and
  iterative_wait_bound. A failing assertion ends the run with an error, and sign-off's bench
  check then fails. Each was seen to fail in run collide on a copy of the RTL with its rule
  broken, and the rows F1-R2 to F1-R4 of :doc:`design_review` give the copies. The runs
  delays, congested and collide make results wait.
* Murphi models of the slot and scoreboard protocol, run by ``make model`` (see
  :doc:`protocol_model`).
* Unit tests of the floating-point units, the load/store unit, the crossbar and the registers.
* Setup at SS after placement, before the tree, with scan flops, clock gates, 5% OCV and 25 ps
  uncertainty in, is held to -43 ps at each level, about 5% of the period, so that long paths
  are fixed in the RTL or the floorplan and not left to timing repair (``make flow-slack``).
* Own checks of the targets that sign-off does not measure, listed in the README.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off's mutant check left seven survivors in the tile and five in the top. We gave
six of them a test that kills them, in the runs that the table names. The other six are
equivalent: no sequence at the tile's or the top's ports tells them from the RTL, for the
reason given. They remain survivors in the check's count, because its proof does not decide
them within its time limit. Survivors are named by source line, because the check's mutant
numbers can move from one run to the next.

Two bounds of the microprogram carry the load/store unit's cases. A load's tag is busy from
its request until its first reader at most, because the reader stalls until the data is
written, and a store's tag at most until the retire. Counted over the Tile schedule, an
internal node then holds at most 7 tags (5 loads and 2 stores at word 67) and a leaf at most
5 (two particle pairs, or its 5 stores). The delays runs of the tile testbench, which send
most responses of their late nodes 30 to 59 cycles late, report at most 7. Single tags are taken from tag 15 down, so
with at most 7 busy they lie in tags 9 to 15.

.. list-table::
   :header-rows: 1
   :widths: 6 14 32 48

   * - level
     - module
     - mutation
     - killing test, or why it is equivalent
   * - tile
     - upb_prefix_adder (u_fadd.u_round), line 74
     - carry_in stuck at 1 in the carry into bit 19
     - upb_tile_tb, runs random and wide. Half of their nodes take operands whose fractions end
       in a long run of ones, so M.0 = +0 + m0 passes a fraction whose low 19 bits are ones
       through the rounding adder without an increment. Word 0 then differs from the model.
   * - tile
     - upb_lsu, line 106
     - single_mask also sets tag 3 when tag 10 is the highest free tag
     - upb_tile_tb, runs delays. The first four nodes are eight-child nodes whose requests 29 to
       33 are answered only after request 34 (the second store) has been sent, so that store
       takes tag 10 with tags 11 to 15 busy. The leaked tag 3 is marked as a write, so
       stores_pending stays high and the node never retires.
   * - tile
     - upb_lsu, line 329
     - one pair's term in pair_ok_after inverted, so the pair counts as free when one of its
       tags is busy
     - Equivalent. pair_ok changes only when every other pair has a busy tag, which needs
       busy tags in seven pairs. An internal node's singles lie in tags 9 to 15 (four pairs), and
       a leaf holds at most 5 tags.
   * - tile
     - upb_lsu, line 326
     - ~&busy_after stuck at 1 in single_ok_after
     - Equivalent. single_ok is 0 only with all 16 tags busy, and a node holds at most 7.
   * - tile
     - upb_lsu, line 329
     - tag 10 taken as busy in pair_ok_after for the cycle of a particle read
     - Equivalent. It changes pair_ok only when pair 5 is the one free pair after the read,
       which needs busy tags in the seven other pairs. A leaf holds at most 5 tags besides the
       pair just taken.
   * - tile
     - upb_fmul, line 126
     - enable of s1_carry_6 inverted
     - upb_tile_tb, runs random and wide. Their rounding-edge operands include significands of
       1.5, whose products with a full-width operand are ties. Carry bit 6 decides the rounding
       of some of them, and the mutant register holds the carry of an idle cycle's operands.
   * - tile
     - upb_fadd, line 135
     - enable of s2_sum stuck at 1
     - Equivalent. Stage 2 feeds only add_port_data, which is loaded only at a gclk edge with
       add_valid_q[2] set. Stage 2 was loaded at the gclk edge before, where add_valid_q[1]
       set en, and gclk does not tick in between. The port register loaded during reset is
       neither written to an entry nor bypassed before an add writes it.
   * - top
     - upb_dispatcher, line 137
     - TILE_W'(i) >= tile_ptr stuck at 0 for one tile (tile 4), so the pick passes over it
       above the pointer
     - upb_top_tb, run stall. With tile 0 and each other tile enabled in turn, four root leaves
       are sent behind a held rs_tready. The dispatcher's and the packer's round robins must
       emit them in the order sent, whatever state they start in. With tiles 0 and 4 the
       mutant gives the last two leaves each other's tiles, and they leave swapped.
   * - top
     - upb_scoreboard, line 52
     - occupied of one entry e reads the tally of entry e ^ 16
     - Equivalent. occupied feeds only idle. If e is empty and e ^ 16 holds credits, e ^ 16 is
       occupied itself. If e holds credits before its descriptor, some other entry is occupied:
       an internal node's result releases as many slots as it took credits and a root's result
       its own slot, so the releases are at least one short of the nodes that have arrived.
   * - top
     - upb_scoreboard, line 256
     - idle stuck at 1 out of reset
     - upb_top_tb, run protocol. A depth-one tree in each row of the scoreboard sends its
       children first, and STATUS bit 0 must read 0 while the parent waits.
   * - top
     - upb_scoreboard, line 204
     - reuse test on arrival inverted in row 13 (entries 208 to 223)
     - upb_top_tb, run protocol, the same trees. The mutant takes the parent's descriptor in
       row 13 for a reused slot and drops it, so the tree never drains.
   * - top
     - upb_dispatcher, line 177
     - !read_valid stuck at 1 in commit
     - Equivalent. read_valid is high only in the two cycles after a commit, because a read that
       loses to an ingress write holds off the next write (write_hold). A commit needs
       pick_age = 2, which comes in the third cycle after the last commit.
