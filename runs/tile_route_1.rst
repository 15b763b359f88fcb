tile_route_1: the tile through routing and its first whole sign-off
===================================================================

The tile was taken from placement through the clock tree, global and detailed routing, fill
cells and the GDS merge in the stock flow, with our own hooks: the constraints are read again
once the tree stands (port budgets count from its mean arrival) and only then is timing
repaired. The first four runs decided the floorplan inside the tile's fixed outline (64%
starting utilization).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route overflow
     - WNS after global route (ps)
   * - tile_grt_1
     - file fence at 70%, pipe strips 8 um each
     - 137 gcell edges, 93 of them in the file's fence
     - -0.6
   * - tile_grt_2
     - file fence at 63%
     - 111, now in the sequencer's corner below the fence
     - -4.5
   * - tile_grt_3
     - add strip 5 um, multiply strip 8 um, file fence at 64%
     - 34, along one column of entry flops
     - +11.5
   * - tile_route_1
     - entry columns ten sites apart instead of five
     - 21, along the same column
     - +0.6

The add pipe's strip was only 32% full while the file's fence was at 70%, so the narrower add
strip gave the file room without taking any from the sequencer. The remaining overflow is one
track on each of about 20 gcell edges over the fixed entry flops in the file's middle, where the
read logic of both pipes crosses the block. Detailed routing cleared it: no violations after six
iterations, and no antenna violations (ASAP7 has no antenna rules).

First whole sign-off
--------------------

.. code-block:: text

   ERROR rtl          read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: dsp_node[70]
   FAIL  slack        hold/func/FF: -0.000251 ns, dsp_node[69] to node[69]$_DFFE_PP_/D
   PASS  drc, routing, lvs, ir, power (6.69 mW), mutants, coverage, gatesim
   setup_slack_ns=0.010859 hold_slack_ns=-0.000251

Each failure had its own cause:

* rtl: the entry array, written under 24 clock gates, reached Yosys as a memory with 24 write
  clocks, which it cannot map. The entries are now one packed register (commit 02c2df4).
* electrical: the repair after global routing removed the input buffer of dsp_node[70]. The
  port buffers are now kept as they are once the tree stands.
* slack: an input port missed hold at the fast corner by a quarter of a femtosecond on
  extracted wires. A scripted ECO after detailed routing now repairs the routed design on its
  own extraction with 10 ps of hold margin and reroutes what it touched.

tile_route_2, with all three fixes (commit 848304e and the bench runs added for coverage), passes
the whole sign-off:

.. code-block:: text

   SIGNOFF PASS upb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
   faults, record
   figures: bench_node_cycles=237 synth_cells=15146 die_area_um2=3630.5 cell_area_um2=2603.6
   power_mw=6.8671 period_ns=0.851 setup_slack_ns=0.008316 hold_slack_ns=0.003982

The ECO found setup at -3.1 ps and hold at +3.3 ps on the routed design's own extraction, and
ended at +1.9 ps and +3.3 ps with 20 hold buffers: its hold target of 10 ps was not reached,
because the rounds that tried gave back more setup than they won. Global routing of
tile_route_2 left 17 gcell edges one track over, again along the entry block. The longest
register-file read net is 23.0 um at placement.

The port-buffer hook of the first try also kept every buffer on the supply nets, which froze
all 1,820 of the tile's buffers through the repairs after the tree. The run still met timing.
The hook now skips supply nets and keeps the 382 port buffers only, and tile_route_2 was made
with it.
