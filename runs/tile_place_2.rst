tile_place_2: scan chain ends and the pipe placement
====================================================

With synthesis aiming at 90% of the period, every register path of the tile met at placement and
the only failing endpoint was a scan output:

.. code-block:: text

   scan_out[0] (output)   226.00  265.35  -39.35 (VIOLATED)
   scan_out[1] (output)   226.00  225.48    0.52 (MET)

The chains were walked in bands from the north edge to the south edge, so each chain ended about
80 um from its scan_out pin on the north edge, and the port has 226 ps inside the tile. The
stitch now takes each chain down the west half of its slice and back up the east half, so both
ends lie near the pins (SCAN_PIN_EDGE).

The floorplan check of the same run showed the second fault: both pipes were placed west of the
register file (u_fmul centred at x = 11.5 um, u_fadd at x = 2.9 um). The register file was
then given a narrower fence (26 x 53 um, with strips of 8 um on each side) and each pipe an
exclusive fence in its strip, the multiply pipe to the west and the add pipe to the east.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (tile_place_3)
   * - WNS (ps)
     - -39.4 (scan_out[0])
     - -38.8 (u_regfile/add_port_data[22])
   * - TNS (ps)
     - -39.4
     - -42.6
   * - u_fadd centre (um)
     - 2.9, west of the file
     - 37.7, east of the file
   * - floorplan check
     - 1 failed
     - 0 failed

The fences cost the add pipe's result path some slack (see tile_place_3).
