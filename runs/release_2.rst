release_2: release 1.0, commit 8103d83
=======================================

Two clean clones of commit 8103d83 ("Release 1.0"), each in a folder directly under the work
area with an empty build folder, started side by side on 24 December 2026 at 06:24:

* clone A: ``make signoff``, which builds both levels and the hand-off, runs the whole sign-off
  of the tile and then of the top (each -j 8, with ``--record``), and then every own check.
* clone B: ``make layouts``, then ``signoff run signoff/upb_tile.toml --release`` and
  ``signoff run signoff/upb_top.toml --release``, each -j 8 with its own --out.

Both clones built the same layouts as each other and as the release candidate's run of commit
c413c29 (routed DEFs equal byte for byte): tile_route_6 and top_route_33. The two tiles' runs
passed. The two tops' runs then ran out of memory together at 06:47 (47 GB, no swap): the
kernel killed clone B's top run and the yosys reader of clone A's rtl check, and clone A's make
stopped. Clone B's top run with --release was then run again alone from 07:46, and clone A ran
its own checks by themselves (``make reset-check flow-check early flow-slack overflow-check
scan-check target-check bumps-check equiv flat-timing``). So no single ``make signoff`` of
8103d83 went through to its end. The release candidate c413c29, which differs from 8103d83 only
in four assertions in upb_tile (the same netlist byte for byte) and in documents, ran
``make signoff`` to its end in 79 minutes with SIGNOFF PASS at both levels and every own check
passing.

The drc check also ran with four further draws (``--seed`` 1 to 4) on the same top layout, in
the release candidate's checkout.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - upb_tile
     - upb_top
   * - make signoff (clone A)
     - SIGNOFF PASS, 27 checks
     - stopped by the kernel's out-of-memory kill, in the rtl check
   * - make signoff of the release candidate c413c29
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks
   * - signoff run --release (clone B)
     - SIGNOFF PASS, 28 checks (record compared)
     - SIGNOFF FAIL: 30 checks passed (record compared); rebuilt could not run, because this clone had built the layouts but not the hand-off (no build/handoff/upb_top.lef)
   * - own checks, clone A, run by themselves
     - all passed, with the top's overflow as its listed miss
     -

Figures
-------

The figures are those of the release candidate's run and of clone B's, which read the same
layouts (the --release runs compare every recorded figure with runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - figure
     - upb_tile
     - upb_top
   * - setup slack, worst of func and shift at SS, TT and FF
     - +17.5 ps (func, SS)
     - +20.5 ps (func, SS)
   * - hold slack, worst
     - +7.3 ps (FF)
     - +11.5 ps (func, FF)
   * - static IR drop, VDD and VSS
     - 0.47% and 0.42% (limit 0.6%)
     - 1.32% and 1.63% (limit 2.4%)
   * - power at the workload, TT
     - 6.87 mW
     - 216.3 mW (see below)
   * - die area
     - 3,589.2 um2 (goal 3,750)
     - 112,183 um2 (goal 115,000)
   * - placed cells, cell area
     - 17,197, 2,517.9 um2
     - 81,211, 12,205.4 um2
   * - workload goal
     - 237 cycles an eight-child node (at most 256)
     - 19 x 12 = 228 cycles (at most 256)
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 99.7%
   * - mutants caught, all and control
     - 96.7% and 85%
     - 96.7% and 95%

Own checks (clone A, 5.8 minutes): the four-state reset check, the floorplan check, early
sign-off on both placed DEFs, placement slack (tile -7.0 ps, a listed miss; top 0.0 ps), the
overflow check (tile none; top 2 tracks, a listed miss), the scan shift check, the target and
track checks (SLVT 7.03% and 3.31%, tile hold buffers 3.63%, read net 30.01 um, fullest track
layer 36.4%), the bump check, the equivalence proof of both routed netlists (both proven) and
flat timing (SS setup +15.4 ps and hold +35.3 ps, FF setup +158.1 ps and hold +10.5 ps).

Durations
---------

* clone B: layouts 8.5 minutes, the tile's run with --release 10 minutes beside clone A.
* clone A: 22 minutes from its start to the kill, for both layouts, the hand-off, the tile's
  whole run and the top's first checks.
* release candidate c413c29: ``make signoff`` 79 minutes, beside two drc draws.
* each extra drc draw: about two hours at -j 2 or -j 3 and lowest priority.
* clone B's top run with --release, alone but beside drc draws: 46 minutes.

drc draws
---------

The drc check runs the deck on 234 of the top's 1,170 windows a draw. scripts/drc_windows.py
counts the distinct windows from the window files that each run leaves, taking two windows as
one where their centres lie within 3 um, so the counts are estimates.

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - distinct windows
     - not drawn before
   * - release candidate's run (default draw)
     - PASS, 0 violations
     - 229
     - 229
   * - --seed 1
     - PASS, 0 violations
     - 231
     - 95
   * - --seed 2
     - PASS, 0 violations
     - 229
     - 45
   * - --seed 3
     - PASS, 0 violations
     - 232
     - 44
   * - --seed 4
     - PASS, 0 violations
     - 233
     - 26

Together the five draws cover about 439 of the 1,170 windows. The draws overlap much more than
independent random draws of a fifth would, so later seeds add few new windows. The rest of the
die was not checked against the deck.

What failed or went unchecked
-----------------------------

* The top's run with the release bars is not SIGNOFF PASS: its rebuilt check had no hand-off
  to compare, because clone B ran make layouts and not make handoff. Every other check passed.
  The rebuilt check passed in the release candidate's make signoff on the same layouts. A run
  with --release after make handoff was not made before the stop.
* No make signoff of 8103d83 itself went through to its end (out-of-memory kill, above).
* The README of the release commit says that ``signoff run --release`` fails at both levels
  while signoff/pending has rows. That was wrong: the pending rows are own checks, which the
  release bars do not judge. The README is corrected after the release.
* The top's power counts the SRAMs twice (their views at the workload's activity, 47.2 mW, and
  the plan's assumed 50 mW). The change from release_1's 133.3 mW, where the views' part did
  not appear, was not traced.
* The drc check ran on samples of the top's windows (above). LVS extracted no devices, since the
  kit has no such deck. Glitch power is left out.
* The runs went side by side with each other and with the extra drc draws, so their durations
  are longer than a run alone.
