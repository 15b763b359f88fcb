top_place_1: first top placement with the tile's placed views
=============================================================

The top was synthesized with the tile as a black box timed by the view of tile_place_4: 69,364
cells of its own and 14,726 registers, 14.1% SLVT. That is more than twice the 28,000 cells of
the plan, mostly the scoreboard's 256 entries and the crossbar's 14 input queues. The
floorplan came out at 365.8 x 270.0 um (1.35:1), with tiles of 42.4 x 84.8 um in two rows of six,
10 um channels, the keep-out of 40 x 40 um at the north-east corner and tile 11 moved south to
y = 144.2 um.

The first placement stopped in legalization. The placement check found 6,586 fixed cells
under placement blockages, the first of them an end cap of a row in a channel. The placer's
own messages are kept with the tool notes in tools/.

The channels and the keep-out were hard placement blockages, but their rows remained, and the
tap step filled them with taps and end caps. The macro step now cuts the rows out of every
channel and the keep-out, and the top's tap step drops row pieces under 14 um. Placement then
legalized: 90,537 own cells (13,068 um2 of movable cells, 62.9% of the rows).

.. code-block:: text

   tns max -700071.89
   wns max -562.30
   u_xbar/g_port[9].u_queue/head[70]$_DFFE_PP_/D   807.24  1369.53  -562.30 (VIOLATED)
   u_cfg_regs/view_inv_theta[11]$_DFFE_PP_/SE    1611.02  1639.57   -28.55 (VIOLATED)

The cfg_clk misses were the scan enable again, which the top's layout constraints had left with
its 425 ps budget. They now give it five core periods, as at the tile (top_place_2).
