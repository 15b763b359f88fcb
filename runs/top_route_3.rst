top_route_3: the top with bounded scan ports and earlier SRAM clocks
=====================================================================

The third layout of the top bounds the scan ports by two core periods in the functional mode
instead of leaving them out, gives the flow shift mode's hold check on the reset pins, and
hangs the north particle buffer macro one buffer higher in the clock tree (it finds no ungated
net within 88 um). Everything else is as in top_route_2.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold (ps)
   * - placement, ideal clocks
     - -250.0
     - -37.1
     -
   * - after the tree and its repair
     - +14.8
     - 0
     -
   * - routed, the flow's extraction, after the ECO
     - +1.8
     - 0
     - +10.1
   * - flat timing with all tiles, SS
     - -12.5
     - -0.41
     - +21.0
   * - flat timing with all tiles, FF
     - +179.7
     - 0
     - +10.1

Global routing ended with 5,772 tracks of overflow on 5,295 gcell edges, more than in
top_route_1 (1,187), since the repairs that met timing added cells around the crossbar.
Detailed routing ended with no violations.

Whole sign-off
--------------

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.038302 ns (at least 0), rs_tready to
                      u_packer/rs_tdata[114]$_DFFE_PP_/D; 117 of 34570 endpoints miss,
                      by 2.94 ns in all

Every hold item passes now, in both modes and at every corner, and so do the crossings. The
remaining setup miss is the result port's ready input, which enables the packer's 128-bit
result register within the 425 ps that the port's budget leaves. The flow read these paths as
met; sign-off reads them slower.

At this landing the run had reported, after 74 minutes: lock, size, placement, structure, grid,
design, equiv, crossings, electrical, parasitics, slack, corners, power, rtl, coverage, ir, lvs,
bench and macros, all passing but slack. Still to report were clocks (which failed on clock-pin
slew at TT in top_route_1), routing, drc, gatesim, mutants, exceptions, constrained, sdc and the
goals; runs/signoff/upb_top.txt holds the summary lines as they stood. The top's record of
sign-off figures (runs/signoff.csv) is not written yet, since no whole run of the top has ended.
