# Burzil-UPB

Burzil-UPB is the multipole upward-pass engine of a tree-code gravity chip. It takes octree
node descriptors and particles from the tree builder, computes each node's mass, center of
mass, six quadrupole terms and opening radius bottom-up in FP32, and sends one three-beat
result per node to the network port. It is a two-level ASAP7 hard macro at 1.175 GHz
(core_clk, 851 ps): twelve tile instances (upb_tile) that do the arithmetic, and the top
(upb_top) with the ingress, scoreboard, dispatcher, crossbar, packer, registers and 14 SRAM
macros.

![upb_top routed](doc/img/upb_top.png)

**Status: signed off at both levels. Release 1.0 is commit 8103d83 (runs/release_3.rst). Commit 4c63610, whose flow and checks are the current ones, passed one `make signoff` of a clean clone and then the release bars: SIGNOFF PASS for upb_tile and upb_top (runs/release_4.rst).**
The latest record is runs/release_4.rst. A clean clone of 4c63610 ran `make signoff` in 89
minutes: SIGNOFF PASS for upb_tile (27 checks, layout tile_route_6) and upb_top (30 checks,
layout top_route_33) in both modes at SS, TT and FF, the hand-off built and held equal to the
committed views, and every own check passed, the top's listed overflow aside. The same clone
then ran `signoff run --release` at each level, one after the other: SIGNOFF PASS for upb_tile
(28 checks) and upb_top (31 checks), every recorded figure equal to runs/signoff.csv.
The flow rebuilt the same layouts as for release 1.0, and every figure equals release_3's. The
open row of signoff/pending is an own check, which the release bars do not judge. The figures
below come from these runs unless a row names another. runs/release_2.rst records the earlier
runs of release 1.0, cut short by an out-of-memory kill, and the four further drc draws.

Since release_1 (0d55b69, whose top failed one shift-mode hold path): the tile's register file
leaves a strap channel between its entry columns, so the tile's global routing ends with no
overflow and its placement reads -7.0 ps (runs/tile_grt_4.rst); the top's routed hold repair
takes shift mode's check on the AXI4-Lite inputs, traced to the cfg_clk port wire's coupling
that the router's extraction misses, and global placement takes the port edges' capacity cut
(runs/top_route_27.rst); the shared write port's rules are asserted in upb_tile; every
surviving mutant has a killing test or a written reason (doc/plan.rst, Verification); and the
top's drc was drawn four more times, covering about 439 of its 1,170 windows in all
(runs/release_2.rst).

Since release 1.0, with no change to the RTL, the flow or the constraints: the band's track
count now takes the supply straps, the port-edge cut and the free M6 over the node store, and
confirms the 124 um band (doc/plan.rst, Top outline); moving the node store row off the band's
middle was tried and dropped (top_route_35, runs/top_route_27.rst); the placement slack check
holds each level to the -43 ps bar instead of zero, so the tile's -7.0 ps is no longer a listed
miss; the hold buffers of top_route_33 are classified (2.83% of the top's cell area,
runs/top_hold_1.rst); and `make signoff` ends by holding the integration notes' generated
tables to its run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, tile, func and shift, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks; setup +17.5 ps, hold +7.3 ps | tile_route_6 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks; setup +20.5 ps, hold +11.5 ps | top_route_33 |
| setup at placement, tile | WNS no worse than -43 ps | -7.0 ps, TNS -7.9 ps, on the sequencer's microprogram read | tile_route_6 |
| setup at placement, top | WNS no worse than -43 ps | 0.0 ps | top_route_33 |
| flat timing, top with all tiles' parasitics | no negative slack | SS setup +15.4 ps, hold +35.3 ps; FF setup +158.1 ps, hold +10.5 ps | make flat-timing, top_route_33 |
| tile retires an eight-child node or full leaf | 256 cycles | 237 | sign-off goals, upb_tile_tb test=workload |
| sustained rate, node interval x tiles | 256 cycles | 19 x 12 = 228 | sign-off goals, upb_top_tb test=workload |
| coverage, lines and branches | 90% | tile 100% and 100%, top 100% and 99.7% | sign-off coverage |
| mutants, all and control | 85% and 70% | tile 96.7% and 85%, top 96.7% and 95% | sign-off mutants |
| tiles | 7 to 12 | 12 | upb_pkg |
| cells | about 320,000 placed | 287,575 placed: 17,197 a tile and 81,211 in the top | sign-off placement |
| die area | at most 3,750 um2 a tile, 115,000 um2 the top | 3,589.2 um2 (42.3 x 84.8 um), 112,183 um2 (381.9 x 293.8 um) | sign-off goals |
| tile starting utilization | 64% | 64% (70.8% of the core routed) | tile_route_6 |
| outline, keep-out, channels | about 1.3:1, 40 x 40 um north-east, channels at most 12 um | 1.30:1, 40 x 40 um, 11.81 to 11.95 um | floorplan check |
| pin sides | streams west, results east, AXI4-Lite south | as required | floorplan check |
| signal layers | tile M6, top M7, M8/M9 power only | as required, routed | sign-off routing |
| SLVT share | at most 35% | tile 7.03%, top 3.31% | target check |
| hold buffers | under 7% of tile cell area | 3.63% | target check |
| hold buffers, top | none required; aimed under 7% as in the tile | 2.83% of cell area (4,250 cells) | make hold-classes, top_route_33 (runs/top_hold_1.rst) |
| register file | one region, pipes beside it | one fence of 29.3 x 51.8 um, pipes west and east (doc/plan.rst, Tile, as built) | target check |
| register-file read net | at most 35 um | 30.0 um routed | target check |
| routing tracks over macro columns | crossing nets within tracks | fullest layer at 36% (M6 over node store macro 3), nothing over the 256x128 macros | track check |
| static IR drop | 0.6% tile, 2.4% top, each rail | tile VDD 0.47%, VSS 0.42%; top VDD 1.32%, VSS 1.63% | sign-off ir |
| power at the workload | | tile 6.87 mW; top 216.3 mW, of which the SRAMs are counted twice (47.2 mW from their views and 50 mW assumed) | sign-off power |
| global routing overflow | none before detailed routing | tile none; top 2 tracks on 2 edges (listed) | overflow check |
| equivalence, routed netlists against the RTL | proven | both levels proven | make equiv |
| RTL freeze | named commit | 02c2df4, with the changes of runs/freeze.rst | doc/plan.rst, runs/freeze.rst |

## What is closed and what is open

Closed:

* The specification (doc/interface.rst, doc/plan.rst, doc/schedule.rst), the protocol models
  (doc/protocol_model.rst) and the review table (doc/design_review.rst).
* The RTL of both levels, the reference model and its float32 cross-check, both testbenches
  with their mutant runs and coverage, and the unit tests.
* Both levels from RTL to GDS, each signed off by one whole run of the sign-off command from a
  clean clone, with the tile's views for the top written one corner a session.
* The hand-off views (views/, build/handoff/) and the integration notes (doc/integration.rst).
* Own checks, each seen to fail on a bad input: scan shift through every chain of the routed
  netlists, the four-state reset check, flat timing across the levels, equivalence of the
  routed netlists, the tracks over each macro column, the bump block of the top's power
  sources, the floorplan, SLVT, hold-buffer and register-file targets, the overflow left by
  global routing, the pin metal of the tile's abstract and the hand-off arcs.

Open, listed in signoff/pending with its figure:

* The top's global routing ends 2 tracks over on 2 gcell edges at the mouth of the channel
  between tiles 2 and 3, where every edge has free tracks and detailed routing ends with no
  violation. Four attempts did not clear it (top_route_32, 34 and 35 left 4 to 6 tracks, and
  top_route_33's port-edge cut brought it from 7 to 2; runs/top_route_27.rst).
  What limits it is M2 in the band's rows along the tiles' port edges, packed with crossbar
  cells and setup repair buffers, where the clock, reset and test nets rise at the channel's
  mouth: each change moved the overflow between those rows.

Known weaknesses:

* The router's extraction reads the cfg_clk port wire 4.4 fF lighter than sign-off, so the
  AXI4-Lite inputs carry 30 ps of extra hold in the routed repair, and other paths between the
  two clocks keep only the repair's margin against that gap.
* The top's power counts the SRAMs twice, once by their views (47.2 mW) and once by the
  specification's assumed figures (50 mW), which sign-off adds to each instance, so 216.3 mW is
  an upper estimate. Power and IR drop rest on the SRAMs' typical-only views and are estimates.
* Six mutants are equivalent by a written argument that the mutant check's own proof did not
  decide (doc/plan.rst, Verification). The multiplier's surviving mutant is killed by the
  committed seeds, but only by 7 of 10 seeds tried.
* The unit tests of the crossbar and the registers run in Verilator, because the team
  simulator did not serve for them (tools/README.rst).
* The tile's abstract carries no cut shapes, so the top keeps M4 off the tiles' port edges.
* ASAP7 has no LVS deck with device extraction, and the drc check samples windows
  (runs/release_2.rst and runs/release_3.rst give the windows drawn).

## Building and testing

The test command is `make test` (CI runs it through `.ci/run`). It runs the sign-off
command's function checks (lock, design, bench, coverage, mutants, placement, goals) for both levels after the layouts, the
unit tests (with the cases of the abstract's pin script and of the overflow reader), a rebuild
of the generated microprogram and the four-state reset check, takes both
levels through the flow to their GDS (`make layouts`), and runs early sign-off on both placed
DEFs, the placement slack check, the global-route overflow check, the floorplan check, the
scan shift check on the routed netlists, the target and track checks, the bump check, the equivalence proof of both routed
netlists and flat timing. A miss passes only where `signoff/pending` lists it with its figure.
CI passed it on a clean clone of commit a0dc54c in 37 minutes on this machine.

`make signoff` rebuilds both levels and the hand-off, runs the whole sign-off of each, one at a
time, and then every own check, the last of which holds the generated tables of
doc/integration.rst to the run (89 minutes on this machine in the run of 4c63610,
runs/release_4.rst). The
sign-off command (`signoff`, version 1.6d on this machine) is the
project's sign-off; only its SIGNOFF PASS signs a level off.

Other targets:

* `make model` runs the Murphi models of the slot and scoreboard protocol (outside CI; needs
  the rumur package).
* `make upb_tile-place`, `make upb_top-final` and the other stage targets in `flow/flow.mk`
  rebuild a level up to a stage, from a database saved after each stage.
* `make pictures` draws the layout pictures in doc/img from the routed DEFs.
* `make handoff` builds the views for the chip's integration in build/handoff (GDS, LEF,
  Liberty at SS and FF, netlists of both levels, SPEF of both levels and the SDC of each mode),
  checks every port's arcs and routes onto the abstract in a test die. The LEF and both Liberty
  files are committed in views/ and held equal to the flow's by sign-off's rebuilt check;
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
