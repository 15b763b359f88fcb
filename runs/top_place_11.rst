top_place_11: the arbiters in a fence of their own
==================================================

In top_place_9 the arbiters stood at x = 257 to 310, among the east queues, and the requests of
the west queues ran out to them and their grants back as pops. This run adds a second small
exclusive fence, 10.75 x 27.81 um in the middle of the upper logic row, for the node store and
particle buffer arbiters and the logic in front of their priority registers. Everything else is
as in top_place_9.

.. code-block:: text

   Fence xbar_return 78.84 x 26.46 um at (92.99, 85.32) for 7013 cells
   Fence xbar_arbiters 10.75 x 27.81 um at (178.63, 157.95) for 1642 cells
   1191 cells inside fences joined them before legalization.

   tns max -76790.90
   wns max -237.28
   Failing endpoints by module:
     u_dispatcher             13
     u_packer                  7
     u_scoreboard             10
     u_xbar                 1332

The grant muxes in front of the node store's data registers now miss by 55 ps (top_place_9:
221 ps), and the reset paths into the grant pipeline no longer fail. The worst paths are the
return paths again, from the east end of the node store:

.. list-table::
   :header-rows: 1

   * - source into the return registers
     - slack (ps)
   * - node store macros 0 to 5
     - -14 to +315
   * - node store macros 6 to 9
     - -62 to -237
   * - particle buffer, south and north macro
     - +27, -85
   * - return register to tiles 0 to 11
     - +52 to +591

The rest: the particle queue's head in the west strip to the queue heads through the arbiters
(-113 ps), the dispatcher's tile headers from the north node table macro (-111 ps) and the
packer's result data (-86 ps).

The same floorplan with the return fence at 70 % instead of 60 % utilization (67.61 um wide, as
in top_place_6) gave WNS -334.4 ps and TNS -48.6 ns: the return paths were no better (-248.9 ps),
and the reset net's buffer tree ran 539 um to reach a dispatcher register 58 um away. The 60 %
fence was kept.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_4
     - top_place_9
     - top_place_11
   * - WNS (ps)
     - -279.4
     - -266.8
     - -237.3
   * - TNS (ns)
     - -64.8
     - -60.3
     - -76.8
   * - failing endpoints
     - 1,064
     - 1,359
     - 1,362

Run twice from a clean floorplan with the same figures. The top testbench's node interval stays
at 19 cycles (228 for twelve tiles against 256). The 43 ps bar is still missed. From run to run the
return paths from node store macros 8 and 9 and from the north particle macro move by up to 70 ps
with where the placer leaves the buffers of their nets, and the split return registers of
top_place_10 are the next structural step.
