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
       global route still ends 3 tracks over, over no macro column (open)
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
     - The copy is continuous while the copy's enable is 0, and only at idle while it is 1;
       idle means no slot in use.
     - upb_top_tb:test=late_enable; tests/regs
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
