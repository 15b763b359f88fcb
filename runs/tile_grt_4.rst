tile_grt_4: global-route overflow at the register file's first column
=====================================================================

The trials are listed in runs/runs.csv as tile_grt_4 (base), tile_grt_5 (padding), tile_grt_6
(write slots), tile_grt_7 (sides), tile_grt_8 (sides and straps), tile_grt_9 (channel at 5.4 um)
and tile_route_6 (channel at 4.8 um), which is the tile that the flow now builds.

tile_route_5 leaves 6 tracks over on 6 gcell edges after its last global route. We rebuilt it
from commit a0dc54c (trial base) and got the same figures, and the same -39.5 ps at placement on
the port 5 register into the load/store unit's store data. Every edge is horizontal, five on M2
and one on M4, at x = 18.24 to 19.38 um and y = 38.8 to 53.0 um. That is the west edge of the
first entry column, which starts at x = 18.85 um and whose scan flops close M2:

.. code-block:: text

   tile_grt_4, base, congestion report of the first route
   violation type: Horizontal congestion
   	comment: capacity:16 usage:17 congestion:1
   	bbox = (18.8100, 38.7600) - (19.3800, 39.3300) on Layer -

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2               75028         22467           29.94%             1 /  0 /  5
   M4              104552         41654           39.84%             1 /  0 /  1

Cause
-----

The strip just west of the columns is the densest spot of the tile. Over y = 38 to 54 um, the
0.57 um gcell column at x = 18.24 um holds 97% cells and 47.7 pins/um2, against 84% and 36.4 in
a rebuild of commit 1c81dd2 (four write sources, no overflow). We sorted the file's cells by the
flops they feed. In both layouts the write logic lies west of the columns and the read
multiplexers of all five ports lie east, since the write logic fills the west strip first. With
three write sources the write logic has 1,493 cells instead of 2,381, and the strip has room
left. Read multiplexer leaves of every port moved into it (66 um2 of read logic west of the
columns), while their trees' roots stayed east. Entry outputs and partial results then cross the
first column, on top of the write nets that enter the columns there. Nets whose pins span
x = 18.8 um between y = 38 and 55 um:

.. list-table::
   :header-rows: 1

   * - nets
     - 1c81dd2 (no overflow)
     - base
   * - entry outputs
     - 11
     - 116
   * - inside the read and write logic
     - 58
     - 103
   * - write data into the entries
     - 216
     - 247

The register-file change alone causes it. Commit f6f653c, at the outline held before the outline
was derived again, also gives 5 tracks. The fence keeps six rows for every bit slice, so the
file fills only 61% of it at the floorplan and the sides have room to spare.

Trials
------

Each trial ran from the stage that it changes to global routing, with 4 threads. Cell area is
the placed area after the repairs of global routing. The core is 42.336 x 84.780 um
(3,589.2 um2) in every trial.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow
     - placement WNS / TNS (ps)
     - cell area (um2)
     - utilization
     - wire length (um)
   * - base
     - a0dc54c as built
     - 6 tracks, 6 edges
     - -39.5 / -58.1
     - 2,549.6
     - 71.0%
     - 161,915
   * - padding
     - a site of placement padding on each side of the file's cells
     - 4 tracks, 4 edges
     - +27.9 / 0
     - 2,530.1
     - 70.5%
     - 175,183
   * - write slots
     - each entry's write multiplexer fixed in a 12-site slot beside its flop
     - 22 tracks, 22 edges
     - +13.7 / 0
     - 2,552.7
     - 71.1%
     - 161,060
   * - sides
     - west strip sized for the write side at the placer's density
     - 8 tracks, 8 edges
     - +33.0 / 0
     - 2,541.8
     - 70.8%
     - 148,121
   * - sides and straps
     - as sides, the columns moved east of the M5 strap pair
     - 1 track, 1 edge
     - -116.2 / -271.0
     - 2,535.5
     - 70.6%
     - 161,270

* Padding brings the file's padded cells to about the placer's density of 0.68. The write logic
  then hugged both sides of the columns, and each port's read logic was spread over both outer
  sides of the fence. M3 use rose from 60% to 70%, and 4 edges were left across the south half
  of the file.
* Write slots take the 768 write multiplexers (AO332x1 and AO222x2) out of the strips, so that
  the strips hold read logic alone. The placer still split every port's read logic over both
  sides, and M2 ran over along the slots of the first and third columns.
* Sides sizes the strip west of the columns for the file's cells outside the read cones
  (294.8 um2, with the multiply operand flops) at PLACE_DENSITY, so the columns start at
  x = 16.36 um. Read logic west of the columns fell to 14 um2 and wire length by 8.5%. Entry
  outputs across the first column's edge, over the whole fence, fell from 191 to 31. All 8
  edges lie at x = 15.96 to 16.53 um, because the first column now stands under the M5 strap pair
  at x = 16.44 to 16.75 um, whose via stacks take M4 tracks where the flops close M2. Those edges
  have 9 to 11 tracks, against 16 to 20 elsewhere on the column's edge.
* Sides and straps moves the columns to x = 17.33 um, a gap east of the pair. One edge is left on
  the column's edge (11 tracks), with the strap one gcell to the west. The west strip is now 62%
  full, and 36.5 um2 of read leaves came back into it. Placement read -116.2 ps on the
  sequencer's microprogram path into u_seq/next_word[12], outside the specification's bar of
  -43 ps.

None of these four gave both no overflow and placement slack no worse than base. Sides shows
the cause, since with every read leaf east of the columns the crossing nets are gone. It still
needs a column position that fills the west strip and keeps the columns clear of the M5 strap
pairs. The four columns span 7.02 um, more than the strap pitch of 5.4 um, so no offset of the
grid alone clears all of them.

Strap channel
-------------

We keep the west strip of sides and put a strap pair between the columns instead of moving the
columns past it:

* The second and third columns stand apart by a pair (0.312 um) and a gcell (0.57 um) on each
  side, which is 27 sites (1.458 um) in place of ten. The columns on each side of this channel
  span 3.24 um, so any pitch from 4.7 um up keeps the other pairs at least a gcell from the
  outer columns.
* The power grid finds the entry columns in the database and centres one M5 pair in the channel.
  The widths and layers of the grid stay as they were, and the offset follows the floorplan. The
  grid script stops if a pair comes closer to a column than the clearance.
* The channel is a placement blockage. The pair's gcells then keep M2 for the nets that cross
  them, and the write logic has no room outside the strip that was sized for it.

We ran this twice, first at the old pitch of 5.4 um and then at 4.8 um. A run before the first
snapped the first strap to an M5 track, which left the channel's pair 0.558 um from the third
column. It also ended with no overflow, at +10.8 ps at placement. The offset is now taken as
computed, since the later straps of the grid were never on M5 tracks at this pitch.

.. code-block:: text

   tile_grt_4, channel at 4.8 um, floorplan and power grid
   [INFO FLW-0909] Entry columns at x = 16.308, 18.198, 21.006, 22.896 um, after 294.8 um2 of
                   write logic, with a 1.458 um strap channel.
   [INFO FLW-0911] M5 strap pairs from x = 0.921 um every 4.80 um, one centred at x = 20.277 um,
                   0.573 um from the nearest column.

   tile_grt_4, channel at 4.8 um, global route
   [INFO GRT-9038] Overflow of the first routes: 2635 tracks on 1434 gcell edges, 208 edges short of tracks.
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   FIGURE upb_tile.grt_overflow_tracks 0 (limit 0) PASS (0 gcell edges over, after the last global route ...)

Both runs ended global routing with no overflow, and the incremental routes after the repairs
report none. Read logic west of the columns is 18.7 and 16.3 um2, against 66.1 in base and
14.2 in sides. The worst placement path is the sequencer's microprogram path in both, into
u_seq/next_word[36] at +20.2 ps and into u_seq/next_word[28] at -7.0 ps, inside the bar.

At 5.4 um the routed tile failed the static drop, on a row of clock and repair buffers at
y = 68.31 um along the file's north edge, midway between the VDD straps at x = 9.6 and 14.9 um:

.. code-block:: text

   tile_grt_4, channel at 5.4 um, sign-off
   FAIL  ir           1 of 2 items passed, 242 s
           fail drop/VDD: 0.60057 % (at most 0.6), 4.2 mV at clkbuf_leaf_0_core_clk (11.988, 68.31)

That row drops 2.4 mV even under a strap, against 0.4 mV in the rows beside it, so its via stacks
and its rail both count. A pitch of 4.8 um gives each pair about 11% less current and the rails
a 21% smaller span drop, and keeps the columns clear. The routed tile then reads 0.47% on VDD:

.. code-block:: text

   tile_grt_4, channel at 4.8 um, sign-off
   PASS  placement    4 of 4 items passed, 5 s
   PASS  grid         7 of 7 items passed, 11 s
   PASS  routing      5 of 5 items passed, 98 s
   PASS  slack        30 of 30 items passed, 127 s
   PASS  ir           2 of 2 items passed, 210 s
   figures: die_area_um2=3589.2 core_area_um2=3589.2 cell_area_um2=2517.9 wire_length_um=1.249e+05
            period_ns=0.851 setup_slack_ns=0.017493 hold_slack_ns=0.007332
   SIGNOFF PARTIAL upb_tile (not signed off): 5 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - channel at 5.4 um
     - channel at 4.8 um
   * - global-route overflow
     - 6 tracks, 6 edges
     - none
     - none
   * - placement WNS / TNS (ps)
     - -39.5 / -58.1
     - +20.2 / 0
     - -7.0 / -7.9
   * - cell area after global routing (um2)
     - 2,549.6
     - 2,559.4
     - 2,544.2
   * - utilization
     - 71.0%
     - 71.3%
     - 70.9%
   * - wire length at global routing (um)
     - 161,915
     - 159,484
     - 157,038
   * - M5 pairs (west edge, then every pitch)
     - 0.240, 5.4 um
     - 3.921, 5.4 um
     - 0.921, 4.8 um
   * - nearest pair to a column
     - under the second column
     - 0.573 um
     - 0.573 um
   * - detailed routing violations
     - 0 (tile_route_5)
     - 0
     - 0
   * - sign-off setup / hold (ps)
     - +11.7 / +11.1 (release_1)
     - +14.0 / +10.8
     - +17.5 / +7.3
   * - static drop VDD / VSS
     - 0.54% / 0.41% (release_1)
     - 0.601%, fail / pass
     - 0.47% / 0.42%

The own checks on the 4.8 um build, at the tile's level:

.. code-block:: text

   FIGURE upb_tile.place_setup_ws_ps -7.0
   FIGURE upb_tile.grt_overflow_tracks 0 (limit 0) PASS
   FIGURE upb_tile.slvt_share_pct 7.03 % (limit 35.0) PASS (1209 SLVT, 2308 LVT, 13680 RVT cells)
   FIGURE upb_tile.hold_buffer_area_pct 3.63 % (limit 7.0) PASS (1173 cells, 91.3 of 2517.9 um2)
   FIGURE upb_tile.regfile_outside_fence 0 cells (limit 0) PASS
   FIGURE upb_tile.regfile_foreign_pct 1.12 % (limit 2.0) PASS
   FIGURE upb_tile.regfile_read_net_max_um 30.01 um (limit 35.0) PASS (routed, net u_regfile/_00402_,
          2691 read nets, 0 over the limit)

The flow keeps the channel at 4.8 um. The overflow check now fails only because
flow_upb_tile_grt_overflow is still listed in signoff/pending, and the row of
flow_upb_tile_place_setup still gives the figures of tile_route_5.

Not run
-------

The four earlier trials stopped at global routing. The two channel runs went to the final
stage, and only the sign-off checks placement, slack, routing, grid and ir were run on them.
The 5.4 um run's VSS figure was not kept, because the 4.8 um run wrote over its sign-off folder.
The rest of sign-off (drc, lvs, antenna, electrical and the function checks), the scan check, the
floorplan check, the tile's views and the top were not run on the new tile. The placement figures
come from the flow's placement timing report. The rebuilds of commits 1c81dd2 and f6f653c ran
only to global routing.
