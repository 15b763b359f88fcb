const
  ENTRIES: 2;
  TILES: 2;
  BLOCKS: 2;     -- leaves in flight, each holding a particle block
  COOL: 3;       -- cycles from a release to the earliest descriptor for it

type
  entry_t: 0..ENTRIES-1;
  tile_t: 0..TILES-1;
  count_t: 0..2;
  bank_t: 0..1;

  -- arrival input: 0 none, 1 to 2*ENTRIES an internal node (entry, count),
  -- then a leaf in bank 0 or 1
  arrival_t: 0..2*ENTRIES+2;

  entry_state_t: record
    used: boolean;
    arrived: boolean;
    expected: count_t;
    done: count_t;
    ready: boolean;
    dispatched: boolean;
  end;

  read_state_t: record
    valid: boolean;
    waited: boolean;       -- has lost one cycle to a node table write
    leaf: boolean;
    entry: entry_t;
    bank: bank_t;
    tile: tile_t;
  end;

  tile_state_t: record
    busy: boolean;
    leaf: boolean;
    entry: entry_t;
  end;

  -- checking only
  node_state_t: record
    count: count_t;         -- children of the node that holds the entry
    credits: count_t;
    arrived: boolean;
    dispatched: boolean;
    finished: boolean;      -- its tile has been freed
    passed: 0..ENTRIES;     -- picks of other entries while this one was ready
    cool: 0..COOL;
  end;

var
  -- SCOREBOARD
  board: array[entry_t] of entry_state_t;
  leaf_bank: array[0..BLOCKS-1] of bank_t;
  leaf_count: 0..BLOCKS;

  -- DISPATCHER
  next_entry: entry_t;     -- round-robin pointers
  next_tile: tile_t;
  leaf_turn: boolean;
  read: read_state_t;
  send_valid: boolean;     -- dsp_valid register
  send_tile: tile_t;
  tile: array[tile_t] of tile_state_t;

  -- ENVIRONMENT AND CHECKS
  node: array[entry_t] of node_state_t;
  leaves: 0..BLOCKS;       -- leaves between arrival and the free of their tile
  table_written: array[entry_t] of boolean;
  leaf_passed: 0..2;
  inner_passed: 0..2;

function arrival_entry(a: arrival_t): entry_t;
begin
  return (a - 1) / 2;
end;

function arrival_count(a: arrival_t): count_t;
begin
  return (a - 1) % 2 + 1;
end;

function is_inner_arrival(a: arrival_t): boolean;
begin
  return a >= 1 & a <= 2 * ENTRIES;
end;

function is_leaf_arrival(a: arrival_t): boolean;
begin
  return a > 2 * ENTRIES;
end;

function arrival_bank(a: arrival_t): bank_t;
begin
  if is_leaf_arrival(a) then
    return a - 2 * ENTRIES - 1;
  end;
  return arrival_entry(a) % 2;
end;

-- legal inputs, from the message model's rules
function arrival_legal(a: arrival_t): boolean;
var e: entry_t;
begin
  if a = 0 then
    return true;
  end;
  if is_leaf_arrival(a) then
    return leaves < BLOCKS;
  end;
  e := arrival_entry(a);
  if node[e].arrived | node[e].cool != 0 | node[e].dispatched then
    return false;
  end;
  return node[e].credits <= arrival_count(a);
end;

function credit_legal(c: 0..ENTRIES): boolean;
var e: entry_t;
begin
  if c = 0 then
    return true;
  end;
  e := c - 1;
  if node[e].dispatched | node[e].cool != 0 then
    return false;
  end;
  if isundefined(node[e].count) then
    return node[e].credits < 2;
  end;
  return node[e].credits < node[e].count;
end;

function release_legal(r: 0..ENTRIES): boolean;
begin
  if r = 0 then
    return true;
  end;
  return node[r - 1].finished;
end;

function inner_ready(): boolean;
begin
  for e: entry_t do
    if board[e].used & board[e].ready then
      return true;
    end;
  end;
  return false;
end;

function idle_tile(): boolean;
begin
  for t: tile_t do
    if !tile[t].busy then
      return true;
    end;
  end;
  return false;
end;

procedure reset_node(e: entry_t);
begin
  undefine node[e];
  node[e].credits := 0;
  node[e].arrived := false;
  node[e].dispatched := false;
  node[e].finished := false;
  node[e].passed := 0;
  node[e].cool := 0;
end;

procedure claim(e: entry_t);
begin
  board[e].used := true;
  board[e].arrived := false;
  board[e].done := 0;
  board[e].ready := false;
  board[e].dispatched := false;
end;

startstate
begin
  for e: entry_t do
    undefine board[e];
    board[e].used := false;
    reset_node(e);
    table_written[e] := false;
  end;
  undefine leaf_bank;
  leaf_count := 0;
  next_entry := 0;
  next_tile := 0;
  leaf_turn := true;
  undefine read;
  read.valid := false;
  send_valid := false;
  undefine send_tile;
  for t: tile_t do
    undefine tile[t];
    tile[t].busy := false;
  end;
  leaves := 0;
  leaf_passed := 0;
  inner_passed := 0;
end;

ruleset a: arrival_t; c: 0..ENTRIES; r: 0..ENTRIES; f: 0..TILES do
  rule "cycle"
    arrival_legal(a) & credit_legal(c) & release_legal(r)
    & (f = 0 | tile[f - 1].busy & !(send_valid & send_tile = f - 1))
    & !(r != 0 & (c = r | is_inner_arrival(a) & arrival_entry(a) = r - 1))
    & !(c != 0 & is_inner_arrival(a) & arrival_entry(a) = c - 1
        & node[c - 1].credits + 1 > arrival_count(a))
    -- a read that has waited once wins, and the ingress holds its write
    & !(a != 0 & read.valid & read.waited & arrival_bank(a) = read.bank)
  ==>
  var
    read_moves: boolean;
    pick_leaf: boolean;
    pick_inner: boolean;
    picked: entry_t;
    picked_tile: tile_t;
    found: boolean;
    e: entry_t;
    t: tile_t;
  begin
    -- NODE TABLE READ
    read_moves := read.valid & !(a != 0 & arrival_bank(a) = read.bank);
    assert !(read_moves & a != 0 & arrival_bank(a) = read.bank) "node table port used twice";

    -- PICK
    pick_leaf := false;
    pick_inner := false;
    if (!read.valid | read_moves) & idle_tile() then
      if leaf_count > 0 & (leaf_turn | !inner_ready()) then
        pick_leaf := true;
      elsif inner_ready() then
        pick_inner := true;
      end;
    end;

    if pick_inner then
      found := false;
      for k: 0..ENTRIES-1 do
        e := (next_entry + k) % ENTRIES;
        if !found & board[e].used & board[e].ready then
          found := true;
          picked := e;
        end;
      end;
      e := picked;
      assert board[e].arrived & board[e].done = board[e].expected
        "dispatch before all credits";
      assert !node[e].dispatched "node dispatched twice";
      assert node[e].arrived & node[e].credits = node[e].count
        "dispatch of an incomplete node";
      assert table_written[e] "node table read before its write";
      for o: entry_t do
        if o != e & board[o].used & board[o].ready then
          node[o].passed := node[o].passed + 1;
          assert node[o].passed < ENTRIES "round robin skipped a ready entry";
        end;
      end;
      node[e].passed := 0;
      if leaf_count > 0 then
        leaf_passed := leaf_passed + 1;
        assert leaf_passed < 2 "leaf waited two turns";
      end;
      inner_passed := 0;
      next_entry := (e + 1) % ENTRIES;
      leaf_turn := true;
    end;

    if pick_leaf then
      if inner_ready() then
        inner_passed := inner_passed + 1;
        assert inner_passed < 2 "internal node waited two turns";
      end;
      leaf_passed := 0;
      leaf_turn := false;
    end;

    if pick_leaf | pick_inner then
      found := false;
      for k: 0..TILES-1 do
        t := (next_tile + k) % TILES;
        if !found & !tile[t].busy then
          found := true;
          picked_tile := t;
        end;
      end;
      next_tile := (picked_tile + 1) % TILES;
    end;

    -- DISPATCH REGISTER
    if read_moves then
      send_valid := true;
      send_tile := read.tile;
    else
      send_valid := false;
      undefine send_tile;
    end;

    -- READ REGISTER
    if pick_leaf | pick_inner then
      read.valid := true;
      read.waited := false;
      read.leaf := pick_leaf;
      read.tile := picked_tile;
      if pick_leaf then
        read.bank := leaf_bank[0];
        undefine read.entry;
      else
        read.entry := picked;
        read.bank := picked % 2;
      end;
    elsif read.valid & !read_moves then
      read.waited := true;
    elsif read_moves then
      undefine read;
      read.valid := false;
    end;

    -- TILES
    if f != 0 then
      t := f - 1;
      if tile[t].leaf then
        leaves := leaves - 1;
      else
        node[tile[t].entry].finished := true;
      end;
      undefine tile[t];
      tile[t].busy := false;
    end;
    if pick_leaf | pick_inner then
      tile[picked_tile].busy := true;
      tile[picked_tile].leaf := pick_leaf;
      if pick_inner then
        tile[picked_tile].entry := picked;
      end;
    end;

    -- LEAF QUEUE
    if pick_leaf then
      for i: 0..BLOCKS-1 do
        if i + 1 < leaf_count then
          leaf_bank[i] := leaf_bank[i + 1];
        end;
      end;
      undefine leaf_bank[leaf_count - 1];
      leaf_count := leaf_count - 1;
    end;
    if is_leaf_arrival(a) then
      assert leaf_count < BLOCKS "leaf queue overflow";
      leaf_bank[leaf_count] := arrival_bank(a);
      leaf_count := leaf_count + 1;
      leaves := leaves + 1;
    end;

    -- ENTRIES
    for k: entry_t do
      if node[k].cool != 0 then
        node[k].cool := node[k].cool - 1;
      end;
    end;

    if pick_inner then
      board[picked].ready := false;
      board[picked].dispatched := true;
      node[picked].dispatched := true;
    end;

    if r != 0 then
      e := r - 1;
      assert board[e].used & board[e].dispatched "release of an entry not dispatched";
      undefine board[e];
      board[e].used := false;
      reset_node(e);
      node[e].cool := COOL;
      table_written[e] := false;
    end;

    if is_inner_arrival(a) then
      e := arrival_entry(a);
      if !board[e].used then
        claim(e);
      end;
      assert !board[e].arrived "second descriptor";
      board[e].arrived := true;
      board[e].expected := arrival_count(a);
      node[e].arrived := true;
      node[e].count := arrival_count(a);
      table_written[e] := true;
    end;

    if c != 0 then
      e := c - 1;
      assert !board[e].used | !board[e].dispatched "credit for a dispatched node";
      if !board[e].used then
        claim(e);
      end;
      board[e].done := board[e].done + 1;
      node[e].credits := node[e].credits + 1;
    end;

    -- READY BITS
    for k: entry_t do
      if board[k].used then
        if board[k].arrived & !board[k].dispatched then
          assert board[k].done <= board[k].expected "more credits than children";
          board[k].ready := board[k].done = board[k].expected;
        end;
      end;
    end;
  end;
end;

invariant "ready only when complete"
  forall e: entry_t do
    (board[e].used & board[e].ready)
      -> (node[e].arrived & node[e].credits = node[e].count & !node[e].dispatched)
  end;

liveness "every complete node is dispatched"
  leaf_count = 0 & !read.valid & !send_valid
  & forall e: entry_t do
      !(node[e].arrived & node[e].credits = node[e].count & !node[e].dispatched)
    end;
