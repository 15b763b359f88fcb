top_place_5: particle data registered beside the particle macros (not kept)
===========================================================================

top_place_4 was set by particle data crossing from the west strip to the crossbar's return
registers in the cycle after the macro read. The plan lets a particle read take longer than
the seven-cycle node store read, so this run registered each particle row beside its macro
and returned the two beats one cycle later (beat 0 at cycle 5, beat 1 at cycle 6 at the
return register), with the schedule generator told that particle loads take eight cycles.
The tile and top testbenches passed; the crossbar unit test failed only on its exact particle
latency.

.. code-block:: text

   before: u_particle_buffer/g_macro[1]/u_macro/clk -> u_xbar/rp_data[214]   -279.4
   after:  u_node_store/g_macro[9]/u_macro/clk      -> u_xbar/rp_data[123]   -326.2
           macro clock-to-output 240 ps, 11 x BUFx3, return mux, 180 ps of buffering
   particle_row_data -> rp_data                                              -22.0

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_4
     - top_place_5
   * - WNS (ps)
     - -279.4
     - -326.2
   * - TNS (ns)
     - -64.8
     - -65.4
   * - failing endpoints
     - 1,064
     - 791
   * - node_interval_cycles (top testbench)
     - 19.00
     - 19.11

The particle paths closed to within 22 ps, but the node store macros at the band's ends now
set the worst slack, with the same cause: one cycle from a macro's output across up to
150 um to a return register at the band's center. Registering there is not open to us,
because the node store read must stay at seven cycles. The change was not kept, because it
moves the worst path without shortening it. The next attempt is to place each requester's
return register, and the select and OR tree that feed it, along the band rather than at its
center, and to give the long return wires strong repeaters on M5 to M7, so that both halves
of the path (macro to return register, return register to tile port) share the distance.
