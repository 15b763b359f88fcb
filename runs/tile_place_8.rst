tile_place_8: open pipe fences (rejected)
=========================================

We made the two pipe fences inclusive, so that top-level cells could stand in the pipe strips, and
packed the add pipe's result by fields. A rounding carry leaves the rounded fraction at zero, so
only the exponent field of the result still waits for the carry.

The placer kept foreign cells out of the inclusive strips as well (15 top-level cells in the add
strip), so the joining inverter stayed at the fences' north edge:

.. code-block:: text

   u_fadd/s2_sum[1]$_DFFE_PP_/QN    (34.3, 27.0)   134.0
   _2346_/Y INVx1, top level        (35.4, 69.1)   260.1
   u_regfile/add_port_data[30]      -66.93 (VIOLATED)

The iterative unit, still unfenced, split across the fences this time: its logic south of them and
its result register north of them (u_fiter/root[13] at y = 4.3, out_result[28] at y = 69.9), so its
last cycle crossed the file twice.

.. code-block:: text

   u_fiter/out_result[28]$_DFFE_PP_/D       -66.40 (VIOLATED)
   u_fiter/_2168_/Y AO331x1 (14.6, 15.4)    162.5 ps at 9.9 fF

.. list-table::
   :header-rows: 1

   * - figure
     - tile_place_7
     - tile_place_8
   * - WNS (ps)
     - -42.6
     - -66.9
   * - TNS (ps)
     - -678.5
     - -869.3
   * - failing endpoints
     - 22
     - 20 (u_regfile 10, u_fiter 9, u_seq 1)

The pipe fences go back to exclusive, and tile_place_9 places the joining cells and the iterative
unit by script.
