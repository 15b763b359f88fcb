release_4: make signoff of commit 4c63610 from a clean clone
============================================================

Release 1.0 (8103d83) was signed off in release_3. The commits after it change no RTL, flow
setting or constraint: they bring documents and run records to that run, add the band's track
count (scripts/band_capacity.py), hold the placement slack check to the -43 ps bar instead of
zero (scripts/check_flow.py, with its cases in tests/flow_slack), and make ``make signoff`` end
with the check that the generated tables of doc/integration.rst match the run. This run shows
that the commit as it stands, 4c63610, passes one ``make signoff`` from a clean checkout at
both levels, with every own check.

One clean clone of 4c63610, in a folder directly under the work area with an empty build
folder, ran on 24 December 2026, alone on the machine but for ``make unit-tests`` (2 minutes,
in the same clone, all passed) during the top's release run:

* ``make signoff`` from 15:23 to 16:52 (88.8 minutes). It built both levels, the tile's views
  and the hand-off, ran the whole sign-off of the tile and then of the top (each -j 8, with
  ``--record``), and then every own check.
* then ``make handoff`` (every view already built, 4 seconds), ``signoff run
  signoff/upb_tile.toml --release -j 8 --out build/signoff/rel_tile`` (8.9 minutes) and
  ``signoff run signoff/upb_top.toml --release -j 8 --out build/signoff/rel_top`` (58.7
  minutes), one after the other.

The flow rebuilt the layouts of record, tile_route_6 and top_route_33: every recorded figure came
out equal to runs/signoff.csv, which the ``--record`` runs left unchanged and the release runs
compared, and the clone's checkout was unchanged after the runs.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - upb_tile
     - upb_top
   * - make signoff
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks (rebuilt views equal, levels passed)
   * - signoff run --release
     - SIGNOFF PASS, 28 checks (record compared)
     - SIGNOFF PASS, 31 checks (rebuilt views equal, record compared)
   * - own checks, within make signoff
     - all passed
     - all passed, global-route overflow as its listed miss

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - upb_tile
     - upb_top
   * - setup slack, worst of func and shift at SS, TT and FF
     - +17.5 ps
     - +20.5 ps
   * - hold slack, worst
     - +7.3 ps
     - +11.5 ps
   * - static IR drop, VDD and VSS
     - 0.47% and 0.42% (limit 0.6%)
     - 1.32% and 1.63% (limit 2.4%)
   * - power at the workload, TT
     - 6.87 mW
     - 216.3 mW, counting the SRAMs twice (runs/release_3.rst, Power)
   * - die area
     - 3,589.2 um2 (goal 3,750)
     - 112,183 um2 (goal 115,000)
   * - placed cells, cell area
     - 17,197, 2,517.9 um2
     - 81,211, 12,205 um2
   * - node cycles, node interval x tiles
     - 237 (limit 256)
     - 19 x 12 = 228 (limit 256)

Own checks, in the order that make signoff runs them:

* the four-state reset check on the RTL and the synthesized netlists of both levels: passed;
* the floorplan check: the top is 381.9 x 293.8 um at 1.30:1 with the 40 x 40 um keep-out empty
  and channels of 11.81 to 11.95 um, the tile 42.34 x 84.78 um at 64% starting utilization, pin
  sides, macro orientation, the register-file fence and the chains as required: passed;
* early sign-off on both placed DEFs: the five checks that an early run makes passed at each
  level;
* placement slack against the -43 ps bar: tile -7.0 ps (TNS -7.9 ps), top 0.0 ps: passed;
* the overflow left by global routing: tile none; top 2 tracks on 2 edges, its listed miss;
* scan shift through all ten chains of the routed netlists, 256 bits each: 0 mismatches;
* the target checks: SLVT 7.03% (tile) and 3.31% (top), tile hold buffers 3.63% of cell area,
  the register file in one fence with no cell outside it and the pipes abutting it, the longest
  read net 30.01 um routed (limit 35 um): passed;
* the track check over each macro column (fullest 36.36%, 208 of 572 M6 tracks over node store
  macro 3) and the bump check: passed;
* equivalence of both routed netlists with the RTL: both proven (25 s and 15 s);
* flat timing with every tile's parasitics: SS setup +15.4 ps and hold +35.3 ps, FF setup
  +158.1 ps and hold +10.5 ps: passed, both on the layout and on the hand-off;
* the integration notes' ten generated tables match the run's reports and views.

The tool's summary lines of the two release runs are in runs/signoff/upb_tile.txt and
runs/signoff/upb_top.txt.

What failed or went unchecked
-----------------------------

* Nothing failed. The one listed miss, the top's global-route overflow, stands in
  signoff/pending.
* The drc check ran its default draw of the top's windows: the same 229 distinct windows as in
  release_3, in both of this clone's runs (scripts/drc_windows.py over the window files). The four further draws of
  release_2 were not repeated, so about 439 of the 1,170 windows stay covered in all.
* LVS extracted no devices, since the kit has no such deck. Glitch power is left out.
