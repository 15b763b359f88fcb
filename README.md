# Burzil-UPB

Burzil-UPB is the multipole upward-pass engine of a tree-code gravity chip. It takes octree
node descriptors and particles from the tree builder, computes each node's mass, center of
mass, six quadrupole terms and opening radius bottom-up in FP32, and sends one three-beat
result per node to the network port. It is a two-level ASAP7 hard macro at 1.175 GHz
(core_clk, 851 ps): twelve tile instances (upb_tile) that do the arithmetic, and the top
(upb_top) with the ingress, scoreboard, dispatcher, crossbar, packer, registers and 14 SRAM
macros.

![upb_top routed](doc/img/upb_top.png)

**Status: release 1.0 (commit 0d55b69). The tile is signed off; the top is not.**
A clean clone of 0d55b69 ran `make signoff` (runs/release_1.rst). The tile passes (SIGNOFF PASS,
27 checks, layout tile_route_5, setup +11.7 ps, hold +11.1 ps, IR drop VDD 0.54% and VSS 0.41%
against 0.6%). The top fails two checks (28 passed, layout top_route_26): hold in shift mode at
SS is 7.2 ps short on axil_wdata[26] into the register block, and levels failed because the two
runs went side by side (now sequential again). The own checks pass on these layouts, make equiv aside (not run). Its setup is +40.9 ps, IR drop VDD 1.32% and VSS
1.62% against 2.4%, power 133.3 mW. The rows of the table below that name top_route_16 or
tile_route_4 are from the previous layouts and were not brought to these runs.

Since the previous layouts: each register-file entry has three write sources, the sequencer reads
its microprogram a cycle ahead (tile placement -39.5 ps against -105.4 ps), the top is 381.9 x
293.8 um (1.30:1, 112,183 um2) with 11.88 um channels (doc/plan.rst, Top outline), the top's
global routing ends with no overflow (top_route_26), its hold buffers take 4.0% of its cell
area against 15.5% of its cells (runs/top_hold_1.rst), and the hand-off views are built by
`make handoff` and committed in views/ (doc/integration.rst, whose tables still show
top_route_16). Open: the top's shift-mode hold miss, the tile's global routing (6 tracks over in
the register file, tile_route_5), the surviving mutants (not worked), the independent review's
open rows (doc/design_review.rst), and the release bars (`signoff run --release` not run).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, tile, func and shift, SS and FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; setup +29.4 ps, hold +9.8 ps | tile_route_4 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; setup +7.3 ps, hold +7.9 ps | top_route_16 |
| setup at placement, tile | WNS no worse than -43 ps | -105.4 ps before the tree, on the sequencer's own path (-72.1 ps in tile_route_2, +25.6 ps in tile_place_11) | tile_route_4 |
| setup at placement, top | WNS no worse than -43 ps | -22.6 ps, TNS -39.3 ps (-0.9 ps in top_route_12, -250.0 ps in top_route_3) | top_route_16 |
| setup, routed top, the flow's extraction | 851 ps | +11.9 ps, hold +10.3 ps after the ECO (+1.4 ps in top_route_15, which sign-off read at -4.3 ps) | top_route_16 |
| flat timing, top with all tiles' parasitics | no negative slack | SS setup +11.8 ps, hold +29.9 ps; FF setup +191.3 ps, hold +10.9 ps | make flat-timing, top_route_16 |
| tile retires an eight-child node or full leaf | 256 cycles (budget 224) | 237 (eight-child node), 212 (full leaf) | upb_tile_tb, test=workload |
| sustained rate, node interval x tiles | 256 cycles | 19.0 x 12 = 228 | upb_top_tb, test=workload |
| coverage, lines and branches | 90% | tile 100% and 100%, top 100% and 99.7% | sign-off coverage |
| tiles | 7 to 12 | 12 | upb_pkg |
| cells | about 24,000 a tile, 28,000 top | 15,146 a tile, 64,716 top (synthesized); 17,833 a tile and 89,695 top cells routed, 13,940 of the top's hold buffers | synthesis, tile_route_4, top_route_16 |
| tile starting utilization | 64% | 64% (70.5% of cell area routed) | tile_route_4 |
| outline, keep-out, channels | about 1.3:1, 40 x 40 um north-east, channels at most 12 um | 366.8 x 300.8 um (1.22:1), 40 x 40 um, 10 um | floorplan check |
| pin sides | streams west, results east, AXI4-Lite south | as required | floorplan check |
| signal layers | tile M6, top M7, M8/M9 power only | as required, routed | sign-off routing |
| SLVT share | at most 35% | 7.2% tile, 7.0% top | target check, routed |
| hold buffers | under 7% of tile cell area | 3.48% | target check, tile_route_4 |
| register file | one region, pipes beside it | one fence, pipes west and east | target check |
| register-file read net | at most 35 um | 24.3 um routed | target check, tile_route_4 |
| routing tracks over macro columns | crossing nets within tracks | fullest layer at 35% (M6 over node store macro 3), nothing over the 256x128 macros | track check, top_route_16 |
| static IR drop | 0.6% tile, 2.4% top | tile passes; top passes | sign-off ir |
| global routing overflow | none before detailed routing | tile none; top 3 tracks on 3 gcell edges (missed; 2 in top_route_15, 1 in top_route_12, none in top_route_8) | overflow check, tile_route_4, top_route_16 |
| RTL freeze | named commit | 02c2df4, assertions changed since (RTL of record 2fd992e) | doc/plan.rst, runs/freeze.rst |
| equivalence, routed netlists against the RTL | proven | both levels proven | make equiv, tile_route_4, top_route_16 |
| testbenches | pass | both pass, mutants pass their bars at both levels | sign-off function checks |

## What is closed and what is open

Closed:

* The specification (doc/interface.rst, doc/plan.rst, doc/schedule.rst), the protocol models
  (doc/protocol_model.rst) and the review table (doc/design_review.rst).
* The RTL of both levels at full size, the reference model and its float32 cross-check, both
  testbenches with their mutant runs and coverage, the unit tests.
* The tile from RTL to GDS: scan, clock tree, global routing with no overflow, routing with no
  violations, an ECO after routing, fill cells, merged GDS, its views for the top (LEF, Liberty
  at SS, FF and TT, each written in a session of its own) and a passing whole sign-off run in
  both modes and at both corners.
* The top from RTL to a routed, merged GDS with no router violations, its clock trees balanced
  against the tiles and against each other, and the SRAMs on the register tree.
* Own checks, each seen to fail on a bad input: scan shift through every chain of the routed
  netlists, the four-state reset check, flat timing across the levels, equivalence of the
  routed netlists, the tracks over each macro column, the bump block of the top's power
  sources, the floorplan, SLVT, hold-buffer and register-file targets, the overflow left by
  global routing, and the pin metal of the tile's abstract.

Open, each listed in signoff/pending with its figure:

* Setup at placement misses the specification's bar of -43 ps in the tile (-105.4 ps, on the
  sequencer's path from its program counter to its microword register, before the tree and
  any repair). The sequencer's cells are padded apart so that global routing ends without
  overflow; tile_route_2, without the padding, read -72.1 ps on another path. The tile meets setup at
  sign-off (+29.4 ps). The top reads -22.6 ps, within the bar, and is listed because the
  placement check fails on any negative slack.
* The top's global routing ends 3 tracks over on 3 edges, two in the band just above tile 2's
  port edge and one at the die's south edge, against the rule of none before detailed routing. Detailed routing
  clears them with no violations. Soft blockages at the channel mouths made it worse
  (runs/top_route_11.rst). Attempts: layer adjustments (top_route_5), the M5 closure over the
  tiles (top_route_10), the mouth blockages; the spot above tile 2, over since top_route_12,
  was not traced further.
Known weaknesses: a few mutants survive at each level (listed in the sign-off reports); the
unit tests of the crossbar and the registers run in Verilator because the team simulator did
not serve for them (tools/README.rst); two SRAMs in the west strip find no ungated clock net
within 88 um and hang one buffer higher in the tree to make up for the wire; useful skew in
the top's tree was tried once without a visible effect and is not used; hold buffers are 15%
of the top's cells, most of them on the crossbar's data and scan inputs, and were not traced
further. The tile's abstract carries no cut shapes, so the top keeps M4 off the tiles' port
edges to stay clear of the tiles' V4 under their pins; the top's drc sample covers 230 of
1,147 windows. Sign-off read the top's setup 5.7 ps below the flow's extraction in
top_route_15, so the top's ECO keeps a 10 ps setup margin.

## Building and testing

The test command is `make test` (CI runs it through `.ci/run`). It runs the sign-off
command's function checks (lock, design, bench, coverage, mutants, goals) for both levels, the
unit tests (with the cases of the abstract's pin script and of the overflow reader), a rebuild
of the generated microprogram and the four-state reset check, takes both
levels through the flow to their GDS (`make layouts`), and runs early sign-off on both placed
DEFs, the placement slack check, the global-route overflow check, the floorplan check, the
scan shift check on the routed netlists, the target and track checks, the bump check, the equivalence proof of both routed
netlists and flat timing. A miss passes only where `signoff/pending` lists it with its figure.
A clean clone of commit 731fb99 passed it in 37 minutes on this machine. A clean clone of
commit 420499c passed its layout and own-check targets, without the function checks.

`make signoff` rebuilds both levels, runs the whole sign-off of each, one at a time, and then
every own check. The sign-off command (`signoff`, version 1.6d on this machine) is the
project's sign-off; only its SIGNOFF PASS signs a level off.

Other targets:

* `make model` runs the Murphi models of the slot and scoreboard protocol (outside CI; needs
  the rumur package).
* `make upb_tile-place`, `make upb_top-final` and the other stage targets in `flow/flow.mk`
  rebuild a level up to a stage, from a database saved after each stage.
* `make pictures` draws the layout pictures in doc/img from the routed DEFs.
* `make handoff` builds the views for the chip's integration in build/handoff (GDS, LEF,
  Liberty at SS and FF, netlists, SPEF and the SDC of each mode) and checks every port's arcs;
  `make views`, `make correlation` and `make integration-doc` refresh the committed views, the
  comparison with flat timing and the tables of doc/integration.rst.

The project needs the machine's `signoff` command, Verilator, OpenROAD, KLayout and
OpenROAD-flow-scripts with the ASAP7 platform. The synthesis, layout, simulation and
equivalence tools, with their versions and the step that each runs, are listed in
[tools/README.rst](tools/README.rst).

## Where things are

| path | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | reference model (upb_model_pkg), tile and top testbenches, simulation models of the macros |
| tests/ | unit tests, model cross-check, reset, scan, track and equivalence checks |
| model/ | Murphi models of the slot and scoreboard protocol |
| constraints/ | SDC by level and mode |
| flow/ | layout flow settings and hook scripts |
| scripts/ | schedule generator, bump generator and own checks |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/ | design descriptions for sign-off |
| doc/ | plan, interface, schedule, protocol models, design review, integration notes |
| views/ | the top's LEF abstract and Liberty views, as make handoff writes them |
| runs/ | table of runs, a record of each run that decided something, sign-off figures and excerpts |
| tools/ | tool-specific make includes, synthesis script, equivalence scripts and notes |
