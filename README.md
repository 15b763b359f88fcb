# Burzil-UPB

Burzil-UPB is the multipole upward-pass engine of a tree-code gravity chip. It takes octree
node descriptors and particles from the tree builder, computes each node's mass, center of
mass, six quadrupole terms and opening radius bottom-up in FP32, and sends one three-beat
result per node to the network port. It is a two-level ASAP7 hard macro at 1.175 GHz
(core_clk, 851 ps): twelve tile instances (upb_tile) that do the arithmetic, and the top
(upb_top) with the ingress, scoreboard, dispatcher, crossbar, packer, registers and 14 SRAM
macros.

![upb_top placed](doc/img/upb_top.png)

**Status: not signed off.** Both levels are placed at full size. Routing, clock trees and a
whole sign-off run are the next work. Figures below come from commit 08fc9cf unless a
row names another run. A clean checkout of commit 0320adc, whose RTL and flow are the same,
gave the same placed figures through `make test`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, setup at placement, tile | 851 ps, WNS no worse than -43 ps | WNS +25.6 ps, TNS 0 | tile_place_11 |
| core_clk at SS, setup at placement, top | 851 ps, WNS no worse than -43 ps | WNS -279.4 ps, TNS -64.8 ns (missed) | top_place_4 |
| tile retires an eight-child node or full leaf | 256 cycles (budget 224) | 237 (eight-child node), 212 (full leaf) | upb_tile_tb, test=workload |
| sustained rate, node interval x tiles | 256 cycles | 19.0 x 12 = 228 | upb_top_tb, test=workload, sign-off bench at 4219b66 |
| tiles | 7 to 12 | 12 | upb_pkg |
| cells | about 24,000 a tile, 28,000 top | 15,146 a tile, 64,115 top (synthesized) | tile_place_11, top_place_4 |
| tile starting utilization | 64% | 64% (67.4% placed) | tile_place_11 |
| outline, keep-out, channels | about 1.3:1, 40 x 40 um north-east, channels at most 12 um | 366.8 x 271.1 um (1.35:1), 40 x 40 um, 10 um | top_place_4, floorplan check |
| pin sides | streams west, results east, AXI4-Lite south | as required | floorplan check |
| signal layers | tile M6, top M7, M8/M9 power only | pins and settings as required; not routed yet | floorplan check |
| SLVT share | at most 35% | 11.7% tile, 5.5% top | target check on the placed DEFs |
| register file | one region, pipes beside it | one fence, 0.6% foreign cells, pipes west and east | tile_place_11 |
| register-file read net | at most 35 um | 36.8 um, half-perimeter (missed) | tile_place_11 |
| hold buffers | under 7% of tile cell area | not measured: no clock tree yet | |
| static IR drop | 3% (0.6% tile, 2.4% top) | not run | |
| sign-off at SS and FF, both modes | SIGNOFF PASS | not run: routing is the next step | |
| testbenches | pass | both pass, mutants pass their bars at both levels | sign-off function checks |

## What is closed and what is open

Closed:

* The specification (doc/interface.rst, doc/plan.rst, doc/schedule.rst), the protocol models
  (doc/protocol_model.rst) and the review table (doc/design_review.rst).
* The RTL of both levels at full size, the reference model and its float32 cross-check, both
  testbenches with their mutant runs, the unit tests and the own checks (reset, scan, targets,
  floorplan, flow slack), all in CI.
* Both levels synthesized and placed at 851 ps with scan flops, clock gates, 5% derates and
  25 ps of uncertainty. The tile meets setup at placement.

Open, each listed in signoff/pending with its figure:

* The top misses setup at placement by 279 ps. The return registers of the crossbar are fed
  from macros up to 180 um away within one cycle (runs/top_place_4.rst). Registering the
  particle data beside its macros moved the worst path to the node store's far macros without
  shortening it, and was not kept (runs/top_place_5.rst).
* The tile's longest register-file read net is 36.8 um against 35 um, one read-address decode
  that spans all bit slices (runs/tile_place_11.rst).

Not started: clock trees, routing, GDS, the whole sign-off run in both modes, IR drop, flat
timing across the levels, coverage and the hand-off views. The design is **not signed off**.
Known weaknesses: five mutants survive at the top (round-robin order among tiles, two
scoreboard error and idle terms, a dispatcher commit term), and the unit tests of the crossbar
and the registers run in Verilator because the team simulator did not serve for them
(tools/README.rst).

## Building and testing

The test command is `make test` (CI runs it through `.ci/run`). It runs the sign-off
command's function checks (lock, design, bench, mutants, goals) for both levels, the unit
tests, a rebuild of the generated microprogram, the four-state reset check, synthesis and
placement of both levels at full size, the floorplan check, early sign-off on both placed
DEFs, the placement slack check, the scan shift check and the target checks. A miss passes
only where `signoff/pending` lists it with its figure.

Other targets:

* `make model` runs the Murphi models of the slot and scoreboard protocol (outside CI; needs
  the rumur package).
* `make upb_tile-place`, `make upb_top-place` and the other stage targets in `flow/flow.mk`
  rebuild a level up to a stage, from a database saved after each stage.
* `make pictures` draws the layout pictures in doc/img from the latest placed DEFs.

The project needs the machine's `signoff` command, Verilator, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform. The synthesis, layout, simulation and
equivalence tools, with their versions and the step that each runs, are listed in
[tools/README.rst](tools/README.rst).

## Where things are

| path | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | reference model (upb_model_pkg), tile and top testbenches, simulation models of the macros |
| tests/ | unit tests, model cross-check, reset and scan checks |
| model/ | Murphi models of the slot and scoreboard protocol |
| constraints/ | SDC by level and mode |
| flow/ | layout flow settings and hook scripts |
| scripts/ | schedule generator and own checks |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/ | design descriptions for sign-off |
| doc/ | plan, interface, schedule, protocol models, design review |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | tool-specific make include, synthesis script and notes |
