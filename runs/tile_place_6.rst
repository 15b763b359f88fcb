tile_place_6: bit-sliced register file
======================================

The floorplan now fixes all 928 read-side flops of the file. Each bit owns a horizontal slice of
the fence of six or seven rows. Its 24 entries stand in a block of four columns by six rows in the
middle of the slice, its multiply operand flops on the west edge and its add operand flops and
port 5 register on the east edge. The read muxes of the bit are placed between them, and the
write-port registers stay free.

.. code-block:: text

   [INFO FLW-0907] Fixed 928 register-file flops in 32 bit slices.
   FIGURE upb_tile.regfile_read_net_max_um 21.98 um (limit 35.0) PASS (2618 read nets, 0 over the limit)

The longest nets are now the multiply ports' last mux stages, which sit east of the entries and
run about 20 um west to their flops. That bound is the fence width, so the file keeps its
26.3 x 53.5 um fence and the tile its outline.

Timing got worse for two reasons that are not in the read path:

.. code-block:: text

   u_seq/word[18]$_DFFE_PP_/D               -57.97 (VIOLATED)
   u_regfile/add_port_data[7]$_DFF_P_/D     -50.91 (VIOLATED)
   Failing endpoints by module:
     u_fadd 7, u_regfile 23, u_seq 13

* The sequencer's microcode changed again, and its word register misses by up to 58 ps.
* The add pipe's stage 3 (normalize, round, pack) starts at u_fadd/s2_sum and ends at the file's
  add_port_data. tile_place_7 takes it up in upb_fadd.

.. list-table::
   :header-rows: 1

   * - figure
     - tile_place_5
     - tile_place_6
   * - longest read net (um)
     - 43.3
     - 22.0
   * - WNS (ps)
     - -33.8
     - -58.0
   * - TNS (ps)
     - -212.6
     - -1,132.2
   * - failing endpoints
     - 13
     - 43
