eco_1 to eco_5: the recovery ECO of release 1.1
================================================

Release 1.1 takes back leakage and hold-buffer area from the routed databases of release 1.0,
tile_route_6 and top_route_33, by an ECO in a flow variant of its own (doc/plan.rst, Recovery
ECO). Five runs decided its form. Each started from the same databases of 1.0, rebuilt exactly
by the flow, and each was judged by ``signoff run --only slack,electrical`` on its layouts and by
``make VARIANT=eco layout-checks``.

eco_1: sign-off's parasitics alone
----------------------------------
The tile raised thresholds where setup at SS, on sign-off's parasitics of 1.0, kept 5 ps. The top
removed hold buffers chosen on the same parasitics, 2,323 of 4,250, routed their joined nets again
(1,844 nets; the router changed 4,339), and raised thresholds on sign-off's parasitics of 1.0.

* The tile signed off at +5.5 ps setup and +7.3 ps hold, with leakage at SS down from 107.7 to
  55.9 uW in the ECO's session (-48%).
* The top failed: setup -16.8 ps on an SRAM read path into the crossbar, the tile's min_period
  -16.4 ps, and hold -2.9 ps into node store macro 3.
* The flow's own extraction of the ECO layouts read the tile at -16.0 ps and the top at
  -48.8 ps at SS. It reads wire capacitance about 10% above sign-off's (median over the tile's
  17,756 nets, 25% on clock leaves), and the tile's views, flat timing and the hand-off SPEF all
  come from it. The tile's min_period came from those views.

Fix: every decision takes the worse of the two extractions, each in a timing scene of its own.
The top's hold buffers are selected again after routing: the flow's extraction of the routed
removals is timed in each mode and corner, and the buffers whose joined nets lie on a hold path
under the margin go back.

eco_2: the worse of both extractions
------------------------------------
The tile came out at +5.0 ps on the flow's extraction and leakage 46% lower. The top's selection
settled in three attempts with 2,272 buffers out (1.39% of cell area), each attempt putting back
two or three buffers in one chain into node store macro 8.

.. code-block:: text

   fail setup/func/SS: -0.010237 ns (at least 0), u_particle_buffer/g_macro[1].u_sram/u_macro/rd_out[22]
     to u_xbar/rp_data[342]$_DFF_P_/D; 3 of 34570 endpoints miss
   FAIL upb_top flat timing: slow setup WNS -18.74 ps, not listed as flat_upb_top_slow_setup
   FAIL upb_top flat timing: fast hold WNS -0.92 ps, not listed as flat_upb_top_fast_hold

* The SRAM read net rd_out[22] was not one of the joined nets, but the detailed router moved it
  as a neighbour: sign-off read it at 22.6 fF against 17.4 fF in 1.0. The swaps had been judged
  on sign-off's parasitics of 1.0, which still held the old wire.
* Flat timing read a register of the tile's load/store queue 28 ps below the tile's own timing
  of the same path (an AO21x1 took 61.5 ps flat against 46.3 ps in the tile, with the same load
  and input slew), so the tile's 5 ps margin was not enough there.
* Flat timing counts the top's input budgets from the mean clock arrival of every register, the
  tiles' included. At FF that reference is 13.8 ps earlier than the one that sign-off takes from
  the top's own registers, so paths from the stream inputs that met hold by 5 ps at the top missed
  flat.

Fixes: the tile's ECO spends on each register only what flat timing of 1.0 reads beyond the margin
there, within a 60 ps window, and likewise on each port what the top reads at the tile's pin.
Paths from the core_clk data inputs keep 16 ps of hold at FF at the top (13.8 ps and flat
timing's own 2 ps), flat timing with the ECO tiles joins the check after routing, and the top's
swaps read sign-off's parasitics of the routed removals (``signoff run --only parasitics -D
layout=6_0_holds``).

eco_3: flat context and sign-off's parasitics of the routed removals
--------------------------------------------------------------------
2,006 buffers came out and the check after routing passed at its third attempt, but the hold
buffers stayed at 1.56% of cell area (2,247 cells, 187.9 um2), and flat timing of the final layout
still missed, at SS setup by -3.6 ps and at FF hold by -6.0 ps on the particle inputs. The
flat context had covered only the tile's registers, within 60 ps of their flat slack. The check after routing had timed its own extraction of the
routed removals, which lacked the platform's layer and via values (setRC.tcl) that the final
report reads first.

Fixes: the flat context's window is 200 ps, the widest spare slack that a batch of swaps spends,
and the top's swaps take a flat context of the top's own endpoints, as the tile's do of its
registers. The ECO's extraction sources the same
values and the level's hook before it extracts. The hold buffers that stay may take the smallest
buffer (BUFx2) of their threshold, for area.

A trial between eco_3 and eco_4 resized those buffers in the swap stage, where setup at SS
allowed. BUFx2 is the faster buffer at the light loads of most hold buffers (11.3 ps against
16.4 ps for BUFx4), and flat hold at FF fell below zero again on the particle inputs (pt_data_q). The
resizing moved into the hold selection: a last round of each attempt, in both modes at both
corners, keeps BUFx2 only where every session reads the margin through it.

The logs of eco_1 to eco_3 and of the trial stayed on the build machine of their runs, which
was replaced; their figures are those noted when each run ended.

eco_4: the hold-judged resizing round, on a new build machine
-------------------------------------------------------------
The flow rebuilt 1.0's layouts from an empty build folder, and the ECO ran from them (commit
5a2ffe8). The tile's swaps came out as in the runs before, and its whole sign-off passed (28
checks; setup +6.5 ps, hold +7.3 ps, power 6.8075 mW). The top's selection settled at its third
attempt: the first two each put back two or three buffers of the chain into node store macro 8
(hold18167 to hold18170 and hold21363), where the check after routing read 3.9 and 2.5 ps at FF.
2,006 buffers came out, the same list as in the run before, and 447 of those that stay took
BUFx2. The top's swaps ended at +5.06 ps, with leakage of its standard cells in the session from
392.4 to 274.2 uW.

Flat timing of the result missed at SS:

.. code-block:: text

   FIGURE flat.upb_top.slow.setup_wns_ps -3.63
   FAIL upb_top flat timing: slow setup WNS -3.63 ps, not listed as flat_upb_top_slow_setup

The path runs inside tiles 2 and 8, from the sequencer's iter_start to the iterator's
residual_sum[14]. The tile's own timing of the same path read +7.9 ps (122.5 ps in 1.0, where
its rebuffer603 and rebuffer605 were LVT and SLVT). Every cell delay on it equals flat timing's
but one: the OA332x1 _2851_, arc A1 to Y, read 87.3 ps in the tile and 98.8 ps flat, with the
same input slew (71.7 ps) and load (1.56 fF), in the tile's own timing read from the netlist as
well as from the database. The flat context had bounded the endpoint by its worst path, which
read 46.4 ps both ways, so this path was free to fall to the tile's margin.

A whole sign-off of this top was started and ended by the machine's out-of-memory kill (exit
137, a process of 26 GB) while another sign-off extraction of the top ran beside it; a make call
had also rebuilt the top's layout during the run from the same inputs, with the same removal
list. Its results are not counted, and whole sign-offs of the top now run with nothing else
beside them.

Fix: the swaps of each level end with flat timing at SS, the other level in place, and the
level's cells on any path under 2 ps keep their thresholds while the swaps run again.

eco_5: flat timing after the swaps (the layouts of release 1.1)
----------------------------------------------------------------
Commit d5292f9, on the build of eco_4 (1.0's layouts rebuilt from an empty folder). The tile's
swaps ran twice: flat timing of the first result read -3.6 ps at u_fiter/residual_sum[14] in
two copies, 12 of the tile's cells on the paths there kept their thresholds, and the second
result read no endpoint under 2 ps. The top's selection settled at its third attempt with the
same 2,006 removals and 447 BUFx2 as eco_4 (the except list unchanged), and its swaps passed
flat timing at the first attempt. The ECO's own detailed routing of the removals rerouted 2,345
joined nets and ended with no violation; sign-off counts 4,544 nets rerouted against 1.0, the
router's moved neighbours included.

* Whole sign-off: SIGNOFF PASS for upb_tile-eco (28 checks) and upb_top-eco (31 checks), each run
  alone (runs/signoff/upb_tile_eco.txt, runs/signoff/upb_top_eco.txt). The top's frozen check
  kept logic, ports, pins, pin order, outline and clock tree, and allowed the 2,006 listed
  changes of placement. Static IR drop of the top 1.63% (share 2.4%).
* Flat timing (``make VARIANT=eco flat-timing``): SS setup +5.0 ps, hold +26.8 ps; FF setup
  +146.9 ps, hold +5.0 ps.
* Own checks on the ECO layouts, all passing: scan shift through the 2 chains of the tile and
  the 8 of the top, equivalence of both routed netlists with the RTL, the four-state reset
  check, targets, tracks, bumps, early sign-off of both ECO DEFs, the except list and the
  integration notes' tables. The top's global-route overflow row of 1.0 stands as listed.
* The flow's own extraction reads one pin over its slew limit at SS on the top, u_packer/_5050_/B1
  at 320.3 ps against 320 ps, on a net that a removal joined; the selection of hold buffers
  checks no electrical limit, and sign-off's electrical check, on its own extraction, passes.

The before-and-after table, from ``make eco-report`` (leakage of each level's standard cells by
``flow/scripts/leakage.tcl`` on the routed database with sign-off's parasitics; power at the
workload from sign-off; 1.0's figures from runs/signoff.csv, release_4):

upb_tile
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - sign-off verdict
     - SIGNOFF PASS (release_4)
     - PASS
   * - cells swapped SLVT to LVT
     - 
     - 176
   * - cells swapped SLVT to RVT
     - 
     - 711
   * - cells swapped LVT to RVT
     - 
     - 1314
   * - cells SLVT / LVT / RVT
     - 1209 / 2308 / 13680
     - 322 / 1170 / 15705
   * - leakage at SS, standard cells (uW)
     - 107.7
     - 57.9 (-46.2%)
   * - leakage at TT, standard cells (uW)
     - 14.29
     - 6.39 (-55.3%)
   * - power at the workload (mW)
     - 6.873
     - 6.808
   * - hold buffers, share of cell area
     - 1173 cells, 3.63%
     - 1173 cells, 3.63%
   * - worst setup, hold (ps)
     - +17.5, +7.3
     - +6.5, +7.3
   * - cells removed, resized; nets rerouted
     - 
     - 0, 2201; 0

upb_top
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - sign-off verdict
     - SIGNOFF PASS (release_4)
     - PASS
   * - cells swapped SLVT to LVT
     - 
     - 349
   * - cells swapped SLVT to RVT
     - 
     - 1103
   * - cells swapped LVT to RVT
     - 
     - 5394
   * - cells SLVT / LVT / RVT
     - 2686 / 8571 / 69954
     - 1234 / 3526 / 74445
   * - leakage at SS, standard cells (uW)
     - 395.8
     - 274.2 (-30.7%)
   * - leakage at TT, standard cells (uW)
     - 48.41
     - 31.15 (-35.7%)
   * - power at the workload (mW)
     - 216.270
     - 215.330
   * - power without the SRAMs' assumed 50 mW (mW)
     - 166.270
     - 165.330
   * - hold buffers, share of cell area
     - 4253 cells, 2.83%
     - 2247 cells, 1.45%
   * - worst setup, hold (ps)
     - +20.5, +11.5
     - +5.0, +2.2
   * - cells removed, resized; nets rerouted
     - 
     - 2006, 7293; 4544
   * - hold buffers removed, taken down to BUFx2
     - 
     - 2006, 447
   * - router violations after the ECO's detailed routing
     - 
     - 0

removed hold buffers by class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each removed buffer with its class is in runs/eco_5_removed.csv, written by the same report.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
   * - crossing
     - 123
     - 10.4
   * - other
     - 70
     - 6.1
   * - port
     - 166
     - 12.2
   * - scan_hop
     - 152
     - 11.6
   * - sram
     - 905
     - 73.2
   * - tile_xbar
     - 590
     - 44.5

2244 buffers stay after 3 attempts, the last in 3 rounds; the first session that keeps each:

* shift_fast kept: 2241
* shift_slow kept: 3

The report reads the sessions in the order that the folder lists them, so the session named is
one that keeps the buffer, not the only one: a buffer stays where any session reads its path
under the margin without it.

The SRAMs' power counts twice in the top's figure (their views and the specification's assumed
50 mW); the second row without the assumed part is given beside it.

Not checked: hold buffers were removed and kept by the flow's timing on its own and sign-off's
extractions of 1.0 and of the routed removals, not by sign-off's timing itself until the whole
run; the swaps judged no hold path (raising a threshold slows a cell, and sign-off's hold at
every corner passed); leakage is read at SS and TT only, and the SRAMs' leakage is not in it.
