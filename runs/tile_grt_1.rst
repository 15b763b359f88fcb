tile_grt_1: global-route overflow at the register file's first column
=====================================================================

tile_route_5 leaves 6 tracks over on 6 gcell edges after its last global route. We rebuilt it
from commit a0dc54c (trial base) and got the same figures, and the same -39.5 ps at placement on
the port 5 register into the load/store unit's store data. Every edge is horizontal, five on M2
and one on M4, at x = 18.24 to 19.38 um and y = 38.8 to 53.0 um. That is the west edge of the
first entry column, which starts at x = 18.85 um and whose scan flops close M2:

.. code-block:: text

   tile_grt_1, base, congestion report of the first route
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

No trial gave both no overflow and placement slack no worse than base, so the flow stays as it
was and the overflow stays listed. Sides shows the cause. Keeping every read leaf east of the
columns removes the crossing nets. It still needs a column position that both fills the west
strip and keeps the first column clear of an M5 strap pair. At the 5.4 um strap pitch, no such
position was found among these trials.

Not run
-------

No trial went on to detailed routing, the final stage or sign-off, because none met the bar at
global routing. The longest read net, the hold-buffer share and the tile's views were not
measured, and the top was not laid out again. The placement figures come from the flow's
placement timing report. The rebuilds of commits 1c81dd2 and f6f653c ran only to global routing.
