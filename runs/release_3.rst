release_3: release 1.0, commit 8103d83, run to its end
=====================================================

One clean clone of commit 8103d83 ("Release 1.0"), in a folder directly under the work area with
an empty build folder, ran on 24 December 2026, alone on the machine apart from short layout
trials in another checkout:

* ``make signoff`` from 10:04 to 11:23 (79.1 minutes). It built both levels, the tile's views and
  the hand-off, ran the whole sign-off of the tile and then of the top (each -j 8, with
  ``--record``), and then every own check.
* then, in the same clone, ``signoff run signoff/upb_tile.toml --release -j 8 --out
  build/signoff/rel_tile`` (8.2 minutes) and ``signoff run signoff/upb_top.toml --release -j 8
  --out build/signoff/rel_top`` (52.8 minutes), one after the other.

The layouts are tile_route_6 and top_route_33, the same as in release_2. Every recorded figure
came out equal to runs/signoff.csv, which the ``--record`` runs left unchanged and the release
runs compared. This completes what release_2 left open: the top's run with the release bars now
has the hand-off to compare, and one ``make signoff`` of 8103d83 went through to its end.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - upb_tile
     - upb_top
   * - make signoff
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks (rebuilt views equal)
   * - signoff run --release
     - SIGNOFF PASS, 28 checks (record compared)
     - SIGNOFF PASS, 31 checks (rebuilt views equal, record compared)
   * - own checks, within make signoff
     - all passed, placement slack as its listed miss
     - all passed, global-route overflow as its listed miss

The tool's summary lines of the two release runs are in runs/signoff/upb_tile.txt and
runs/signoff/upb_top.txt.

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
     - 216.3 mW (below)
   * - die area
     - 3,589.2 um2 (goal 3,750)
     - 112,183 um2 (goal 115,000)
   * - placed cells, cell area
     - 17,197, 2,517.9 um2
     - 81,211, 12,205 um2

Own checks, in the order that make signoff runs them: the four-state reset check on the RTL and
the synthesized netlists of both levels, the floorplan check (top 381.9 x 293.8 um at 1.30:1,
channels 11.81 to 11.95 um), early sign-off on both placed DEFs, placement slack (tile -7.0 ps,
TNS -7.9 ps, a listed miss; top 0.0 ps), the overflow check (tile none; top 2 tracks on 2 edges,
a listed miss), the scan shift check (all ten chains, 0 mismatches in 256 bits each), the target
and track checks (SLVT 7.03% and 3.31%, tile hold buffers 3.63% of cell area, longest read net
30.01 um, fullest track layer 36.4%), the bump check, the equivalence proof of both routed
netlists (both proven) and flat timing (SS setup +15.4 ps and hold +35.3 ps, FF setup +158.1 ps
and hold +10.5 ps).

Power
-----

Of the top's 216.3 mW, 179.7 mW are macros: the twelve tiles at 6.873 mW each (82.5 mW, from
the tile's own run), the 14 SRAMs at their views' power for the workload's activity (47.2 mW),
and the specification's assumed SRAM power (3 mW for each 256x64 macro and 5 mW for each
256x128, 50 mW), which sign-off adds to each instance. The SRAMs are therefore counted twice and
the total is an upper estimate. release_1 read 133.3 mW because its two levels ran side by
side: the top's power check ran before the tile's own run had recorded the tile's power, so the
tiles counted nothing. That run's levels check failed for the same reason, and 133.3 mW plus
twelve tiles at release_1's 6.95 mW gives 216.7 mW, within 0.4 mW of the figure here. This
account rests on the arithmetic and the order of the runs, since release_1's power report was
not kept.

What failed or went unchecked
-----------------------------

* Nothing failed. The two listed misses (the tile's placement slack and the top's global-route
  overflow) stand in signoff/pending.
* The drc check ran its default draw of the top's windows in both runs: 234 windows, the same
  229 distinct windows as the release candidate's run (scripts/drc_windows.py over the three
  runs' window files finds none not drawn before). The four further draws of release_2 are not
  repeated here, so about 439 of the 1,170 windows stay covered in all.
* LVS extracted no devices, since the kit has no such deck. Glitch power is left out.
