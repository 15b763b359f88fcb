top_place_3: scan enable multicycles in core periods
====================================================

The layout constraints now count the scan enable's five-cycle setup and four-cycle hold in
core periods (-start), also where cfg_clk captures. Hold with ideal clocks then met everywhere
(worst +19 ps on an ingress input, +57 ps in the cfg_clk domain), and the floorplan check
passed all fourteen top items and eleven tile items.

.. code-block:: text

   tns max -92099.11
   wns max -250.21
   u_scoreboard/tally[14][1]$_DFFE_PP_/D                 763.05  1013.26  -250.21 (VIOLATED)
   u_xbar/g_port[10].u_queue/head[30]$_DFFE_PP_/D        783.92  1000.96  -217.04 (VIOLATED)
   Failing endpoints by module:
     u_dispatcher             11
     u_packer                  8
     u_scoreboard           1124
     u_xbar                  976
     (outputs)                14

The failing paths have the causes given in top_place_2: the scoreboard's credit update of an
addressed entry in one cycle, and the crossbar's selects fanned out along the band. The
difference between the two runs is the placer's, not a fix, and neither run had timing repair
beyond the placement's buffering.

The early sign-off run of this DEF (with a configuration that adds a functional budget of
0.425 ns for the scan ports and the tile's typical view) gave SIGNOFF PARTIAL: lock, placement
(taps), exceptions, constrained and sdc all passed, over 68,246 timed endpoints. Without the scan
ports' budget the sdc check failed on scan_in and scan_out.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_2
     - top_place_3
   * - WNS (ps)
     - -416.6
     - -250.2
   * - TNS (ns)
     - -175.1
     - -92.1
   * - worst hold, ideal clocks (ps)
     - -3,098.6
     - +19.1
   * - own cells after placement
     - 90,537
     - 90,089
   * - utilization of the rows
     - 62.9%
     - 62.9%
