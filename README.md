# Burzil-UPB

Burzil-UPB is the multipole upward-pass engine of a tree-code gravity chip. It takes octree
node descriptors and particles from the tree builder, computes each node's mass, center of
mass, six quadrupole terms and opening radius bottom-up in FP32, and sends one three-beat
result per node to the network port. It is a two-level ASAP7 hard macro at 1.175 GHz
(core_clk, 851 ps): twelve tile instances (upb_tile) that do the arithmetic, and the top
(upb_top) with the ingress, scoreboard, dispatcher, crossbar, packer, registers and 14 SRAM
macros.

![upb_top routed, release 1.1 (eco_6)](doc/img/upb_top.png)

**Status: release 1.0 is commit 8103d83, signed off at both levels (runs/release_3.rst, and again from a clean clone of 4c63610 in runs/release_4.rst). Since then the configuration copy resumes after a tile mask that enables no tile (RTL of 86b96b7), CI judges routed slack in both modes, and the interface and integration notes say what the ports do at resets, releases and credits. Release 1.1, the recovery ECO on the layouts that the flow makes from that RTL, is built and signed off on the layouts of commit 4c3f5c9 (eco_6, runs/top_route_36.rst): SIGNOFF PASS for upb_tile-eco (28 checks) and upb_top-eco (31 checks), every own check passing, every target of 1.1 met. Release 1.1 is not released yet: the clean-clone `make signoff`, `make handoff` and `signoff run --release` of a release commit are still to run.**

Release 1.1 keeps the constraints, flow settings, outline, pins and clock tree of 1.0. It
starts from the routed databases that the flow of 1.0 builds: tile_route_6, unchanged, and the
top laid out again from the RTL of 86b96b7 (top_route_36). In a flow variant of its own
(`flow/eco.mk`, doc/plan.rst, Recovery ECO) it removes the top's hold buffers that routed timing
does not need, routes again the top's nets whose V5 cuts on a tile pin stand too close to the
tile's own cuts, and raises thresholds where setup at SS allows, at both levels. The tile's ECO
views feed the top's ECO. Each ECO level has its own sign-off configuration
(signoff/upb_tile_eco.toml, signoff/upb_top_eco.toml) with the same locked limits, a frozen
table whose start is the base routed DEF, and goals of its own. The hand-off views in views/ and
the integration notes are 1.1's; 1.0's views are rebuilt by `make handoff` at 8103d83. The
figures of 1.1 below come from eco_6's runs on the layouts of 4c3f5c9 (sign-off excerpts in
runs/signoff/upb_tile_eco.txt and upb_top_eco.txt); those of 1.0 from runs/release_4.rst, unless
a row names another run.

## Targets and results

### Release 1.1 (eco_6, layouts of 4c3f5c9)

| target | limit | measured | run |
|---|---|---|---|
| sign-off, tile ECO, func and shift, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +6.5 ps, hold +7.3 ps | upb_tile_eco, eco_6 |
| sign-off, top ECO | SIGNOFF PASS | SIGNOFF PASS, 31 checks; setup +5.0 ps (func SS), hold +4.4 ps (FF) | upb_top_eco, eco_6 |
| top hold buffers | at most 1.5% of the top's cell area, each remaining one needed | 1.33% (2,024 cells, 159.3 of 11,954.7 um2; 4.09% in top_route_36, 2.83% in 1.0); 4,025 removed, 567 taken down to BUFx2. A buffer stays where any mode and corner reads the path through it under the hold margin without it (5 ps; 16 ps at FF from the core_clk data inputs; 35 ps from the AXI4-Lite inputs in shift mode) | target check, make eco-report |
| leakage at SS 100 C, standard cells | at least 30% under 1.0 at each level | tile 107.7 to 57.9 uW (-46.2%); top 434.3 uW in top_route_36 (395.8 in 1.0) to 272.6 uW (-37.2%, and -31.1% against 1.0) | make eco-report |
| leakage at TT, standard cells | reported | tile 14.29 to 6.39 uW (-55.3%); top 55.33 uW in top_route_36 (48.41 in 1.0) to 31.20 uW (-43.6%) | make eco-report |
| power at the workload | no higher than 1.0's | tile 6.807 mW (6.873); top 214.82 mW (216.27), 164.82 without the SRAMs' assumed 50 mW | sign-off power |
| flat timing across the ECO levels | no negative slack | SS setup +5.0 ps, hold +28.5 ps; FF setup +177.3 ps, hold +5.4 ps | make VARIANT=eco flat-timing |
| routed setup and hold of each level, func and shift, SS and FF, flow's extraction | no negative slack | tile: setup +5.0 ps, hold +10.5 ps; top: setup +5.0 ps, hold +5.6 ps (worst of both modes) | make VARIANT=eco routed-timing |
| V5 cut spacing at the tiles' pins | none under 33 nm | 0 (2 in top_route_36, mended by the ECO's cut stage) | make VARIANT=eco cut-check |
| scan shift, every chain of the ECO netlists | passes | 2 chains of the tile, 8 of the top, 0 mismatches | make VARIANT=eco scan-check |
| equivalence of the ECO netlists with the RTL | proven | both levels proven | make VARIANT=eco equiv |
| static IR drop | 0.6% tile, 2.4% top | top 1.63% (worst rail) | sign-off ir |
| die, outline, pins, keep-out | unchanged | frozen: logic, ports, pins, pin order, outline and clock tree kept; the top's placement changes only in the 4,025 listed removals | sign-off frozen |
| SLVT share | reported again, at most 35% | tile 1.87% (7.03% in 1.0), top 2.02% (4.75% in top_route_36, 3.31% in 1.0) | target check |
| tile hold buffers | reported again, under 7% | 3.63% (unchanged) | target check |
| register-file read net | reported again, at most 35 um | 30.0 um routed | target check |

### Release 1.0 (runs/release_4.rst)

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

* Release 1.1's recovery ECO: its flow variant (flow/eco.mk), its sign-off configurations,
  eco_6's layouts with SIGNOFF PASS at both levels and every own check passing on them, the
  before-and-after records (runs/eco_1.rst, runs/top_route_36.rst), the hand-off views and
  integration notes of 1.1, and cases for the ECO's own scripts in the unit tests.
* The configuration copy is also loaded in every cycle while its tile mask enables no tile, so a
  register write always brings the engine back (the interface note, Configuration copy; the top
  testbench's mask_resume, which fails on the RTL before the mend). The top was laid out again
  (top_route_36) and the ECO ran on it.
* make test judges routed setup and hold of each level against its own constraints in both
  modes at SS and FF (routed-timing), and the spacing of the top's V5 cuts from the tiles' own
  under their pins (cut-check), on the layouts of both variants.
* The interface and integration notes give the ports' behaviour after a reset pin falls, resets
  of both domains together, slot releases and credits, the packer's depth, the registers' unnamed
  bits, and the skew between the two clock ports that the block takes.

Open:

* The release run of 1.1: from a clean clone of a release commit, `make signoff`,
  `make handoff` and `signoff run --release` on both ECO configurations. Until then 1.1's
  figures come from the layouts of 4c3f5c9, whose flow and checks are those of the commits
  since; later commits change only records, docs and the hand-off's tables.
* The base configurations (`make signoff-base`) were not run on top_route_36. Their drc would
  fail on the two V5 cuts that the ECO mends, which signoff/pending lists for the base layout.

Open, listed in signoff/pending with its figure:

* The top's global routing ends 5 tracks over on 5 gcell edges (top_route_36; 2 on 2 in
  top_route_33 of 1.0) at the mouth of the channel between tiles 2 and 3, where every edge has
  free tracks and detailed routing ends with no violation. Four attempts did not clear it
  (top_route_32, 34 and 35 left 4 to 6 tracks, and top_route_33's port-edge cut brought it from
  7 to 2; runs/top_route_27.rst).
  What limits it is M2 in the band's rows along the tiles' port edges, packed with crossbar
  cells and setup repair buffers, where the clock, reset and test nets rise at the channel's
  mouth: each change moved the overflow between those rows.

Known weaknesses:

* The recovery ECO's hold-buffer selection checks no slew, capacitance or fanout limit. On eco_6
  the flow's own extraction reads 7 pins over their slew limit at SS, by up to 2.0 ps
  (rebuffer3958/A at 322.0 ps against 320 ps, and six pins in the crossbar's port 2 writer
  queue); sign-off's electrical check passes.
* The hold selection keeps the paths between core_clk and cfg_clk only to its general 5 ps
  margin, so at FF the block takes cfg_clk at most 5.0 ps ahead of core_clk at the ports (30.2 ps
  on top_route_36 before the ECO; the integration notes, Clocks, and runs/top_route_36.rst).
* The ECO decides on the flow's timing, over its own and sign-off's extractions, and on flat
  timing, not on sign-off's timing itself, which judges the result only in the whole run. The
  top's hold at FF came out at +4.4 ps at sign-off (+2.2 ps in eco_5), where the ECO kept a
  5 ps margin on its own reading; sign-off reads some SRAM inputs up to 2.8 ps below the flow (doc/plan.rst, Recovery
  ECO).
* Flat timing and the tile's own timing read the same cell arc differently on some paths (an
  OA332x1 at 98.8 against 87.3 ps with the same slew and load, runs/eco_1.rst, eco_4); the
  cause is not found. The ECO's swaps end with flat timing to cover it.
* flow/scripts/route_eco.tcl, a routing hook of 1.0 whose scripts stay frozen, calls a command
  of the place-and-route tool's own outside tools/.

* The router's extraction reads the cfg_clk port wire 4.4 fF lighter than sign-off, so the
  AXI4-Lite inputs carry 30 ps of extra hold in the routed repair, and other paths between the
  two clocks keep only the repair's margin against that gap.
* The top's power counts the SRAMs twice, once by their views (47.2 mW) and once by the
  specification's assumed figures (50 mW), which sign-off adds to each instance, so 214.8 mW
  (1.1; 216.3 mW in 1.0) is an upper estimate. Power and IR drop rest on the SRAMs' typical-only views and are estimates.
* Six mutants are equivalent by a written argument that the mutant check's own proof did not
  decide (doc/plan.rst, Verification). The multiplier's surviving mutant is killed by the
  committed seeds, but only by 7 of 10 seeds tried.
* The unit tests of the crossbar and the registers run in Verilator, because the team
  simulator did not serve for them (tools/README.rst).
* The tile's abstract carries no cut shapes, so the top keeps M4 off the tiles' port edges, and
  the ECO's cut stage and cut-check keep the top's V5 cuts on tile pins clear of the tile's own.
  The top's abstract has none either, and the integration notes warn the chip's router.
* ASAP7 has no LVS deck with device extraction, and the drc check samples windows
  (runs/release_2.rst and runs/release_3.rst give the windows drawn).

## Building and testing

The test command is `make test` (CI runs it through `.ci/run`). It runs the sign-off
command's function checks (lock, design, bench, coverage, mutants, placement, goals) for both
levels after the layouts, the unit tests (with the cases of the abstract's pin script, of the
overflow reader and of the ECO's own scripts), a rebuild of the generated microprogram and the
four-state reset check, takes both levels through the flow to their GDS (`make layouts`), and
runs early sign-off on both placed DEFs, the placement slack check, the global-route overflow
check and the floorplan check. It then takes both levels through the recovery ECO of 1.1 to
its detailed routing and GDS (`make eco-layouts`), runs the ECO configurations' lock,
placement and frozen checks, early sign-off on both ECO DEFs and the except list check, and
runs the own layout checks (scan shift, targets, tracks, bumps, equivalence of both routed
netlists, flat timing, routed setup and hold of each level in both modes at SS and FF, and the
V5 cut spacing at the tiles' pins) on the base and the ECO layouts (`VARIANT=base` and
`VARIANT=eco`). A
miss passes only where `signoff/pending` lists it with its figure. It passed on a clean clone of
7c6974b in 77 minutes on this machine (`.ci/run` with an empty HOME), and rebuilt the ECO top's
routed DEF and removal list identical to eco_6's.

`make signoff` runs release 1.1's sign-off: it rebuilds 1.0's layouts, the ECO layouts and
the hand-off, runs the whole sign-off of signoff/upb_tile_eco.toml and then of
signoff/upb_top_eco.toml, one at a time (each records its figures in runs/signoff.csv), and then
every own check on the ECO layouts, early sign-off of the ECO DEFs, the except list check, the
before-and-after report (`make eco-report`, which fails if a level's leakage at SS is not 30%
under the base layout's or the top's hold buffers exceed 1.5% of its cell area) and the
integration notes' tables. In eco_6 the stages took, on this machine: the base layouts 10
minutes, the ECO layouts about 20, the tile's sign-off 9 and the top's 60, the own checks and
the report 10. `make signoff-base` runs release 1.0's configurations (signoff/upb_tile.toml,
signoff/upb_top.toml) on the base layouts with the own checks under `VARIANT=base` (89 minutes
on this machine in the run of 4c63610, runs/release_4.rst, before the ECO stages existed; not
run on top_route_36). The sign-off command
(`signoff`, version 1.6d on this machine) is the project's sign-off; only its SIGNOFF PASS signs
a level off.

Other targets:

* `make model` runs the Murphi models of the slot and scoreboard protocol (outside CI; needs
  the rumur package).
* `make upb_tile-place`, `make upb_top-final` and the other stage targets in `flow/flow.mk`
  rebuild a level up to a stage, from a database saved after each stage.
* `VARIANT=eco` (the default) points the own checks, the pictures and the hand-off at release
  1.1's layouts, and `VARIANT=base` at 1.0's, for example `make VARIANT=base flat-timing`.
* `make upb_tile-eco`, `make upb_top-eco` and `make eco-layouts` run the recovery ECO;
  `make eco-timing` times the ECO layouts in each mode and corner on the flow's extraction,
  `make eco-report` writes the before-and-after table (build/eco/report.rst), and
  `make eco-except` writes the top's except list into signoff/upb_top_eco.toml from the ECO's
  removal list.
* `make crossing-slack` times the paths between the two clocks on sign-off's parasitics of the
  signed-off top, for the integration notes' skew table.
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
