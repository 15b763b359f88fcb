RTL freeze: die and core areas
==============================

The RTL is frozen at commit 02c2df4 (doc/plan.rst, RTL freeze). Commits 956e772 and 2fd992e
changed only the tile's assertions, and both levels synthesize to the same netlists byte for
byte. The areas below are those of the layouts made from it: tile_route_2 for the tile and
top_route_5 for the top. Core and die are the same rectangle at both levels, since neither has a
core margin.

.. list-table::
   :header-rows: 1

   * - level
     - die = core (um)
     - area (um2)
     - standard cell area (um2)
   * - upb_tile
     - 42.552 x 85.320
     - 3,630.5
     - 2,603.6 (71.7%)
   * - upb_top
     - 366.768 x 300.780
     - 110,316.5
     - 13,262.7 (93,658 cells without taps, fill and decap; 16,249.8 and 126,108 in top_route_3)

The top's area holds the twelve tiles (43,566 um2), the fourteen SRAMs and the top's own cells.

The later layouts keep the same outlines. tile_route_4 holds 2,557.9 um2 of standard cells
(17,833 cells) and top_route_16 holds 13,042.5 um2 (89,695 cells).

RTL freeze: the register file's load port
=========================================

A review of the design found four write sources at every entry of the register file, against
the three write ports of the plan. upb_regfile decoded the iterative result's address beside the
multiply, add and load ports, so each of the 24 entries had a four-input write select. upb_tile
already let the iterative result write only in a cycle without a load write, so it was load port
traffic in all but the wiring.

The iterative result now takes the load port ahead of the entries. In a cycle without a load
write the port's pair address is iter_addr[4:1], only the half that iter_addr[0] names is
enabled, and the data, selected once at the file's edge, carry the result in both halves. A load
write still goes first, and the iterative result waits at the port as before. Each entry loads
from the multiply port, the add port or the load port.

.. list-table::
   :header-rows: 1

   * - synthesized (this change alone)
     - RTL of record
     - one load port
   * - register file cells
     - 5,570
     - 4,854
   * - register file area (um2)
     - 899.9
     - 832.2
   * - tile cells
     - 15,146
     - 14,274
   * - tile area (um2)
     - 2,142.0
     - 2,066.0

The smaller file left its fence 186 rows tall, under the 192 that its bit slices need, and the
outline would have shrunk with the netlist. The floorplan now holds the outline of the freeze and
at least six rows for each bit slice (commit 1c81dd2).

Two testbench runs place a load write against the iterative result: collide in the result's
first valid cycle, so that it waits one or two cycles, and adjacent in the cycle before or
after. Each holds one load response of an eight-child node or full leaf, meeting the
reciprocal and square root of internal nodes (odd entry 17) and the square root of leaves (even
entry 18, beside the reciprocal in entry 19). Every node is checked against the model. Both runs
failed with the iterative result's write enable of the even half dropped, and collide also
failed with the result taken while a load wrote. Every tile port gave the RTL of record's value
in every cycle of all twelve runs.

RTL freeze: the sequencer's microprogram read
=============================================

tile_route_4 meets sign-off, but its placement reads -105.4 ps before any repair, against the
specification's bar of -43 ps. The path runs from the sequencer's program counter through the
microprogram ROM (upb_seq_rom) and the microword register's hold and clear into that register.
The placement padding on the sequencer's cells, which global routing needs, spreads the ROM's
decode (tile_route_2 read -72.1 ps without it, on the dispatch path).

.. code-block:: text

   u_seq/word[40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  790.17  895.54 -105.37 (VIOLATED)
   u_seq/iter_addr[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  792.70  846.77  -54.07 (VIOLATED)
        2   10.5  167.6  112.7  667.4 ^ u_seq/_3384_/Y (OA331x1_ASAP7_75t_R)
        1   10.2  163.4  131.8  799.1 ^ u_seq/_3391_/Y (AO32x1_ASAP7_75t_R)

The ROM is now read one cycle ahead. A prefetch register (next_word) takes the ROM's word at
every edge of the datapath clock, with nothing in front of it, and the microword register takes
next_word. The program counter holds the address of the word after next and rests at 1 between
nodes, so next_word holds word 1 when a node starts. Word 0 comes from a second ROM instance at a
constant address, which synthesis reduces to constants. The microword register keeps its hold,
clear and reset, so it holds the same word as before in every cycle. The ROM and the schedule
are unchanged, and every tile port gave the RTL of record's value in every cycle of all twelve
bench runs.

The prefetch register alone put 69 more padded flops into the sequencer's band. The load
interlock's logic was then placed partly north of the file, and the path from the microword
through the interlock into the load/store unit crossed the tile three times. The pairs that a
word reads and its need of a request slot are therefore decoded from the word that the
microword register takes next and registered beside it (read_pairs, request_slot), so that the
stall is the pending bits ANDed with read_pairs and a few gates more. The iterative unit's
enable paths (-54.1 ps before) lost the interlock's decode as well.

Each trial ran from synthesis through placement with the padding and the held outline.

.. list-table::
   :header-rows: 1

   * - trial
     - WNS at placement (ps)
     - TNS (ps)
     - worst path
   * - RTL of record
     - -105.4
     - -505.4
     - pc[3], ROM, hold and clear into word[40]
   * - ROM straight into the microword register, without hold or clear
     - -134.9
     - -213.6
     - pc[0], ROM into word[38]
   * - prefetch register
     - -133.8
     - -13,682.4
     - word[57], load interlock into u_lsu/tag_busy[15]
   * - prefetch register and registered hazard decode (tile_place_12)
     - -20.9
     - -31.1
     - pc[2], ROM into next_word[40]

A further trial that also took the stall off the iterative unit's operation and destination
enables read +9.4 ps on the same ROM path. That change was left out, because those paths had
106 ps to spare once the hazard decode was registered, and the difference shows the placer's
spread on this path. In tile_place_12 the worst paths elsewhere have 32 ps (load/store unit),
37 ps (multiply and add pipes) and 64 ps (register file) to spare, and hold is met (+1.7 ps).

The sequencer synthesizes to 2,187 cells (257.5 um2) against 1,899 (212.9 um2), with 82 more
flops. With both changes the tile has 14,549 cells (2,107.4 um2) against 15,146 (2,142.0 um2).
The clock tree, routing and the sign-off of a layout were not run on this RTL, nor the top.
They came later: tile_route_6 was laid from this RTL and top_route_33 on its views, and both
signed off in the release run of 8103d83 (runs/release_3.rst).

RTL freeze: assertions of the shared write port
===============================================

Reason: review rows F1-R2 to F1-R4 (doc/design_review.rst), which asked for the rules of the
load port that the iterative result shares to be asserted. Four assertions were added to
upb_tile (single_iterative, iterative_wait_bound, pending_set_at_issue and
pending_cleared_by_write), beside the existing load_written and load_readable. They read the
sequencer's pending bits by hierarchical name, as load_readable does, and no logic was changed.
Synthesis of the changed upb_tile gives the same netlist byte for byte, so tile_route_6 and
top_route_33 stand. Each assertion was seen to fail in the collide run on a copy of the RTL with
its rule broken, and sign-off's bench check failed on the copy that clears a pending bit on the
iterative unit's done.
