release_1: make signoff from a clean clone of 0d55b69
====================================================

A clean clone of commit 0d55b69 ("Release 1.0") ran ``make signoff`` in 123 minutes on this
machine. It rebuilt both levels byte for byte as tile_route_5 and top_route_26 (the routed
netlists' checksums equal those of the work tree), built the hand-off, and ran the two levels'
whole sign-off side by side.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - IR drop VDD / VSS
     - other figures
   * - upb_tile
     - SIGNOFF PASS, 27 checks
     - +11.7 / +11.1
     - 0.54% / 0.41% (limit 0.6%)
     - 3,589.2 um2 die, 2,529.5 um2 cells, 6.95 mW, node_cycles 237
   * - upb_top
     - SIGNOFF FAIL, 28 passed, slack and levels failed
     - +40.9 / -7.2
     - 1.32% / 1.62% (limit 2.4%)
     - 112,180 um2 die, 12,225 um2 cells, 133.3 mW, rebuilt views equal

.. code-block:: text

   FAIL  slack   35 of 36 items passed
         fail hold/shift/SS: -0.007198 ns (at least 0), axil_wdata[26] to
         u_cfg_regs/write_data[26]$_DFFE_PP_/D; 1 of 34568 endpoints miss
   FAIL  levels  0 of 1 items passed
         fail upb_tile: no run of its own has judged this GDS

* levels failed because the top's run judged the tile's GDS before the tile's own run, side by
  side, had finished. make signoff runs them one after the other again.
* The hold miss is in shift mode only, on one AXI4-Lite input. The layout repairs hold to 10 ps
  against the functional mode, where this port is referenced to cfg_clk's registers. The fix,
  10 ps more minimum input delay on the AXI4-Lite inputs in the layout SDC, was started
  (top_route_27) and stopped unfinished for lack of time, so it is not in the release.

The own checks were then run on the same build with make -k (reset-check, flow-check, early,
flow-slack, overflow-check, scan-check, target-check, bumps-check, flat-timing). All passed,
the tile's global-route overflow as its listed miss (6 tracks), with the tile's hold buffers at
3.60% of its cell area and the top's SLVT share at 4.88%. make equiv was not run; sign-off's
equiv check passed at both levels.

Not run: ``signoff run --release`` at
either level, make handoff's integration tables on this layout, and the four further drc draws
(two were started on top_route_26 and stopped unfinished).
