tile_place_4: tile after the RTL updates
========================================

The tile RTL changed under the flow (sequencer and iterative unit), and make rebuilt it from
synthesis: 14,929 cells, 2,474 registers, 7.2% SLVT. The outline is 42.4 x 84.8 um, the register
file fence 26.4 x 53.5 um, and placement legalized at 68% with 16,252 cells (2,431 um2, taps
included). The floorplan check passed all eleven items.

.. code-block:: text

   tns max -148.72
   wns max -26.29
   u_fiter/out_result[5]$_DFFE_PP_/D   783.73  810.03  -26.29 (VIOLATED)
   u_fiter/out_result[3]$_DFFE_PP_/D   784.10  807.46  -23.37 (VIOLATED)
   Failing endpoints by module:
     u_fiter                  12
     u_regfile                 1

   u_fiter/carry_upper[20]$_DFFE_PP_/QN      97.9
   u_fiter/_1861_/Y (OA21x2, fanout 32)     479.0
   u_fiter/_2087_/Y                         810.0

The failing paths start at the carry half of the iterative unit's redundant remainder and end at
its result register. In the last cycle upb_fiter resolves the sign and zero of the carry-save
remainder, which is a 26-bit carry chain, and then selects and rounds the quotient in the same
cycle. The sign drives 32 pins of the rounding select. The unit has cycles to spare against its
16-cycle bound, so the fix is in upb_fiter: register the remainder's sign and zero before the
rounding step. The add pipe's write-port path of tile_place_3 is the one failing u_regfile
endpoint (add_port_data[22] at -12.2 ps), with the same cause as before.

Not checked at this stage: hold (no clock tree yet; worst +3.8 ps with ideal clocks), routing
and the register-file read-net length.

.. list-table::
   :header-rows: 1

   * - figure
     - tile_place_3
     - tile_place_4
   * - synthesized cells
     - 14,664
     - 14,929
   * - WNS (ps)
     - -38.8
     - -26.3
   * - TNS (ps)
     - -42.6
     - -148.7
   * - failing endpoints
     - 2
     - 13
