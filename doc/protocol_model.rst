Protocol models
===============

Two Murphi models check the slot and scoreboard protocol before the scoreboard's RTL is
written. The message model (``model/upb_slots.m``) follows every message between the tree
builder, the ingress, the scoreboard, the dispatcher, the tiles, the packer and the result
receiver. The pipeline model (``model/upb_scoreboard.m``) steps the scoreboard and the
dispatcher one core_clk cycle at a time. ``make model`` builds both with the model checker
and runs them. It is not part of CI.

Message model
-------------

The tree builder sends one tree after another, always of the same shape: a root with two
children, one internal node with two leaf children and one leaf. It allocates the slots of
each tree afresh, with every choice of slots that lets it finish the tree, and it sends
descriptors and particle groups in any order that the rules of :doc:`interface` allow,
children before parents included. Each unit takes one message a step. The receiver may
stall rs_tready at any beat for any time.

.. list-table::
   :header-rows: 1

   * - size
     - value
     - why
   * - scoreboard entries
     - 4
     - four nodes of one tree occupy entries at once, and the fifth must share one
   * - slots
     - 8
     - two slots to an entry (s and s + 4 stand for s and s + 256)
   * - tiles
     - 2
     - two nodes computed at once, retires taken in either order
   * - particle blocks
     - 2
     - also the leaf queue's depth
   * - ingress queue
     - 2 a stream
     - a credit is modelled as room in the queue
   * - leaves waiting for a group
     - 1
     - the ingress holds descriptors while it is full

Each state checks:

* ownership: an entry holds at most one node, every arrival, credit and release finds the
  entry free or held by the same slot, and no two nodes occupy one entry under the
  occupancy rule;
* data: a parent is dispatched only after the results of all its children have left, every
  child record that a tile reads still holds that child, and every particle block holds the
  particles of the leaf that reads it;
* order: every result arrives exactly once and after the results of its children, and a
  slot comes back on nd_rel only after its own result and its parent's;
* deadlock: from every state the current tree can still be finished (a liveness property,
  so that an rs_tready held low for any time is covered), and no state is without a move.

Any message that the receiving state does not expect fails an assertion, and a read of an
undefined field fails the run. Fields of a free entry, tile or queue place are undefined, so
that states that differ only in stale values are not counted twice.

Pipeline model
--------------

Every rule firing is one cycle. In that cycle the environment may present one descriptor
arrival (an internal node with its count, or a ready leaf in either node table bank), one
credit, one release and one tile free, within the rules that the message model checks. The
model holds the scoreboard's entry table, the ready bits, the leaf queue, the entry and tile
round-robin pointers, the leaf/internal turn bit, the node table read register, the dispatch
register and the tile busy table. Its only stall is the one that :doc:`interface` states: a
node table read waits one cycle for an ingress write to the same macro.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - scoreboard entries
     - 2
   * - tiles
     - 2
   * - leaves in flight (particle blocks)
     - 2
   * - children of an internal node
     - 1 or 2
   * - cycles from a release to the next descriptor for its entry
     - 3

It checks that a node is dispatched exactly once and only when its descriptor and all its
credits have arrived, that the node table port is never used twice in a cycle, that the
round robin never passes over a ready entry more than once per other entry, that neither
leaves nor internal nodes wait two turns while the other kind is taken, and that every
complete node is dispatched.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
     - result
   * - message model
     - 444,747
     - 1,636,070
     - 92 s
     - no error
   * - pipeline model
     - 56,348
     - 467,716
     - 9 s
     - no error

The pipeline model with three entries (1,021,986 states) took 7.6 minutes even with the
release gap cut to one cycle, so it was cut down to two entries. The three-entry run found
no error.

Findings
--------

* The root's result needs two releases, its children's run and its own slot, while
  :doc:`interface` allows one release a result. The models send the children's run first and
  the root's slot in a later cycle. The specification must say so.
* The first runs of the message model deadlocked in the tree builder, not in the block. A
  leaf that the tree builder places on the entry of a pending leaf must wait for that leaf's
  release, and because particle groups fix the order of leaf descriptors, neither that leaf's
  descriptor nor its group may be sent ahead of the leaf that it waits for. The top
  testbench's tree builder keeps this rule.
* Nothing else was found. Every rule below was needed for a clean run, and removing any of
  them fails as the next section shows.

Rules for the scoreboard RTL
----------------------------

These are the decisions that the models rest on. The RTL must keep each of them.

#. An entry is claimed by whichever comes first, the node's descriptor or a credit from one
   of its children. The claim records slot bit 8. The later event adds to the entry and never
   clears the completed count.
#. A leaf's descriptor claims its entry too, so that a descriptor or credit for the other
   slot of the pair is seen as ``slot_reuse``.
#. An entry stays claimed after dispatch until nd_rel returns its slot. The models clear
   every entry of the run in the cycle in which nd_rel_valid is driven. The next descriptor
   for such an entry arrives three cycles later at the earliest, so a clear that is up to two
   cycles late would also be safe, but that was not run.
#. A credit is applied only after the third beat of the child's result has been accepted.
#. A credit and a descriptor for one entry in one cycle both take effect in one update, and
   the ready bit is computed from the entry's new values. The RTL registers arrivals, credits
   and releases alike for one cycle before the update, which keeps their order, so the node
   is ready two cycles after they reach the scoreboard.
#. The pick clears the ready bit (or pops the leaf queue) and marks the tile busy in the
   cycle in which it is made.
#. A credit for an entry that is dispatched, or that holds a leaf, sets ``count_mismatch``
   and changes nothing.
#. A node table read that has lost one cycle to an ingress write goes ahead in the next, and
   the ingress holds its write for that cycle. The pick waits while the read waits.
#. When both kinds are ready, leaves and internal nodes alternate, leaf first after reset.
   When only one kind is ready it is taken, and the turn passes to the other kind. The entry
   pointer moves to the entry after the one picked, and the tile pointer to the tile after
   the one given the node.
#. The ingress may hold descriptors while a leaf descriptor waits for its particle group
   (the model keeps a list of one such leaf). Groups keep flowing on their own stream, so
   this cannot deadlock.

Broken rules
------------

Each model was run on copies with one rule broken, to show that its checks catch the fault.

.. list-table::
   :header-rows: 1

   * - model
     - broken rule
     - result
     - states explored
   * - message
     - credit applied when the packer takes the retire, before the beats leave
     - assertion: parent dispatched before a child's result left
     - 102,559
   * - message
     - tree builder ignores the occupancy rule
     - assertion: entry held by the other slot
     - 5,158
   * - message
     - a descriptor's arrival starts its entry afresh
     - deadlock
     - 138,714
   * - pipeline
     - ready bit cleared one cycle after the pick
     - invariant: ready only when complete (second dispatch)
     - 46
   * - pipeline
     - credit lost when a descriptor for the same entry arrives in that cycle
     - liveness: a complete node is never dispatched
     - 80,036
   * - pipeline
     - node table read does not wait for the ingress write
     - assertion: node table port used twice
     - 151

Tests from the counterexamples
------------------------------

Each counterexample is a directed run of the top testbench (upb_top_tb):

* ``test=protocol`` holds every result for 10 cycles after its header and sends each
  parent's descriptor 0 to 19 cycles after its last child's header, so that the descriptor
  lands before, with and after the child's credit. It then runs trees in windows of 20 and 18
  entries, where s + 256 is taken as soon as nd_rel returns s and children often go before
  their parents, and checks that each root returns both its children's run and its own slot.
* ``test=stall`` holds rs_tready low while a parent's last child is in the packer, so that a
  credit applied early would let the parent's result overtake;
* ``test=random`` streams descriptors while nodes are dispatched, so that node table reads
  meet ingress writes, and keeps several ready nodes waiting for tiles.

On copies of the scoreboard RTL with rule 1 or rule 5 broken, ``test=protocol`` fails (the
traffic never drains), as it does in the models.

What the models leave out
-------------------------

* Credit pulses and their timing, particle beats (a group is one message) and the
  ``group_mismatch`` rules.
* Counts above two, trees of other shapes, and more than one tree in flight.
* Illegal traffic from the tree builder, and so the error bits, except in the broken copies.
* Resets, the configuration copy, TILE_MASK (every tile is enabled) and enable = 0.
* The crossbar, the node store timing and the packer's record reads, which the message
  model replaces by a record that each tile writes and each parent reads.
* Round robin over more than two entries in the pipeline model.
