top_place_4: the top after the scoreboard, packer, crossbar and dispatcher changes
==================================================================================

The four units that set top_place_3 were restructured (commits e435cd6 and 4438828): the
scoreboard updates each row of 16 entries locally from registered one-hot selects, the packer
keeps a copy of its beat select for each 16-bit slice, the crossbar reads its queues by a
one-hot pointer and registers each return select per source, and the dispatcher registers
the slot bits of its candidate group. The top was synthesized again (64,115 cells of its own)
and placed with the views of tile_place_11.

.. code-block:: text

   tns max -64781.36
   wns max -279.44
   Failing endpoints by module:
     u_dispatcher              1
     u_packer                 57
     u_xbar                 1004
     (outputs)                 2

   u_particle_buffer/g_macro[1].u_sram/u_macro/clk (fakeram_256x128)
   u_macro/rd_out[22]                         239.80
   max_length23250/Y ... max_length23260/Y     718.42  (16 x BUFx2, 43 ps each)
   u_xbar/rp_data[214]$_DFF_P_/D             1055.97 arrival, 776.54 required

The scoreboard no longer fails, and the crossbar's select fan-out is gone. What remains is
distance: the return registers stand at the band's center, and data from a macro's output
has one cycle, after the macro's 240 ps clock-to-output, to cross up to 180 um from the west
strip or the band's ends through a chain of weak repeaters. The particle macros are the
worst, and the plan lets a particle read take longer than the seven-cycle node store read,
so their data can be registered beside the macros.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_3
     - top_place_4
   * - WNS (ps)
     - -250.2
     - -279.4
   * - TNS (ns)
     - -92.1
     - -64.8
   * - failing endpoints
     - about 2,100
     - 1,064
   * - own cells after placement
     - 90,089
     - 87,510
