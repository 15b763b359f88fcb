top_place_9: the return fence alone
===================================

This run keeps what top_place_6 to top_place_8 showed to help and nothing else: the return
registers, their selects and the return mux in one exclusive fence in the lower logic row, the
south particle buffer macro turned over, no rows beside the moved tile, the queue heads in
registers, and the hook that lets cells standing in a fence join it before legalization. The
queues, arbiters and grant muxes are left to the placer, and so are all other units.

.. code-block:: text

   Return fence 78.84 x 26.46 um at (92.99, 85.32) for 7013 cells, 191.7 um from the farthest read data pin
   949 cells inside fences joined them before legalization.

   tns max -60345.83
   wns max -266.82
   Failing endpoints by module:
     u_dispatcher              3
     u_ingress                 2
     u_leaf_queue              1
     u_packer                 64
     u_scoreboard              1
     u_xbar                 1288

Worst slack into the return registers by source, and out of them into each tile:

.. list-table::
   :header-rows: 1

   * - source or tile
     - slack (ps)
   * - node store macros 0 to 5
     - +23 to +306
   * - node store macros 6 to 9
     - -67 to -179
   * - particle buffer, south macro (turned over)
     - +152
   * - particle buffer, north macro
     - -17
   * - return register to tiles 0 to 11
     - +67 to +591

The remaining worst paths:

* the synchronous reset from the second reset stage into read_particle, second_beat and rp_valid
  (-266.8 ps): 140 um apart, 541 um of wire through the reset net's buffer tree;
* queue head to the grant muxes and the node store's data input registers (-221.1 ps), with the
  arbiters placed at x = 257 to 310 while the queues spread from x = 193 to 345;
* the packer's header fetch from the dispatcher's tile headers (-202.3 ps);
* node store macro 9 to its return register (-179.4 ps), whose data ran to the fence's far end
  and through a buffer in the upper row.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_4
     - starting run
     - top_place_9
   * - WNS (ps)
     - -279.4
     - -332.2
     - -266.8
   * - TNS (ns)
     - -64.8
     - -139.2
     - -60.3
   * - failing endpoints
     - 1,064
     - 1,358
     - 1,359
   * - node_interval_cycles (top testbench)
     - 19.00
     -
     - 19

The run was repeated from a clean floorplan with the same figures. The return paths now fail by
the east-west spread of their sources rather than by the mux's position: the fence was centred by
distance, and the node store's wires are slower per um than the particle buffer's, so the east
macros are short by up to 179 ps while the south particle macro has 152 ps in hand. The 43 ps bar
is not met.
