Burzil-UPB interface
====================

Burzil-UPB takes node descriptors and particles from the tree builder, computes each node's
monopole and quadrupole moments and opening radius bottom-up, and sends one result packet per
node to the network port. This note gives what is seen at the ports and registers of both
levels, the formats, the arithmetic, and the outcome wherever two requests can meet on one
address or resource. The tile's schedule is in :doc:`schedule`, generated from the same
operation list that this note fixes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - core_clk
     - 851 ps. Every unit except the register view runs on it.
   * - cfg_clk
     - core_clk divided by two, rising edge on a rising edge of core_clk. The AXI4-Lite port,
       the register view and irq run on it. Paths between the two clocks are timed as
       synchronous.
   * - core_rst_n
     - Active low. It may fall at any time and takes effect through the core domain's
       synchronizer and reset tree.
   * - cfg_rst_n
     - Active low. It may fall at any time and takes effect through the cfg domain's
       synchronizer and reset tree.

Each reset pin passes a three-stage synchronizer and a registered reset tree of three stages
(two at the top, one at the tile's port) when it falls as well as when it rises, and every flop
has a synchronous reset. The top's ports therefore go on as normal for up to 6 cycles of their
clock after their reset pin falls, or 3 in test mode, where the synchronizer is bypassed. This
holds for rs_*, nd_credit, pt_credit and nd_rel_* after core_rst_n falls, and for the AXI4-Lite
outputs and irq after cfg_rst_n falls. The minimum assertion of either reset is 16 core_clk
cycles (8 cfg_clk cycles). That covers the synchronizer (3), the reset tree (3), two cfg_clk
cycles (4) and the ingress credit counters, with margin. Both resets may be asserted at any
time and in any order.

Reset of one domain alone:

* core_rst_n alone clears the whole core domain: every node in flight, the ingress queues, the
  particle blocks, the scoreboard, the tiles, the core copy of the configuration, the sticky
  errors and the counters. The register view keeps its values. After release the core copy is
  reloaded from the register view (see `Configuration copy`_), so an enabled engine is enabled
  again.
* cfg_rst_n alone clears the AXI4-Lite port, the register view and irq. The core domain, its
  configuration copy and all traffic go on undisturbed. After release the register view
  reloads the configuration from the core copy before any copy towards the core is allowed, so
  software reads back the configuration in force.

Resets of both domains:

* A core reset whose pin falls while cfg_rst_n is low, or less than 4 core_clk cycles after it
  rises, returns the register view and the core copy to their reset values, and the engine is
  then disabled. The view reloads from the core copy about 10 to 12 core_clk cycles after
  cfg_rst_n rises, and by then the core reset has cleared the copy.
* A cfg reset whose pin falls after core_rst_n has risen, or a core reset whose pin falls 16 or
  more core_clk cycles after cfg_rst_n rises, keeps the configuration, as each reset alone
  does.
* In the other cases (cfg_rst_n falling while core_rst_n is low, or core_rst_n falling 4 to 15
  core_clk cycles after cfg_rst_n rises) the view and the copy end alike, either at the
  configuration in force or at their reset values.

Once a reset has taken effect its domain accepts nothing until the reset ends. In the core
domain the credits, nd_rel_valid and rs_tvalid stay low and beats that arrive are ignored. In
the cfg domain axil_awready, axil_wready and axil_arready stay low, and after the reset they
stay low until the register view has been reloaded.

Rules for the neighbours:

* The tree builder's reset must be asserted together with core_rst_n, and its credit counters
  must be out of reset no later than the cycle in which core_rst_n rises. The first credit is
  pulsed no earlier than 8 core_clk cycles after core_rst_n rises, and the eight initial
  credits of each stream come in eight consecutive cycles. In test mode the reset bypasses the
  three-stage synchronizer, so the first credit can come 5 cycles after core_rst_n rises.
* The result receiver must ignore rs_tvalid while core_rst_n is low and discard a partial
  packet (fewer than three beats, no rs_tlast). After the reset the next beat is always a
  header beat.
* The AXI4-Lite master must offer no transfer while cfg_rst_n is low, as AXI4 requires of a
  master in reset.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - core_clk, cfg_clk
     - in
     - 1
     -
     - south
     - clocks
   * - core_rst_n, cfg_rst_n
     - in
     - 1
     -
     - south
     - resets
   * - nd_tvalid
     - in
     - 1
     - core_clk
     - west
     - descriptor beat valid
   * - nd_tdata
     - in
     - 128
     - core_clk
     - west
     - descriptor, see `Node descriptor`_
   * - nd_tuser
     - in
     - 9
     - core_clk
     - west
     - slot of the node (0 to 511)
   * - nd_credit
     - out
     - 1
     - core_clk
     - west
     - one pulse for each descriptor beat taken from the queue
   * - nd_rel_valid
     - out
     - 1
     - core_clk
     - west
     - slot run released
   * - nd_rel_slot
     - out
     - 9
     - core_clk
     - west
     - first slot of the run
   * - nd_rel_count
     - out
     - 4
     - core_clk
     - west
     - slots in the run (1 to 8)
   * - pt_tvalid
     - in
     - 1
     - core_clk
     - west
     - particle beat valid
   * - pt_tdata
     - in
     - 128
     - core_clk
     - west
     - particle, see `Particle`_
   * - pt_tlast
     - in
     - 1
     - core_clk
     - west
     - last particle of a leaf
   * - pt_credit
     - out
     - 1
     - core_clk
     - west
     - one pulse for each particle beat taken from the queue
   * - rs_tvalid
     - out
     - 1
     - core_clk
     - east
     - result beat valid
   * - rs_tdata
     - out
     - 128
     - core_clk
     - east
     - result beat, see `Result`_
   * - rs_tlast
     - out
     - 1
     - core_clk
     - east
     - third beat of a result
   * - rs_tready
     - in
     - 1
     - core_clk
     - east
     - receiver ready
   * - axil_awvalid, axil_awready, axil_awaddr[7:0]
     - in, out, in
     -
     - cfg_clk
     - south
     - write address
   * - axil_wvalid, axil_wready, axil_wdata[31:0], axil_wstrb[3:0]
     - in, out, in, in
     -
     - cfg_clk
     - south
     - write data
   * - axil_bvalid, axil_bready, axil_bresp[1:0]
     - out, in, out
     -
     - cfg_clk
     - south
     - write response
   * - axil_arvalid, axil_arready, axil_araddr[7:0]
     - in, out, in
     -
     - cfg_clk
     - south
     - read address
   * - axil_rvalid, axil_rready, axil_rdata[31:0], axil_rresp[1:0]
     - out, in, out, out
     -
     - cfg_clk
     - south
     - read data
   * - irq
     - out
     - 1
     - cfg_clk
     - south
     - level interrupt
   * - test_mode, scan_en
     - in
     - 1
     - shift clock
     - south
     - test mode, scan shift enable
   * - scan_in, scan_out
     - in, out
     - 8
     - shift clock
     - south
     - scan chains (see :doc:`plan`)

Port budgets: 340 ps for nd_* and pt_* both ways, 425 ps for rs_*, 766 ps on cfg_clk for
axil_* and irq, each counted from the mean clock arrival at the registers. Every input is
captured in a flop with at most one gate before it, and every output comes from a flop.

Descriptor stream
~~~~~~~~~~~~~~~~~

There is no TREADY. The ingress holds an 8-entry queue for each stream and pulses the
stream's credit once for each beat taken from the queue. The sender's credit count resets to
0. After core_rst_n ends the ingress returns 8 credits on each stream, one a cycle, which
stand for the 8 empty queue entries. The sender may use a credit in the cycle in which it is
pulsed. A beat sent with no credit finds the queue full: it is dropped and sets the sticky
error ``nd_no_credit`` (or ``pt_no_credit``).

Node descriptor
~~~~~~~~~~~~~~~

One beat a node. nd_tuser holds the node's slot s, which addresses its node table entry and
its moment record. A tree may be sent before the results of the previous one have left.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 31:0
     - center_x
     - geometric center, FP32
   * - 63:32
     - center_y
     -
   * - 95:64
     - center_z
     -
   * - 104:96
     - first
     - first child slot (internal node). Ignored for a leaf.
   * - 108:105
     - count
     - children or particles, 1 to 8
   * - 116:109
     - level
     - depth below the root (root = 0)
   * - 117
     - leaf
     - 1 for a leaf
   * - 118
     - root
     - 1 for the root; its parent field is then ignored
   * - 127:119
     - parent
     - parent slot

Children of one parent occupy the slots first to first + count - 1. A node's scoreboard entry
is s mod 256. An entry is occupied by a node from the first descriptor sent for that node or
for any of its children until nd_rel returns the node's slot. The tree builder must never
have two nodes occupying one entry, that is, two occupying nodes whose slots differ only in
bit 8. A descriptor for a slot whose entry is occupied by the other slot of the pair sets the
sticky error ``slot_reuse``, and so does a credit for a parent whose entry is held by the
other slot. A leaf's first field is unused: the ingress gives it a particle block.

Particle
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - x
   * - 63:32
     - y
   * - 95:64
     - z
   * - 127:96
     - mass

The particles of one leaf are sent together, the last with pt_tlast. Leaf groups come in the
same order as leaf descriptors. A group ends at pt_tlast or at its eighth beat, whichever is
first. A group that reaches eight beats without pt_tlast, or whose length differs from its
leaf's count, sets ``group_mismatch``. The leaf is then computed over the particles that the
group holds. A leaf descriptor waits at the head of the descriptor queue until its group is
complete, so the tree builder must not hold back a leaf's group while it waits for credits
on the descriptor stream.

Result
~~~~~~

Three beats a node, rs_tlast on the third. The record words follow the moment record layout.

.. list-table::
   :header-rows: 1

   * - beat
     - 31:0
     - 63:32
     - 95:64
     - 127:96
   * - 0
     - header
     - mass
     - com_x
     - com_y
   * - 1
     - com_z
     - q_xx
     - q_yy
     - q_zz
   * - 2
     - q_xy
     - q_xz
     - q_yz
     - radius

Header: slot in bits 8:0, level in 16:9, leaf in 17, root in 18, parent in 27:19, count in
31:28 (for a leaf, the particles in its group). The root's parent field repeats its
descriptor's and has no meaning.

A node's result is sent only after the results of all its children. rs_tvalid, once high,
stays high with rs_tdata and rs_tlast unchanged until rs_tready is high. Any stall on
rs_tready is allowed. It stops the packer, then the tiles' retires, then dispatch, then
ingress credits; nothing is dropped.

Slot release
~~~~~~~~~~~~

nd_rel_valid pulses for one cycle with a run of consecutive slots that the tree builder may
use again. The packer releases slots after a result as follows, counting cycles from the cycle
in which the result's third beat is taken.

.. list-table::
   :header-rows: 1

   * - result
     - releases
     - nd_rel_valid high in cycle
   * - internal node
     - its children's slots (first, count)
     - 3
   * - root
     - its children's slots, then its own slot (count 1)
     - 3, then 4
   * - root that is a leaf
     - its own slot (count 1)
     - 3
   * - other leaf
     - none
     -

A release is sent after the credit or the particle block free of the same result. nd_rel has
no back-pressure, and at most one release leaves in a cycle. The tree builder may send a
descriptor for a released slot in the cycle in which nd_rel_valid is high.

Arithmetic
----------

FP32 throughout. Every add and multiply rounds separately, to nearest even.

* A subnormal input is read as a zero of its sign. A result whose exponent, after rounding to
  24 bits with an unbounded exponent, is below the normal range becomes a zero of its sign.
* A result that overflows becomes an infinity of its sign.
* Every NaN result is the quiet NaN 0x7FC00000. inf - inf, 0 * inf, sqrt of a negative
  number and any NaN operand give it.
* An exact zero sum is +0, except (-0) + (-0) = -0.
* recip(x) and sqrt(x) are correctly rounded. recip(+-0) = +-inf, recip(+-inf) = +-0,
  sqrt(-0) = -0, sqrt(+inf) = +inf.
* scale(s, l) is s times 2^-l, exactly, read with the rules above: a zero or an infinity is
  returned as it is, a NaN gives 0x7FC00000, and a result below the normal range is a zero of
  its sign.

Node computation
~~~~~~~~~~~~~~~~

The order below is the reference model's and the tile's. Children are taken in slot order,
c = 0 to n - 1. add, mul and sub are single rounded operations, and sub(a, b) is add(a, -b).
Every sum starts at +0.

Pass 1, for each child c with mass m, position (x, y, z) and quadrupole q[0..5]:

* M = add(M, m)
* Sx = add(Sx, mul(m, x)), and the same for y and z
* Q[k] = add(Q[k], q[k]) for k = 0 to 5 (internal nodes only)

Then inv = recip(M), cx = mul(Sx, inv), cy = mul(Sy, inv), cz = mul(Sz, inv).

Pass 2, for each child c:

* dx = sub(x, cx), dy = sub(y, cy), dz = sub(z, cz)
* sx = mul(dx, dx), sy = mul(dy, dy), sz = mul(dz, dz)
* r2 = add(add(sx, sy), sz)
* mr2 = mul(m, r2), m3 = mul(m, 3.0)
* ax = mul(m3, dx), ay = mul(m3, dy), az = mul(m3, dz)
* Q[0] = add(Q[0], sub(mul(ax, dx), mr2)), Q[1] with ay and dy, Q[2] with az and dz
* Q[3] = add(Q[3], mul(ax, dy)), Q[4] = add(Q[4], mul(ax, dz)), Q[5] = add(Q[5], mul(ay, dz))

Opening radius, with the geometric center (gx, gy, gz):

* ex = sub(cx, gx), ey = sub(cy, gy), ez = sub(cz, gz)
* dist = sqrt(add(add(mul(ex, ex), mul(ey, ey)), mul(ez, ez)))
* cell = scale(root_size, level)
* radius = add(mul(cell, inv_theta), dist)

A leaf treats its particles as children with zero quadrupole: pass 1 has no Q terms, and Q
starts pass 2 at +0. The quadrupole terms are q[0..5] = xx, yy, zz, xy, xz, yz.

Moment record
~~~~~~~~~~~~~

A record is five 64-bit words, word k in node store macro k of bank slot[0], row slot[8:1].

.. list-table::
   :header-rows: 1

   * - word
     - 31:0
     - 63:32
   * - 0
     - mass
     - com_x
   * - 1
     - com_y
     - com_z
   * - 2
     - q_xx
     - q_yy
   * - 3
     - q_zz
     - q_xy
   * - 4
     - q_xz
     - q_yz

A particle buffer row is 128 bits, read by a tile as two beats: beat 0 = {x, mass} (x in
63:32) and beat 1 = {z, y}, the same layout as record words 0 and 1.

Registers
---------

AXI4-Lite, 32-bit data, 8-bit byte address. Every access is one word. An access to an
address that is not word aligned or not in the map gets SLVERR (resp 2) and changes nothing;
the read data is then 0. A write to a read-only register gets OKAY and changes nothing. Bits
that the table does not name read 0 and ignore writes. axil_wstrb selects the bytes written in
the writable registers.
Write address and data are taken together, when both are valid; a read and a write offered in
the same cycle are both taken, and the write takes effect first.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x00
     - ID
     - RO
     - 0x55504201
     - block identifier
   * - 0x04
     - CTRL
     - RW
     - 0
     - bit 0 enable
   * - 0x08
     - INV_THETA
     - RW
     - 0x3F800000
     - 1/theta, FP32
   * - 0x0C
     - ROOT_SIZE
     - RW
     - 0x3F800000
     - root cell size, FP32
   * - 0x10
     - TILE_MASK
     - RW
     - all ones (TILES bits)
     - tiles that may be given nodes; bits TILES-1:0
   * - 0x14
     - STATUS
     - RO
     - 0x00000001
     - bit 0 idle (no slot in use), bit 1 core enable in force, bits 15:8 the number of busy
       tiles
   * - 0x18
     - ERRORS
     - RW1C
     - 0
     - sticky: bit 0 count_mismatch, 1 slot_reuse, 2 group_mismatch, 3 nd_no_credit,
       4 pt_no_credit, 5 root_done
   * - 0x1C
     - IRQ_ENABLE
     - RW
     - 0
     - irq = OR of ERRORS bits whose enable bit is set
   * - 0x20
     - RESULTS
     - RO
     - 0
     - results sent (wraps at 2^32)
   * - 0x24
     - PARTICLES
     - RO
     - 0
     - particle beats taken from the queue, one for each pt_credit after the first eight
       (wraps at 2^32)

ERRORS, RESULTS, PARTICLES and STATUS are core_clk flops, read from cfg_clk over synchronous
paths, so a one-cycle core event is never missed. A write of 1 to an ERRORS bit clears it
unless the same event sets it again in that cycle, in which case the bit stays set. A core
reset clears them. root_done is set when the root's result has left. count_mismatch is set
when an internal node has more credits than its count.

Configuration copy
~~~~~~~~~~~~~~~~~~

The core domain keeps its own copy of CTRL, INV_THETA, ROOT_SIZE and TILE_MASK. The engine is
idle when no slot is in use: no descriptor or particle waits in ingress, no node is pending
in the scoreboard or the leaf queue, no tile is busy and the packer is empty. A particle taken
before its leaf's descriptor counts as waiting in ingress.

* While the copy's enable is 0, the copy is loaded from the register view in every cycle.
* While the copy's tile mask enables no tile, it is loaded in every cycle too.
* Otherwise, with enable 1, the copy is loaded only while the engine is idle.
* From the start of a cfg reset until the register view has been reloaded from the core copy,
  no copy is made.

A register write while the engine is busy therefore takes effect at the next idle, and a
write of enable = 0 stops dispatch only then. Trees sent back to back may or may not leave an
idle between them. With enable = 0 in the copy, or a tile mask in the copy that enables no
tile, descriptors and particles are taken and counted but no node is dispatched; the copy is
then loaded in every cycle, so a later write starts the waiting nodes, all of them on one
configuration.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - scoreboard entry
     - a descriptor's arrival and a child's credit in one cycle
     - both take effect in one update of the entry, one cycle after they reach the scoreboard;
       the node is ready in the cycle after that if the count is complete
   * - scoreboard entry
     - a credit and the dispatch of the same entry
     - cannot happen: a dispatched internal node has all its credits
   * - dispatcher
     - a ready leaf and a ready internal node
     - taken in turn, leaf first after reset; among internal nodes, round robin over entries
   * - dispatcher
     - several idle tiles
     - round robin over the tiles enabled in the copy of TILE_MASK
   * - node table macro
     - ingress write and dispatcher read
     - the write goes first; the read waits one cycle
   * - crossbar target
     - requests from several requesters
     - round robin among the requesters; one grant per target and per requester a cycle
   * - crossbar requester
     - responses from two targets
     - cannot happen: a requester gets one grant a cycle, and none in the cycle after a
       particle read, whose second beat takes that return slot
   * - packer
     - retires from several tiles
     - round robin. The packer holds two results, one being sent and one whose record it
       reads, and captures a retire whenever the second place is free. It then pulses that
       tile's ret_ack.
   * - particle buffer row
     - an ingress particle write and a tile's read of that leaf
     - a leaf is ready only once the crossbar has taken every particle write of its group, so
       the write reaches the macro before any read
   * - node store record
     - a tile's record writes and the packer's reads
     - the tile retires only after the write responses of all five words
   * - slot
     - release and reuse
     - a slot is reused only after nd_rel has returned it; a descriptor for an occupied slot
       sets slot_reuse
   * - register and core copy
     - a register write and the copy in one cycle
     - the copy takes the value before the write; the write is copied at the next copy
   * - ERRORS bit
     - a clear and a new event in one cycle
     - the bit stays set

Tile ports
----------

Every port is registered inside the tile.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - core_clk
     - in
     - 1
     -
   * - core_rst_n
     - in
     - 1
     - synchronous, from the top's reset tree
   * - dsp_valid
     - in
     - 1
     - one-cycle pulse: a node for this tile
   * - dsp_node
     - in
     - 127
     - {slot[8:0], leaf, level[7:0], count[3:0], first[8:0], center_z, center_y, center_x}
   * - ret_valid
     - out
     - 1
     - held high from the end of the node until ret_ack arrives
   * - ret_radius
     - out
     - 32
     - opening radius, valid with ret_valid
   * - ret_ack
     - in
     - 1
     - one-cycle pulse from the packer once it has captured the retire
   * - mem_req_valid
     - out
     - 1
     - request
   * - mem_req_write
     - out
     - 1
     - write (node store only)
   * - mem_req_addr
     - out
     - 13
     - {space, index[8:0], word[2:0]}; space 0 is the node store (index = slot, word 0 to 4),
       space 1 the particle buffer (index = particle, word 0)
   * - mem_req_tag
     - out
     - 4
     - request tag; a particle read takes an even tag t, and its two beats come back as t and
       t + 1
   * - mem_req_wdata
     - out
     - 64
     - write data
   * - mem_req_credit
     - in
     - 1
     - pulse for each request that the crossbar takes from its input queue; the tile starts
       with 4 credits
   * - mem_rsp_valid
     - in
     - 1
     - response, read data or write acknowledge
   * - mem_rsp_tag
     - in
     - 4
     -
   * - mem_rsp_data
     - in
     - 64
     - read data
   * - csr_inv_theta
     - in
     - 32
     - stable while the tile is busy
   * - csr_root_size
     - in
     - 32
     - stable while the tile is busy
   * - scan_en
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - scan_in, scan_out
     - in, out
     - 2
     - two chains

For a leaf, first is the particle index of its block (block x 8) and count the particles in
its group. The tile registers core_rst_n at its port, so it takes dsp_valid from the second
cycle after its core_rst_n rises. After dsp_valid the tile is busy until ret_ack. The dispatcher never sends a node
to a busy tile, and the packer sends ret_ack only to a tile whose ret_valid it has seen high,
once a cycle, and ignores that tile's ret_valid until it has been seen low.

Uncontended node store read, counted in register stages from the cycle in which the tile's
request register is loaded (cycle 0): crossbar input register (1), macro input register (2),
macro read (3), return register (4), tile response port register (5), register file pair
write (6), readable (7). A tile's memory model that answers 4 cycles after the request leaves
the tile's port reproduces this latency.
