tile_place_9: joining cells and the iterative unit fenced
=========================================================

The floorplan script now does two more things after the fences are drawn:

* A top-level cell that serves only one fenced unit, or one unit and the register file, joins that
  unit's fence (a cell serving only the file joins the file's). 262 cells joined, most of them
  inverters that synthesis left between the add pipe, the multiply pipe and the file.
* The iterative unit is fenced south-east of the file (21.2 x 15.7 um), beside the sequencer that
  starts it and below the port 5 registers on the file's east edge.

.. code-block:: text

   [INFO FLW-0904] Fence fiter 21.17 x 15.66 um at (21.17, 0.00) for 1528 cells
   [INFO FLW-0908] 262 top-level cells joined the fences of the units they serve.
   tns max -53.83
   wns max -19.27
   Failing endpoints by module:
     u_seq                     3

   FIGURE upb_tile.regfile_foreign_pct 0.67 % (limit 2.0) PASS
   FIGURE upb_tile.regfile_read_net_max_um 25.46 um (limit 35.0) PASS (2617 read nets, 0 over the limit)

Worst endpoint of each unit: u_regfile +51.6 ps (add_port_data[26]), u_fadd +39.7, u_fiter +37.2,
u_fmul +40.4, u_lsu +64.6. The three failing endpoints are the sequencer's word register, at the
end of 18 levels of microcode decode (u_seq/word[37] from the tile's `starting` register), which
the floorplan does not touch.

The outline rule is unchanged (64% of the scan netlist's cell area, height twice the width). With
this netlist it gives 42.34 x 85.32 um, and the floorplan check passes all eleven items (placed
utilization 66.9%).

.. list-table::
   :header-rows: 1

   * - figure
     - tile_place_4
     - tile_place_9
   * - outline (um)
     - 42.4 x 84.8
     - 42.34 x 85.32
   * - register file fence (um)
     - 26.4 x 53.5
     - 26.3 x 53.5
   * - longest read net (um)
     - 42.6
     - 25.5
   * - read nets over 35 um
     - 5
     - 0
   * - WNS (ps)
     - -26.3
     - -19.3 (u_seq)
   * - TNS (ps)
     - -148.7
     - -53.8
   * - failing endpoints
     - 13
     - 3
   * - placed area (um2, taps included)
     - 2,431
     - 2,441
   * - cells
     - 16,252
     - 16,451

The tile testbench passed all eight runs of its configuration on this RTL (workload FIGURE
node_cycles 237), and the arithmetic unit test passed with 0 failures.

Not checked at this stage: hold after the clock tree (worst +2.7 ps with ideal clocks), routing and
its congestion over the entry columns, and the routed length of the read nets (the figure above
is half-perimeter).
