tile_place_5: operand flops fixed at the file's edges
=====================================================

In tile_place_4 the register file's longest read net was 42.6 um (five of 2,628 nets over the
35 um limit). Every long net was the two-pin net from the last mux stage of one operand bit to its
operand flop, for example:

.. code-block:: text

   42.60 u_regfile/_04541_   AND5x1 (24.6, 64.5) -> INVx1 (9.6, 37.1) -> mul_b[9]
   39.77 u_regfile/_04633_   INVx1 (29.3, 54.7) -> mul_b[16] D (9.0, 35.2)

The placer had gathered the 24 entries of each bit into a cluster of about 10 x 4 um, but the
clusters stood in two columns and in no order, while the operand flops took whatever height the
multiply and add pipes wanted (mul_b[9] at y = 36.5, its entries at y = 56 to 69). The file's
aspect was therefore not the cause: a squarer fence shortens the worst case but leaves the bit
order of the file and of the flops unrelated.

We first fixed only the read-port flops (mul_a, mul_b on the west edge, add_a, add_b and read_data
on the east edge) in 32 horizontal slices of the fence, bit 0 to the south, and left the entries
free. That was not enough:

.. code-block:: text

   FIGURE upb_tile.regfile_read_net_max_um 43.26 um (limit 35.0) FAIL (11 over the limit)
   43.26 u_regfile/_04701_   INVx1 (23.8, 24.4) -> mul_b[22] D (8.4, 52.2)

The entry clusters still settled anywhere (bit 22 at y = 16 to 29, its flops at y = 52). Each entry
shares its clock gate and write select with the other 31 bits of its word, which pulls as hard as
the five read nets of its bit. The next run fixes the entries as well (tile_place_6).

.. list-table::
   :header-rows: 1

   * - figure
     - tile_place_4
     - tile_place_5
   * - longest read net (um)
     - 42.6
     - 43.3
   * - read nets over 35 um
     - 5
     - 11
   * - WNS (ps)
     - -26.3
     - -33.8 (u_seq/word[16])
   * - TNS (ps)
     - -148.7
     - -212.6

The netlist was synthesized again for this run, because the sequencer's microcode had changed, so
the timing figures do not compare the floorplans alone.
