Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and saw only
the requirements and the plan. Each finding below gives the failing case, its severity, the
fix that the plan or the specification now carries, and the test or run that covers it. A
second round of cases, found by reading the plan against the requirements with nothing run,
follows as R2-1 to R2-6. Test names are ``bench:run`` for a run of a sign-off bench, or the
make target of an own test.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The first plan counted 14 adds a child in pass 2 and none for the quadrupole sums or
       the radius, so one add pipe needed 247 to 255 cycles for an eight-child node.
     - high
     - Pass 1 loads whole records as register pairs and sums the quadrupoles there, the
       reciprocal is radix-4, the order is fixed in :doc:`interface`, and the schedule is a
       generated table (:doc:`schedule`) with a tile budget of 224 cycles.
     - upb_tile_tb:test=workload (FIGURE node_cycles, limit 256); upb_top_tb:test=workload
       (node_interval_x_tiles, limit 256)
   * - DR-2
     - A 32-bit load port wrote mass at cycle 7 and x at cycle 8, and queue registers added
       more.
     - high
     - The load port writes an aligned pair, the seven cycles count from the request
       register to both words readable, and empty queues are bypassed.
     - assertion in upb_tile (pair readable two cycles after the response port);
       upb_tile_tb checks the memory model's four-cycle answer; tests/lsu latency check;
       tests/xbar latency check
   * - DR-3
     - With rs_tready low for 2,000 cycles, retires piled up at the packer or deadlocked it.
     - high
     - Retire handshake (now ret_ack, see R2-5), a tile stays busy until its retire is taken,
       ready internal nodes are bits in the scoreboard and ready leaves a 64-entry queue that
       cannot overflow.
     - upb_top_tb:test=stall; Murphi message model, deadlock check
   * - DR-4
     - 40 half-row accesses a leaf kept the particle macros 94% busy.
     - high
     - One row access per particle per pass, returned as two beats: 24 accesses a leaf, 56%
       busy.
     - upb_top_tb:test=workload on a leaf-heavy tree
   * - DR-5
     - ICGs latch a low enable, so flops behind a closed gate never see the synchronous reset.
     - high
     - Every gate's enable is ORed with its domain's reset; the reset length covers
       synchronizer, tree and two slow cycles.
     - make reset-check (four-state, RTL and synthesized netlists; the netlist runs catch an
       enable without the reset term); upb_tile_tb:test=reset
   * - DR-6
     - A beat sent before the ingress left reset was dropped, leaving the sender a credit
       short; a core-only reset lost the credits of queued beats.
     - high
     - Credits low during reset, eight returned after it, the sender's count resets to 0,
       core_rst_n comes with the tree builder's reset, and a beat without credit is a sticky
       error.
     - upb_top_tb:test=resets; upb_top_tb:test=errors
   * - DR-7
     - cfg_rst_n alone reset 1/theta and the root size under load.
     - high
     - The core keeps its own copy and keeps it through a cfg-only reset (see R2-1).
     - upb_top_tb:test=resets
   * - DR-8
     - A one-cycle core error could fall between two cfg_clk edges.
     - medium
     - Sticky errors and counters are core_clk flops, read as synchronous paths.
     - upb_top_tb:test=errors (each error on both cfg_clk phases); tests/regs
   * - DR-9
     - fakeram_256x128 is 84 um tall and cannot stand in an 80 um band.
     - high
     - The four 256x128 macros stand in a west strip and the band is about 100 um.
     - scripts/check_floorplan (macros in their regions, orientation); sign-off placement
   * - DR-10
     - The register file's fence was 96% full and port 5's read net ran 60 um.
     - high
     - A bit-sliced fence of about 32 x 32 um, port 5 captured at the file's edge, the
       iterative unit beside the file.
     - scripts/check_targets.py regfile in CI on the routed tile: 24.3 um routed in
       tile_route_4 (29.8 um in tile_route_2), once each scan chain took the file's
       flops as one run; 36.8 um in tile_place_11 came from a scan hop out of the fence
   * - DR-11
     - The band's M5/M6 straps reached M8 only through the channels, dropping about 30 mV.
     - high
     - M7 straps over the whole die tied to M6 and to the M8/M9 mesh.
     - sign-off grid and ir at the top, fed at the bump locations of scripts/bumps.py
       (signoff/upb_top.toml, checked against the routed top by make bumps-check): 2.47% on
       VSS with bump columns on every other M9 strap pair (top_route_1), passing with a column
       on every pair (top_route_2)
   * - DR-12
     - Over a 256x128 column only M6 ran east-west, and about 945 nets would cross 875 tracks.
     - medium
     - The 256x128 macros stand in the west strip, and the node store row leaves logic rows
       above and below.
     - scripts/check_tracks.py on the routed top in CI (target-check), and the floorplan note
       in :doc:`plan` (run top_route_10: no net crosses a 256x128 macro, the fullest layer over
       any column is at 41%, M6 over node store macro 3; 35% in top_route_16). The top's
       global route still ends 2 tracks over (top_route_33), at the mouth of the middle
       channel and over no macro column (open, signoff/pending)
   * - R2-1
     - cfg_rst_n alone cleared the register view, and the core copied those reset values at
       the next idle.
     - high
     - No copy from the start of a cfg reset until the view has reloaded from the core copy.
     - upb_top_tb:test=resets (new tree after idle following cfg_rst_n); tests/regs
   * - R2-2
     - With enable 0 and a node already pending, the engine never became idle, so enable was
       never copied.
     - high
     - The copy is continuous while the copy's enable is 0; the whole rule is in
       :doc:`interface`, Configuration copy.
     - upb_top_tb:test=late_enable and mask_resume; tests/regs
   * - R2-3
     - The initial credits were lost if the tree builder left reset after the ingress.
     - medium
     - The tree builder must be out of reset no later than the cycle core_rst_n rises; the
       first credit comes at least 8 cycles later.
     - upb_top_tb:test=resets (builder released at the limit)
   * - R2-4
     - A child of a parent not yet sent credited the entry of another node that shared it.
     - high
     - An entry is occupied from the first descriptor of the node or any of its children
       until the node's slot is released, and the bit-8 rule covers that whole interval.
     - Murphi message model (ownership); upb_top_tb:test=random (children before parents)
   * - R2-5
     - A registered ret_ready in the tile could count a retire as taken that the packer had
       not taken.
     - high
     - ret_ack, a one-cycle pulse after the packer has captured the retire; the tile holds
       ret_valid until then and the packer ignores it until it has fallen.
     - upb_tile_tb (late and random ret_ack); upb_top_tb:test=stall
   * - R2-6
     - A core reset in the middle of a result left the receiver with a partial packet.
     - medium
     - The receiver must discard its partial packet on core_rst_n; after the reset the next
       beat is a header.
     - upb_top_tb:test=resets (reset after the first and after the second beat)

Closure review
--------------

Both levels had passed a whole sign-off run (tile_route_4, top_route_16) when the hand-off was
read as a block owner's would be. The findings that changed the plan or the flow are C-1 to
C-7. C-1 and C-3 changed the architecture, and the changed plan was reviewed by a reviewer who
had no part in either change and saw only the requirements and the plan. Its findings follow as
F1-R1 to F1-R11 and F3-R1 to F3-R13, each with what we did about it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - upb_regfile decoded the iterative result's address at every entry beside the multiply,
       add and load ports, so each of the 24 entries had four write sources against the three
       write ports of the requirements.
     - medium
     - The iterative result takes the load port in a cycle without a load write, with the pair
       address, a write enable for each half and the data selected at the file's edge.
     - upb_tile_tb:test=collide and test=adjacent; every earlier tile run, the mutants and
       node_cycles (237); tile_route_5
   * - C-2
     - tile_route_4 placed at -105.4 ps (TNS -505.4 ps) from the sequencer's program counter
       through its ROM into the microword register, with the padding that global routing
       needs. The bar is -43 ps.
     - medium
     - The microprogram is read one cycle ahead into a prefetch register, and the interlock's
       pair decode is registered beside the microword. Schedule and ports are unchanged.
     - make upb_tile-timing, -20.9 ps (tile_place_12) and -7.0 ps (tile_route_6); make
       flow-slack, which holds both levels to the bar; make schedule-check; every tile run
   * - C-3
     - The top was 1.22:1 against about 1.3:1, and the floorplan check accepted 1.2 to 1.45.
     - medium
     - The outline is derived from the band's track count at the crossbar, with full 12 um
       channels and a 1.3:1 aspect ratio (doc/plan.rst, Top outline). The check holds 1.25 to
       1.35, and the old outline fails it.
     - make flow-check; runs/top_route_17.rst
   * - C-4
     - Global routing of the top ended 3 tracks over (top_route_16), and the spot was not
       traced.
     - low
     - Horizontal layers get no capacity in the gcell row on each port edge, where the
       broadcast buses ran from tile to tile, and the M5 straps end 1 um short of the port
       edges. Global placement takes the same cut (top_route_33). Two tracks stay over at the
       mouth of the channel between tiles 2 and 3, listed in signoff/pending after three more
       attempts.
     - make overflow-check; runs/top_route_17.rst, runs/top_route_27.rst
   * - C-5
     - Hold buffers were 15.5% of the top's cells (top_route_16), never classified.
     - medium
     - The buffers are classified by path class from the routed database (make hold-classes),
       and the tree's and global route's estimates now follow the extraction rules, so that
       hold repair no longer pads paths that meet once routed.
     - make hold-classes; runs/top_hold_1.rst: 8.83% of the top's cell area in top_route_16,
       2.83% in top_route_33
   * - C-6
     - With three write sources the write logic left room west of the entry columns, read
       multiplexer leaves moved in, and the tile's global routing ended 6 tracks over at the
       first column (tile_route_5).
     - low
     - The strip west of the columns is sized for the write logic alone, and an M5 strap pair
       stands in a blocked channel between the second and third columns, with the grid's pairs
       4.8 um apart so that none lies within a gcell of a column (doc/plan.rst, Tile).
     - make overflow-check; runs/tile_grt_4.rst; tile_route_6 sign-off, IR drop 0.47%
   * - C-7
     - Shift mode clocks the AXI4-Lite ports with core_clk, which the layout never timed, and
       axil_wdata[26] missed hold by 7.2 ps at SS (release run of 0d55b69). The router's
       extraction reads the cfg_clk port wire 4.4 fF lighter than sign-off.
     - medium
     - The routed top's hold repair takes shift mode's check on those ports, with 30 ps in hand
       on the inputs (constraints/upb_top.eco.sdc).
     - top_route_33 sign-off, hold +11.5 ps; runs/top_route_27.rst
   * - F1-R1
     - Whether the requirements fix the number of write ports.
     - none
     - Three write sources per entry match "five read and three write ports" and the plan's
       gate per write port.
     - C-1
   * - F1-R2
     - A load response and an iterative result in the same cycle: the load wins and the result
       waits. A second iterative operation must not issue while a result waits.
     - low
     - The order of the arithmetic leaves at most one iterative result outstanding per tile.
       The assertion single_iterative in upb_tile checks that no iterative operation
       issues while a result waits. It was seen to fail in test=collide on a copy of the RTL
       whose interlock lets an iterative read go while a result waits, with a square root added
       at word 52 of the internal program.
     - single_iterative in all twelve upb_tile_tb runs. Results wait in test=collide,
       test=congested and test=delays.
   * - F1-R3
     - An iterative result waiting behind a burst of load responses stalls the sequencer once a
       word needs it, and "loads are the only variable latency" no longer holds in words.
     - medium
     - The wait existed before the change, since the iterative result already gave way to a
       load write. node_cycles is measured with the congested and delayed runs. The sentence in
       the plan is corrected. The plan now bounds the wait at five cycles per operation, and
       the assertion iterative_wait_bound checks it. The longest wait, measured once with a
       testbench counter that was not kept, is 3 cycles, in test=delays seed 3 and
       test=congested. The assertion was seen to fail (a wait of 6
       cycles) on a copy of the RTL whose iterative result also gives way while any tag is busy.
     - iterative_wait_bound in all twelve upb_tile_tb runs. Results wait in test=collide,
       test=congested and test=delays.
   * - F1-R4
     - A pending bit cleared on the iterative unit's done rather than on its write would let a
       read see the old entry in the collision case.
     - medium
     - The bench checks every result against the model in the collision runs. The plan states
       the rule (set at issue, cleared by the actual write), and the assertions
       pending_set_at_issue and pending_cleared_by_write check it for every load pair and the
       iterative result. They were seen to fail on a copy of the RTL that clears the bit on the
       iterative unit's done: test=collide gave one failure per node, 12 in all, while every
       result still matched the model. pending_set_at_issue failed in test=collide on a copy
       whose particle loads leave their second pair unreserved.
     - pending_set_at_issue and pending_cleared_by_write in all twelve upb_tile_tb runs.
       test=collide makes a load write meet an iterative result, and test=adjacent puts one
       in the cycle before or after it.
   * - F1-R5
     - Pending bits per pair stall reads of the other half of an iterative destination.
     - low
     - A cost in cycles only, counted in node_cycles. Not changed.
     - upb_tile_tb:test=workload
   * - F1-R6
     - If the file's gates sat below the datapath's root gate, a stall on a pending pair would
       stop the clock that writes it.
     - medium
     - The entries' gates take the free-running clock in upb_regfile, and every stalled run
       completes. The plan (Clocking) now names that branch for the shared port, whose select
       has no register of its own.
     - upb_tile_tb:test=delays, test=congested
   * - F1-R7
     - The shared port's select adds to the cycle-6 write path.
     - low
     - Timed in the tile's layout, which meets setup at sign-off.
     - tile_route_5 sign-off
   * - F1-R8
     - Loads and iterative results in consecutive cycles, to two halves of one pair, to the
       same entry.
     - none
     - Each entry selects among its own three sources, and reservation keeps the cases apart.
     - upb_tile_tb:test=adjacent
   * - F1-R9
     - The prefetch register and the decode under a stall.
     - none
     - They freeze with the microword register.
     - every stalled tile run
   * - F1-R10
     - Entry and branches with the program counter a word ahead.
     - low
     - The program counter rests at 1 between nodes and word 0 comes from a copy of the ROM at
       a fixed address. The ROM's address is the node's kind and the program counter, with no
       branch. A port trace of all runs was the same
       cycle for cycle (run outside the bench, not committed).
     - make schedule-check; every tile run
   * - F1-R11
     - The change comes after the RTL freeze.
     - medium
     - Recorded in runs/freeze.rst with its reasons, and the tile was laid out again
       (tile_route_5), whose size the top outline now takes.
     - runs/freeze.rst
   * - F3-R1
     - The band is 124.20 um once the height is rounded to row pairs.
     - low
     - The plan gives the rounded figures of the final layout.
     - make flow-check
   * - F3-R2
     - The width figures did not add up for a tile of 42.6 um.
     - medium
     - The figures are recomputed from the tile's abstract of tile_route_5 and the site grid.
     - FLW-0911 line of the floorplan log
   * - F3-R3
     - A channel of 12 um is 222.2 sites and could snap wider.
     - low
     - The channels are 220 sites (11.88 um). The floorplan check measures the gap between
       every pair of neighbouring tiles in both rows, 11.81 to 11.95 um in top_route_33, and
       fails any over 12 um.
     - make flow-check
   * - F3-R4
     - The 75% of the logic rows is set as much by the area goal as by the track count.
     - medium
     - Agreed. The routed top at this outline still ends a few tracks over in the band's
       lowest rows, which is listed in signoff/pending.
     - make overflow-check
   * - F3-R5
     - Demand split 4:3 between the rows below and above the macro row puts the lower rows at
       86% at the cut.
     - medium
     - Open: the macro row stays centred. The overflow that is left (2 tracks, top_route_33)
       stands in the lower rows, at the mouth of the channel between tiles 2 and 3. With the
       row moved up by the lower rows' share of the nets (0.54, top_route_35), global routing
       ended 4 tracks over at other port edges and placement read -70.4 ps on the crossbar's
       path into the node store (runs/top_route_27.rst).
     - make overflow-check; top_route_35
   * - F3-R6
     - M6 counted without its straps, the port-edge gcell rows, and the macro row's free M6.
     - medium
     - The derivation counts the DEF's tracks less the M2 rails and M6 straps, the 0.6 um
       port-edge cut and the free M6 over the row, and gives 123.7 um against the band of 124 um
       (120.8 um with top_route_33's own demand), so the band stands.
     - scripts/band_capacity.py on top_route_33; tests/band_capacity in make unit-tests
   * - F3-R7
     - The moved tile's port edge against the node store row, and the keep-out's layers.
     - medium
     - The node store row ends west of the moved tile, and the keep-out is obstructed on M1 to
       M9 (flow/scripts/top_macros.tcl).
     - make flow-check (keep-out)
   * - F3-R8
     - Pin sides on the new outline.
     - none
     - As required.
     - make flow-check
   * - F3-R9
     - What counts as a channel.
     - low
     - A channel is the gap between neighbouring tiles of one row.
     - make flow-check
   * - F3-R10
     - The west strip is what the aspect ratio leaves, and a column holds two macros' pins.
     - low
     - Agreed. Its minimum comes from its macros, and the rest is margin.
     - not covered
   * - F3-R11
     - How far the tile can grow within the area goal.
     - low
     - About two row pairs of height at 1.3:1.
     - die_area_um2 goal at sign-off
   * - F3-R12
     - Where the area goal comes from.
     - medium
     - die_area_um2 is a goal of the specification's locked limits at both levels.
     - sign-off goals
   * - F3-R13
     - The dispatcher in the west strip is more than 250 um from the east tiles' ports.
     - low
     - Met at sign-off with the port registers' placement. Not changed.
     - sign-off slack
