tile_place_1: first tile placement at full size
===============================================

The first synthesis of the whole tile gave 14,689 cells and 2,473 registers (2,102 um2), with
synthesis aiming at the full 851 ps. The floorplan came out at 42.1 x 84.8 um for 64% starting
utilization, and placement at the slow corner with 5% derates and 25 ps of uncertainty read:

.. code-block:: text

   tns max -60912.59
   wns max -92.92
   u_fmul/s1_sum[27]$_DFFE_PP_/D   784.32  877.24  -92.92 (VIOLATED)
   u_seq/word[2]$_DFFE_PP_/SE      738.03  813.64  -75.62 (VIOLATED)

Two causes stood behind these figures.

* Nearly all of the total came from the scan enable. The layout constraints left scan_en free so
  that shift paths get hold repair, and gave it the ordinary 600 ps port budget, so its tree to
  2,473 SE pins had 226 ps. The enable only changes around a 5 ns shift, so the layout
  constraints now give its paths five cycles.
* The worst register path runs from the multiply operand flops (u_regfile/mul_a, mul_b) through
  Booth selection and seven full-adder cells of the compressor tree into u_fmul/s1_sum. Synthesis
  had aimed at exactly 851 ps and left nothing for placement. It now aims at 90% of the period
  and prices SLVT lower, which the share check still holds under 35%.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (tile_place_2)
   * - WNS (ps)
     - -92.9
     - -39.4
   * - TNS (ps)
     - -60,913
     - -39.4
   * - worst register-to-register slack (ps)
     - -92.9
     - +14.9
   * - synthesized area (um2)
     - 2,102
     - 2,109
   * - SLVT share
     - 3.7%
     - 7.0%

A trial without the full-adder cells (FAx1 barred) met the estimate as well, for 4% more area,
and was not laid out. Hold was not repaired at this stage, and the worst hold figure (-9.8 ps,
a scan input) is left to the clock tree step.

The placed area and cell count of the first three runs were not kept, since each run wrote over
the last one's reports.
