top_route_5: global routing with the upper layers counted in full
=================================================================

top_route_4 ended global routing 2,250 tracks over, most on the horizontal layers of the band
where the tiles' pins turn into it and the crossbar gathers them. The detailed router found
free tracks on every such edge, as it had in top_route_3 with 5,772 tracks over. The stock
adjustment keeps back a quarter of every layer's tracks for pin access, but no cell pin stands
on M4 to M7 and the tiles' shapes there are obstructions already. We tried each change on the
placement and tree of top_route_4, at global route only:

.. list-table::
   :header-rows: 1

   * - global route setting
     - tracks over after the stage's repairs
   * - stock, 0.25 on every layer
     - 2,250
   * - M4 and M6 at 0.10, a fresh full route after the repairs
     - 38 (14 before the fresh route)
   * - M2 0.15, M4 0.05, M6 0.10
     - 12
   * - M2 0.15, M4 and M6 at 0
     - 10, now on the vertical layers above tile 3
   * - M2 0.15, M4 to M7 at 0
     - 2
   * - the same with M2 at 0.10
     - 4
   * - M2 0.15, M4 to M7 at 0, one more incremental round
     - 2

The layout keeps M2 at 0.15 and M4 to M7 at 0. The 2 tracks that remain are on 2 gcell edges
beside the mouth of the channel between tiles 2 and 3 (205.2, 90.6 um and 208.1, 93.5 um),
each one track over. Soft blockages over the mouths of all eleven channels, 6 um deep, moved
the crossbar's cells and cost 85 ps of setup at global route (-85.3 ps at the node store's
write data), so they were dropped and that run was stopped in detailed routing.

top_route_5 then ran the whole flow from the floorplan with these settings. The placement and
the tree came out the same as in top_route_4.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
   * - placement, ideal clocks
     - -85.5 (TNS -2.32 ns)
     -
     -
   * - after the tree and its repair
     - +4.7
     - +15.0
     -
   * - global route, after its repair
     - +27.2
     - +15.0
     - 2 tracks on 2 gcell edges
   * - detailed route, before the ECO
     - -1.2
     - -2.1
     - 0 violations
   * - after the ECO, the flow's extraction
     - +2.6
     - +10.2
     - 0 violations

The placement figure, -85.5 ps at the crossbar writer queues' head_key registers, is the best
the top has had (-250.0 ps in top_route_3). It improved once the noise cures were off, since
the placement's own repair had buffered 203 nets into and over the tiles as well. The layout
has 93,658 cells in 13,262.7 um2, 16,928 of them hold buffers. SLVT is 7.7% of the cells.

Own checks
----------

* Flat timing with all twelve tiles misses on port paths only: setup -5.8 ps at SS at the output
  nd_rel_slot[7], hold -12.8 ps at SS from rs_tready and -18.3 ps at FF from the stream inputs
  into the ingress registers (TNS -2.90 ns). Flat timing takes the port budgets from the mean
  clock arrival of all registers, the tiles' included, and at FF the tiles' registers, most of
  that mean, are clocked before the top's: the reference register sits 101 ps before the
  ingress registers. Sign-off times the top by the tiles' views and takes the top's registers.
  Every path between registers meets, with +1.7 ps of setup at SS and +20.4 ps of hold at FF
  inside the tiles. In top_route_3 the early SRAM reference had padded the inputs for hold, so
  flat hold met there.
* The scan check first failed on this layout: the repair drove scan_in[7] through a pair of
  INVx4 repeaters and scan_en through a CKINVDCx16, which the check took for logic. It now
  follows inverters from the scan inputs as it follows buffers, and passes; all eight chains
  shift 256 bits with no mismatch.
* Equivalence of the routed netlist against the RTL: proved in 34 s. Tracks over the macro
  columns: fullest 255 of 560 (45.5%, M6 over node store macro 3). The bump block matches.
