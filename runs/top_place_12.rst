top_place_12: the crossbar fences with the taller band
======================================================

top_place_6 to top_place_11 tried fences for the crossbar's return logic and arbiters, the
south particle buffer macro turned to face the band, the rows beside the moved tile removed,
and each request queue's head in a register of its own, all with the band at 100 um. The best
of them, top_place_11, placed at -237.3 ps. Meanwhile the band grew to 130 um for routing
(top_route_1), which alone brought placement to -108.5 ps. This run put the changes of
top_place_11 onto the taller band.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_1 (band 130 um)
     - top_place_12 (band 130 um, fences of top_place_11)
   * - WNS at placement (ps)
     - -108.5
     - -154.9
   * - TNS at placement (ns)
     - -0.86
     - -16.0

The fences pull the return logic into a block of 50 x 42 um at x = 99 to 149 um, 207 um from
the farthest read-data pin, where the free placement on the taller band spreads it nearer the
macros. Nothing of these runs was kept; the queue's head register (a change of
rtl/upb_xbar_queue.sv that passed the crossbar's unit test and the top's bench and mutants)
was not tried alone on the taller band.
