tile_place_10 and tile_place_11: the sequencer start and the dispatch port
=========================================================================

With the microcode ROM's address taken from the program counter alone (commit c33a349), the
sequencer's word register met timing, and the worst tile path moved to the dispatch port:

.. code-block:: text

   tile_place_10
   wns max -47.51
   dsp_valid (in)                       600.00 input external delay
   rebuffer1010/Y (INVx2, fanout 8)     710.91
   node[25]$_DFFE_PP_/D                 808.73 arrival, 761.23 required

dsp_valid has only the tile's 226 ps of the cycle left after the top's 600 ps, and it drove
the load enable of all 127 node register bits. The node register now follows the port while
the tile is idle or being released, with an enable made of registered signals only (commit
08fc9cf). The tile testbench passes every run with node_cycles 237.

.. list-table::
   :header-rows: 1

   * - figure
     - tile_place_9
     - tile_place_10
     - tile_place_11
   * - WNS (ps)
     - -19.3
     - -47.5
     - +25.6
   * - TNS (ps)
     - -53.8
     - -57.1
     - 0
   * - worst hold, ideal clocks (ps)
     - +2.7
     - not read
     - -4.6
   * - longest register-file read net (um)
     - 25.5
     - not read
     - 36.8
   * - placed cells
     - 16,451
     - not read
     - 17,144

The resynthesized netlist moved the longest register-file read net back over its limit. It
is u_regfile/_00209_, a read-address decode that selects one entry for all 32 bit slices,
so it spans the height of the fence (53.5 um). The fix is to decode the read address once
for each half of the slices, which belongs in upb_regfile. Until then the miss is listed in
signoff/pending. Hold is not judged before the clock tree.
