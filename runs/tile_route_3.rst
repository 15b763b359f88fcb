tile_route_3: global routing capacity in the register file
==========================================================

tile_route_2 ends global routing 17 gcell edges one track over, after the repairs that follow
the first route (25 over). All but three of them lie in one column at x 21.09 to 21.66 um,
y 18.8 to 45 um, in the middle of the register file. We read the capacity of an empty route
there and the demand across it:

* The scan flops (SDFHx1) carry their own M2 shapes, so along the entry columns M2 keeps about
  one track a gcell, against nine elsewhere. Wires across the file have M4 and M6 only.
* The M5 strap pair (VSS 21.84 to 21.96 um, VDD 22.03 to 22.15 um) stands over the second entry
  column, and the via stacks from the M2 rails take two M4 tracks a gcell there (9 down to 7).
* 597 nets cross x = 21.66 um between y 18.8 and 45 um, about 13 a gcell row: 238 entry outputs
  to read multiplexers east of the file, 191 write selects to entry inputs and 84 nets inside
  the multiplexers.

The stock adjustment keeps back a quarter of every layer on top of these obstructions. No cell
pin stands on M4 to M6 in the tile, and tile_route_2's detailed route used 6.8 M4 tracks a gcell
on average at x = 21.66 um (at most 10, all that the via pads leave) with no violation.

Trials, each to global route from the same placement, 4 threads:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow after repairs
     - note
   * - base
     - tile_route_2 as built
     - 17 edges
     - reproduces tile_route_2
   * - straps
     - M5 strap offset 0.768 um, so that the pair falls between entry columns
     - 46 edges
     - with a 5.4 um pitch one pair always lands inside the 7.02 um entry block
   * - M4-M6 0.10
     - hook before global routing, adjustment 0.10 on M4 to M6
     - 1 edge (M3)
     - routed with no violation; sign-off slack setup +13.7 ps, hold +4.2 ps
   * - M4-M6 0.10, 100 rounds
     - as above, with 100 congestion rounds
     - 1 edge
     - the rounds stall at 19
   * - M4-M6 0.0
     - no reserve on M4 to M6
     - 1 edge
     - flow slack -0.42 ps at global route

The remaining edge is on M3 at (6.27 to 6.84, 8.55 to 9.12) um, in the sequencer's corner,
which is placed at 74% beside a fence at 60%, and where the strap pair at x 5.64 to 5.95 um
takes 4 of 12 M3 tracks. Curing it needs a placement change, which was not tried.

The 0.10 hook (flow/scripts/tile_grt_layers.tcl) went into the flow at commit 0b56774. The
last edge is cleared in tile_route_4. The sign-off figure above comes from a run of the slack
check only.
