top_place_6: crossbar return and request logic in fences at the band's centre (not kept)
========================================================================================

The worst paths of top_place_4 ran from a macro's read data to a return register that had
followed its tile, through a return mux that had drifted west, so the data crossed the band
twice. Three floorplan changes went in together:

* the return registers, their selects and the return mux in an exclusive fence in the lower logic
  row, centred where the farthest read data pin of the node store and the particle buffer is
  nearest (x = 132.4 um, 191.7 um from that pin), sized for 70 % utilization;
* the south particle buffer macro turned over (R180 instead of MY), so that its read data pins,
  like the north macro's, face the band; with MY they sat at the die's south edge, 85 um further
  away;
* the rows left beside the moved tile below the keep-out removed. The placer had parked 257 cells
  there, and the worst request path of the starting run ran through them.

The queues, arbiters and grant pipeline took a second fence in the upper row at the band's centre.

.. code-block:: text

   Fence xbar_return 67.23 x 26.46 um at (98.82, 85.32) for 7011 cells
   Fence xbar_request 137.16 x 27.81 um at (115.45, 157.95) for 15895 cells

   u_xbar/rp_data         1 failing endpoint, -21.4 ps
   u_xbar/ns_wdata      621 failing endpoints, -558.5 ps
     queue read pointer -> head mux (left free, in the lower row at x = 206)
     -> grant mux (free, at x = 101) -> ns_wdata[97] at x = 277

The return fence did what it was meant to: only one return register still failed. The request
side got worse, because the head mux of each queue and the grant muxes in front of the macro
input registers were outside the fence and were pushed into both rows. The scoreboard moved from
the west strip to the band's east end, where the queues had stood, and 326 of its endpoints
failed.

A second try kept the fences, made them inclusive and moved the grant muxes into the request
fence. It also gave each queue its head in a register of its own (rtl/upb_xbar_queue.sv), so that
the grant muxes start from flops rather than from a four-way read mux. The grant paths then met
within 14 ps, but the inclusive fences kept no other cells out and the return paths failed again
(-467.5 ps) through a buffer that the placer had left in the west strip.

.. list-table::
   :header-rows: 1

   * - figure
     - starting run
     - first try
     - second try
   * - WNS (ps)
     - -332.2
     - -558.5
     - -467.5
   * - TNS (ns)
     - -139.2
     - -111.1
     - -185.3
   * - failing endpoints
     - 1,358
     - 1,151
     - 2,204

The starting run is top_place_4's netlist and scripts placed again with the present tile views.
The head register of the queue was kept; the request fence was not.
