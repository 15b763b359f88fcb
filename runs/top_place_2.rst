top_place_2: top placement, wire-bound paths of the band
========================================================

With the scan enable relaxed, the cfg_clk group met (worst +21 ps) and the core_clk group was
left with the band's own logic. Hold, with ideal clocks, failed by 3.1 ns on the scan enable's
paths into cfg_clk flops, because the hold multicycle counted cfg_clk periods. The layout
constraints now count both multicycles in core periods (-start).

.. code-block:: text

   tns max -175134.84
   wns max -416.63
   Failing endpoints by module:
     u_dispatcher              8
     u_packer                266
     u_scoreboard           1208
     u_xbar                 1238
     (outputs)                27

The worst paths, with their causes in the RTL:

* u_xbar, -417 ps: u_xbar/ns_grant_read[5][7] to u_xbar/rp_data[354]. One grant flop selects a
  node store word for a requester's return register, and its select fans out to about 200 mux
  inputs along the 245 um row of macros. Placement strings 16 slew buffers along it (700 ps).
  The crossbar needs the grant copied per macro pair, or the read data registered beside each
  pair before the return mux.
* u_scoreboard, -214 ps: u_scoreboard/arrived[1] to u_scoreboard/tally[3][3]. A credit reads
  arrived[credit_entry] and tally[credit_entry] through two 256-way muxes, computes the new
  count and its overflow, and writes it back into the addressed entry in the same cycle (17
  levels). Registering the credit's entry, arrived bit and tally one cycle earlier would split it.
* u_packer, -190 ps: u_packer/send_next[0] to u_packer/rs_tdata[66]. The beat select drives the
  128-bit result register across the packer and the east edge, through six slew buffers.
* u_dispatcher, -86 ps: u_scoreboard/slot_high[1] to u_dispatcher/read_slot[8], a round-robin
  pick over the ready bits in one cycle.

None of these is a constraint fault. The layout cannot close them by repair alone, so each goes
to its unit's owner.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_1
     - top_place_2
   * - WNS (ps)
     - -562.3
     - -416.6
   * - TNS (ns)
     - -700.1
     - -175.1
   * - worst hold, ideal clocks (ps)
     - not read
     - -3,098.6 (scan enable)
   * - own cells after placement
     - not legal
     - 90,537
