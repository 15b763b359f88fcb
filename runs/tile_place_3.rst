tile_place_3: pipe fences and the add pipe's result path
========================================================

With the register file fenced at 26 x 53 um and each pipe fenced in its own 8 um strip, the tile
placed with two failing endpoints, both write-port registers of the add pipe:

.. code-block:: text

   u_regfile/add_port_data[22]$_DFF_P_/D   783.79  822.62  -38.83 (VIOLATED)
   u_regfile/add_port_data[20]$_DFF_P_/D   783.73  787.45   -3.73 (VIOLATED)

   u_fadd/s2_leading_zeros[3]$_DFFE_PP_/QN      77.6
   rebuffer555/Y   (fanout 8)                  160.6
   rebuffer1511/Y  (fanout 24)                 280.5
   u_regfile/_07510_/Y ... _07741_/Y            822.6

The path starts at the leading-zero count that upb_fadd registers at the end of its second
stage. The count selects the normalizing shift of the third stage for all 24 mantissa bits, so
one bit drives about 30 pins through two buffers (200 ps before the first shift level), and the
third stage then rounds and returns its result combinationally into the file's write-port
register, as the pipes' contract asks. The add pipe's fence puts this register 4 to 8 um away,
which is not the cause.

Fix: none in the layout at this stage. Timing repair after the clock tree has 39 ps to find. A
lasting fix belongs in upb_fadd: register the count one-hot or in copies for the shifter's
levels, which costs six to eight flops.

.. list-table::
   :header-rows: 1

   * - figure
     - tile_place_2
     - tile_place_3
   * - WNS (ps)
     - -39.4
     - -38.8
   * - TNS (ps)
     - -39.4
     - -42.6
   * - failing endpoints
     - 1
     - 2
   * - worst hold, scan input (ps)
     - -7.3
     - -6.7
