const
  ENTRIES: 4;
  SLOTS: 8;
  TILES: 2;
  BLOCKS: 2;
  DEPTH: 2;      -- ingress queue entries (credits) per stream
  WAITING: 1;    -- leaf descriptors waiting for their particle group
  NODES: 5;
  LEAVES: 3;

  -- tree positions, the same shape for every tree
  ROOT: 0;
  INNER: 1;      -- internal child of the root
  SIDE: 2;       -- leaf child of the root
  LEFT: 3;       -- leaf children of INNER
  RIGHT: 4;

type
  node_t: 0..NODES-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  tile_t: 0..TILES-1;
  block_t: 0..BLOCKS-1;
  count_t: 0..2;
  beat_t: 0..3;
  order_t: 0..LEAVES;

  builder_node_t: record
    slot: slot_t;           -- undefined until allocated
    sent: boolean;
    group: boolean;
    beats: beat_t;
    released: boolean;
  end;

  entry_state_t: record
    used: boolean;
    high: 0..1;             -- slot bit above the entry index
    owner: node_t;          -- checking only, never read by the design
    leaf: boolean;
    arrived: boolean;
    expected: count_t;
    done: count_t;
    ready: boolean;
    dispatched: boolean;
  end;

  pair_t: record
    node: node_t;
    block: block_t;
  end;

  tile_phase_t: enum { T_IDLE, T_RUN, T_RETIRE, T_HELD };
  tile_state_t: record
    phase: tile_phase_t;
    node: node_t;
    block: block_t;
  end;

  packer_phase_t: enum { P_IDLE, P_BEAT0, P_BEAT1, P_BEAT2, P_CREDIT, P_FREE,
                         P_RELEASE, P_ROOT, P_DONE };
  packer_state_t: record
    phase: packer_phase_t;
    tile: tile_t;
    node: node_t;
    block: block_t;
  end;

var
  -- TREE BUILDER AND RECEIVER
  builder: array[node_t] of builder_node_t;
  leaf_order: array[0..LEAVES-1] of node_t;
  leaf_descs: order_t;
  leaf_groups: order_t;
  rs_ready: boolean;

  -- INGRESS
  nd_queue: array[0..DEPTH-1] of node_t;
  nd_count: 0..DEPTH;
  pt_queue: array[0..DEPTH-1] of node_t;
  pt_count: 0..DEPTH;
  waiting: array[0..WAITING-1] of node_t;
  waiting_count: 0..WAITING;
  groups: array[0..BLOCKS-1] of pair_t;
  group_count: 0..BLOCKS;
  block_data: array[block_t] of node_t;     -- undefined while free

  -- SCOREBOARD AND LEAF QUEUE
  board: array[entry_t] of entry_state_t;
  leaf_queue: array[0..BLOCKS-1] of pair_t;
  leaf_count: 0..BLOCKS;

  -- TILES, NODE STORE AND PACKER
  tile: array[tile_t] of tile_state_t;
  record_of: array[slot_t] of node_t;       -- node whose record the slot holds
  packer: packer_state_t;

-- TREE SHAPE

function is_leaf(n: node_t): boolean;
begin
  return n = SIDE | n = LEFT | n = RIGHT;
end;

function parent_of(n: node_t): node_t;
begin
  if n = LEFT | n = RIGHT then
    return INNER;
  end;
  return ROOT;
end;

function first_child(n: node_t): node_t;
begin
  if n = ROOT then
    return INNER;
  end;
  return LEFT;
end;

function is_child(c: node_t; p: node_t): boolean;
begin
  return c != ROOT & parent_of(c) = p;
end;

function entry_of(s: slot_t): entry_t;
begin
  return s % ENTRIES;
end;

function high_of(s: slot_t): 0..1;
begin
  return s / ENTRIES;
end;

-- TREE BUILDER VIEW

function allocated(n: node_t): boolean;
begin
  return !isundefined(builder[n].slot) & !builder[n].released;
end;

function occupying(m: node_t): boolean;
begin
  if !allocated(m) then
    return false;
  end;
  if builder[m].sent then
    return true;
  end;
  if !is_leaf(m) then
    for c: node_t do
      if is_child(c, m) & builder[c].sent then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the occupancy rule: no other node holds the entry
function entry_free_for(n: node_t; e: entry_t): boolean;
begin
  for m: node_t do
    if m != n & occupying(m) then
      if entry_of(builder[m].slot) = e then
        return false;
      end;
    end;
  end;
  return true;
end;

function slot_in_use(s: slot_t): boolean;
begin
  for m: node_t do
    if allocated(m) then
      if builder[m].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function node_at(s: slot_t): node_t;
begin
  for m: node_t do
    if allocated(m) then
      if builder[m].slot = s then
        return m;
      end;
    end;
  end;
  error "no node at slot";
end;

procedure receive_beat(n: node_t; beat: beat_t);
begin
  assert builder[n].sent & builder[n].beats = beat "unexpected result beat";
  if beat = 0 then
    for c: node_t do
      if is_child(c, n) then
        assert builder[c].beats = 3 "result before a child's result";
      end;
    end;
  end;
  builder[n].beats := beat + 1;
end;

procedure receive_release(first: slot_t; count: count_t);
var m: node_t;
begin
  for s: slot_t do
    if s >= first & s < first + count then
      m := node_at(s);
      assert builder[m].beats = 3 "release before the node's result";
      if m != ROOT then
        assert builder[parent_of(m)].beats = 3 "release before the parent's result";
      end;
      builder[m].released := true;
      undefine record_of[s];
    end;
  end;

  -- next tree
  if builder[ROOT].released & builder[INNER].released & builder[SIDE].released then
    for n: node_t do
      undefine builder[n];
      builder[n].sent := false;
      builder[n].group := false;
      builder[n].beats := 0;
      builder[n].released := false;
    end;
    undefine leaf_order;
    leaf_descs := 0;
    leaf_groups := 0;
  end;
end;

-- SCOREBOARD

procedure claim(e: entry_t; s: slot_t; n: node_t);
begin
  board[e].used := true;
  board[e].high := high_of(s);
  board[e].owner := n;
  board[e].arrived := false;
  board[e].done := 0;
  board[e].ready := false;
  board[e].dispatched := false;
end;

procedure check_owner(e: entry_t; s: slot_t; n: node_t);
begin
  assert board[e].high = high_of(s) "entry held by the other slot";
  assert board[e].owner = n "entry shared by two nodes";
end;

procedure arrive(n: node_t);
var s: slot_t; e: entry_t;
begin
  s := builder[n].slot;
  e := entry_of(s);
  if board[e].used then
    check_owner(e, s, n);
    assert !board[e].arrived "second descriptor for an entry";
  else
    claim(e, s, n);
  end;
  board[e].leaf := is_leaf(n);
  board[e].arrived := true;
  if !is_leaf(n) then
    board[e].expected := 2;
    board[e].ready := board[e].done = 2;
  end;
end;

procedure credit(n: node_t);
var s: slot_t; e: entry_t;
begin
  s := builder[parent_of(n)].slot;
  e := entry_of(s);
  if board[e].used then
    check_owner(e, s, parent_of(n));
    assert !board[e].leaf & !board[e].dispatched "credit for a dispatched node";
    board[e].done := board[e].done + 1;
  else
    claim(e, s, parent_of(n));
    board[e].leaf := false;
    board[e].done := 1;
  end;
  if board[e].arrived then
    assert board[e].done <= board[e].expected "more credits than children";
    board[e].ready := board[e].done = board[e].expected;
  end;
end;

procedure release(first: slot_t; count: count_t);
var e: entry_t;
begin
  for s: slot_t do
    if s >= first & s < first + count then
      e := entry_of(s);
      assert board[e].used "release of a free entry";
      check_owner(e, s, node_at(s));
      assert board[e].dispatched | board[e].leaf "release before dispatch";
      undefine board[e];
      board[e].used := false;
    end;
  end;
  receive_release(first, count);
end;

procedure push_leaf(n: node_t; b: block_t);
begin
  assert leaf_count < BLOCKS "leaf queue overflow";
  leaf_queue[leaf_count].node := n;
  leaf_queue[leaf_count].block := b;
  leaf_count := leaf_count + 1;
end;

startstate
begin
  for n: node_t do
    undefine builder[n];
    builder[n].sent := false;
    builder[n].group := false;
    builder[n].beats := 0;
    builder[n].released := false;
  end;
  undefine leaf_order;
  leaf_descs := 0;
  leaf_groups := 0;
  rs_ready := true;

  undefine nd_queue;
  nd_count := 0;
  undefine pt_queue;
  pt_count := 0;
  undefine waiting;
  waiting_count := 0;
  undefine groups;
  group_count := 0;
  undefine block_data;

  for e: entry_t do
    undefine board[e];
    board[e].used := false;
  end;
  undefine leaf_queue;
  leaf_count := 0;

  for t: tile_t do
    undefine tile[t];
    tile[t].phase := T_IDLE;
  end;
  undefine record_of;
  undefine packer;
  packer.phase := P_IDLE;
end;

-- TREE BUILDER

-- The tree builder allocates a whole tree at once, so that it can always
-- finish it: ROOT, INNER and INNER's children on four different entries, and
-- SIDE on the entry of a leaf.  SIDE is then the last leaf, sent once INNER's
-- children have been released.
ruleset r: slot_t; a: 0..SLOTS-2; l: 0..SLOTS-2 do
  rule "allocate tree"
    isundefined(builder[ROOT].slot)
    & r != a & r != a + 1 & r != l & r != l + 1 & a + 1 != l & a != l + 1
    & entry_of(r) != entry_of(a) & entry_of(r) != entry_of(l)
    & entry_of(r) != entry_of(l + 1) & entry_of(a) != entry_of(l)
    & entry_of(a) != entry_of(l + 1)
    & (entry_of(a + 1) = entry_of(l) | entry_of(a + 1) = entry_of(l + 1))
  ==>
  begin
    builder[ROOT].slot := r;
    builder[INNER].slot := a;
    builder[SIDE].slot := a + 1;
    builder[LEFT].slot := l;
    builder[RIGHT].slot := l + 1;
  end;
end;

ruleset n: node_t do
  rule "send descriptor"
    !isundefined(builder[n].slot) & !builder[n].sent & nd_count < DEPTH
    & (n = ROOT | !isundefined(builder[parent_of(n)].slot))
    & (is_leaf(n) | !isundefined(builder[first_child(n)].slot))
    & entry_free_for(n, entry_of(builder[n].slot))
    & (n = ROOT | entry_free_for(parent_of(n), entry_of(builder[parent_of(n)].slot)))
    & (!is_leaf(n) | leaf_descs >= leaf_groups | leaf_order[leaf_descs] = n)
    & (n != SIDE | builder[LEFT].released & builder[RIGHT].released)
  ==>
  begin
    if is_leaf(n) then
      leaf_order[leaf_descs] := n;
      leaf_descs := leaf_descs + 1;
    end;
    builder[n].sent := true;
    nd_queue[nd_count] := n;
    nd_count := nd_count + 1;
  end;

  rule "send particle group"
    is_leaf(n) & !builder[n].group & pt_count < DEPTH
    & (leaf_groups >= leaf_descs | leaf_order[leaf_groups] = n)
    & (n != SIDE | leaf_groups = LEAVES - 1)
  ==>
  begin
    leaf_order[leaf_groups] := n;
    leaf_groups := leaf_groups + 1;
    builder[n].group := true;
    pt_queue[pt_count] := n;
    pt_count := pt_count + 1;
  end;
end;

rule "receiver stalls"
  rs_ready & (packer.phase = P_BEAT0 | packer.phase = P_BEAT1 | packer.phase = P_BEAT2)
==>
begin
  rs_ready := false;
end;

rule "receiver resumes"
  !rs_ready
==>
begin
  rs_ready := true;
end;

-- INGRESS

rule "take descriptor"
  nd_count > 0 & (!is_leaf(nd_queue[0]) | group_count > 0 | waiting_count < WAITING)
==>
var n: node_t;
begin
  n := nd_queue[0];
  for i: 0..DEPTH-1 do
    if i + 1 < nd_count then
      nd_queue[i] := nd_queue[i + 1];
    end;
  end;
  undefine nd_queue[nd_count - 1];
  nd_count := nd_count - 1;

  arrive(n);
  if is_leaf(n) then
    if group_count > 0 then
      assert groups[0].node = n "particle group paired with the wrong leaf";
      push_leaf(n, groups[0].block);
      for i: 0..BLOCKS-1 do
        if i + 1 < group_count then
          groups[i] := groups[i + 1];
        end;
      end;
      undefine groups[group_count - 1];
      group_count := group_count - 1;
    else
      waiting[waiting_count] := n;
      waiting_count := waiting_count + 1;
    end;
  end;
end;

ruleset b: block_t do
  rule "take particle group"
    pt_count > 0 & isundefined(block_data[b])
  ==>
  var n: node_t;
  begin
    n := pt_queue[0];
    for i: 0..DEPTH-1 do
      if i + 1 < pt_count then
        pt_queue[i] := pt_queue[i + 1];
      end;
    end;
    undefine pt_queue[pt_count - 1];
    pt_count := pt_count - 1;

    block_data[b] := n;
    if waiting_count > 0 then
      assert waiting[0] = n "particle group paired with the wrong leaf";
      push_leaf(n, b);
      for i: 0..WAITING-1 do
        if i + 1 < waiting_count then
          waiting[i] := waiting[i + 1];
        end;
      end;
      undefine waiting[waiting_count - 1];
      waiting_count := waiting_count - 1;
    else
      assert group_count < BLOCKS "group list overflow";
      groups[group_count].node := n;
      groups[group_count].block := b;
      group_count := group_count + 1;
    end;
  end;
end;

-- DISPATCH

ruleset e: entry_t; t: tile_t do
  rule "dispatch internal node"
    board[e].used & board[e].ready & tile[t].phase = T_IDLE
  ==>
  var n: node_t;
  begin
    n := node_at(board[e].high * ENTRIES + e);
    assert n = board[e].owner "node table and scoreboard disagree";
    for c: node_t do
      if is_child(c, n) then
        assert builder[c].beats = 3 "parent dispatched before a child's result left";
      end;
    end;
    board[e].ready := false;
    board[e].dispatched := true;
    tile[t].phase := T_RUN;
    tile[t].node := n;
  end;
end;

ruleset t: tile_t do
  rule "dispatch leaf"
    leaf_count > 0 & tile[t].phase = T_IDLE
  ==>
  begin
    tile[t].phase := T_RUN;
    tile[t].node := leaf_queue[0].node;
    tile[t].block := leaf_queue[0].block;
    board[entry_of(builder[leaf_queue[0].node].slot)].dispatched := true;
    for i: 0..BLOCKS-1 do
      if i + 1 < leaf_count then
        leaf_queue[i] := leaf_queue[i + 1];
      end;
    end;
    undefine leaf_queue[leaf_count - 1];
    leaf_count := leaf_count - 1;
  end;

  -- TILE

  rule "compute node"
    tile[t].phase = T_RUN
  ==>
  var n: node_t;
  begin
    n := tile[t].node;
    if is_leaf(n) then
      assert block_data[tile[t].block] = n "particles of another leaf";
    else
      for c: node_t do
        if is_child(c, n) then
          assert !isundefined(record_of[builder[c].slot]) "child record missing";
          assert record_of[builder[c].slot] = c "child record overwritten";
        end;
      end;
    end;
    record_of[builder[n].slot] := n;
    tile[t].phase := T_RETIRE;
  end;

  -- PACKER

  rule "capture retire"
    packer.phase = P_IDLE & tile[t].phase = T_RETIRE
  ==>
  begin
    assert record_of[builder[tile[t].node].slot] = tile[t].node "record lost before packing";
    packer.phase := P_BEAT0;
    packer.tile := t;
    packer.node := tile[t].node;
    if is_leaf(tile[t].node) then
      packer.block := tile[t].block;
    end;
    tile[t].phase := T_HELD;
  end;
end;

rule "send header beat"
  packer.phase = P_BEAT0 & rs_ready
==>
begin
  receive_beat(packer.node, 0);
  packer.phase := P_BEAT1;
end;

rule "send second beat"
  packer.phase = P_BEAT1 & rs_ready
==>
begin
  receive_beat(packer.node, 1);
  packer.phase := P_BEAT2;
end;

rule "send last beat"
  packer.phase = P_BEAT2 & rs_ready
==>
begin
  receive_beat(packer.node, 2);
  if packer.node = ROOT then
    packer.phase := P_RELEASE;
  else
    packer.phase := P_CREDIT;
  end;
end;

rule "credit parent"
  packer.phase = P_CREDIT
==>
begin
  credit(packer.node);
  if is_leaf(packer.node) then
    packer.phase := P_FREE;
  else
    packer.phase := P_RELEASE;
  end;
end;

rule "free particle block"
  packer.phase = P_FREE
==>
begin
  undefine block_data[packer.block];
  packer.phase := P_DONE;
end;

rule "release children"
  packer.phase = P_RELEASE
==>
begin
  release(builder[first_child(packer.node)].slot, 2);
  if packer.node = ROOT then
    packer.phase := P_ROOT;
  else
    packer.phase := P_DONE;
  end;
end;

rule "release root"
  packer.phase = P_ROOT
==>
begin
  release(builder[ROOT].slot, 1);
  packer.phase := P_DONE;
end;

rule "tile free"
  packer.phase = P_DONE
==>
begin
  tile[packer.tile].phase := T_IDLE;
  undefine tile[packer.tile].node;
  undefine tile[packer.tile].block;
  undefine packer;
  packer.phase := P_IDLE;
end;

-- PROPERTIES

invariant "one occupant per entry"
  forall e: entry_t do
    board[e].used ->
      (allocated(board[e].owner)
       & builder[board[e].owner].slot = board[e].high * ENTRIES + e)
  end;

invariant "at most the occupancy rule's nodes per entry"
  forall e: entry_t do
    forall m: node_t do
      forall k: node_t do
        (m != k & occupying(m) & occupying(k))
          -> entry_of(builder[m].slot) != entry_of(builder[k].slot)
      end
    end
  end;

liveness "every tree completes"
  isundefined(builder[ROOT].slot);
