-- SIZES
const
  ROW_COUNT: 2;
  TILE_COUNT: 2;
  SLOT_COUNT: 2;                 -- FETCH_SLOTS
  STAGING_COUNT: 2;
  BEATS: 2;                      -- beats per tile
  WINDOW_MAX: 1;
  GRANT_TO_READ: 1;              -- root grant cycle to first staging read
  READ_TO_LEAF: 1;               -- staging read to beat at the leaf
  CREDIT_TO_BEAT: 1 + GRANT_TO_READ + READ_TO_LEAF;
  STREAM_CYCLES: GRANT_TO_READ + READ_TO_LEAF + BEATS;
  STREAM_COUNT: 2;               -- multicasts in the tree at once

type
  row_t: scalarset(ROW_COUNT);
  tile_t: scalarset(TILE_COUNT);
  slot_t: 0..SLOT_COUNT - 1;
  staging_t: 0..STAGING_COUNT - 1;
  beat_t: 0..BEATS - 1;
  window_t: 0..WINDOW_MAX;
  stream_t: 0..STREAM_COUNT - 1;
  mask_t: array [row_t] of boolean;

  -- LEAF
  buffer_t: enum { EMPTY, TAKEN, FULL };   -- TAKEN: read out in this cycle
  beat_slot_t: record
    state: buffer_t;
    generation: boolean;
  end;

  early_t: record
    valid: boolean;
    generation: boolean;
    age: 0..CREDIT_TO_BEAT + BEATS;        -- cycles since the credit pulse
  end;

  row_state_t: record
    owed: array [tile_t] of boolean;       -- accepted, first beat not yet here
    buffer: array [beat_t] of beat_slot_t;
    next_take: beat_t;
    generation: boolean;                   -- flips with each first beat
    drained: boolean;                      -- newest tile taken out
    credit_owed: boolean;                  -- newest tile's credit not yet back
    credit_pulse: boolean;                 -- on its way to the root
    early: early_t;
  end;

  -- BANK
  phase_t: enum { FREE, OPEN, ISSUED, STAGED, REQUESTED, STREAMING };
  entry_t: record
    phase: phase_t;
    tile: tile_t;
    mask: mask_t;
    count: window_t;             -- window down-counter, due at 0
    rank: slot_t;                -- allocation order among live entries
    staging: staging_t;
    filled: 0..BEATS;
    stage_rank: slot_t;          -- staging order among staged entries
  end;

  read_address_t: record
    valid: boolean;
    id: staging_t;
    tile: tile_t;
  end;

  read_t: record
    valid: boolean;
    tile: tile_t;
    sent: 0..BEATS;
  end;

  multicast_t: record
    valid: boolean;
    slot: slot_t;
    tile: tile_t;
    mask: mask_t;
  end;

  -- ROOT AND TREE
  stream_state_t: record
    valid: boolean;
    slot: slot_t;
    tile: tile_t;
    mask: mask_t;
    age: 0..STREAM_CYCLES;
  end;

  staged_order_t: record
    count: 0..SLOT_COUNT;
    slot: array [slot_t] of slot_t;
  end;

-- STATE
var
  rows: array [row_t] of row_state_t;
  entries: array [slot_t] of entry_t;
  read_address: read_address_t;  -- AR register, held until the fabric takes it
  reads: array [staging_t] of read_t;
  multicast: multicast_t;        -- mc_req, held until the grant
  credit: array [row_t] of boolean;
  busy: 0..BEATS;                -- cycles until the tree takes the next tile
  streams: array [stream_t] of stream_state_t;
  staged_order: staged_order_t;  -- observer, tiles in staging order

-- HELPERS
function live_count(): 0..SLOT_COUNT;
var
  count: 0..SLOT_COUNT;
begin
  count := 0;
  for slot: slot_t do
    if entries[slot].phase != FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function staging_in_use(id: staging_t): boolean;
begin
  return exists slot: slot_t do
    entries[slot].phase != FREE & entries[slot].phase != OPEN & entries[slot].staging = id
  end;
end;

procedure free_entry(slot: slot_t);
begin
  for other: slot_t do
    if entries[other].phase != FREE then
      if entries[other].rank > entries[slot].rank then
        entries[other].rank := entries[other].rank - 1;
      end;
    end;
  end;
  undefine entries[slot];
  entries[slot].phase := FREE;
end;

-- A row that gave its credit back early must take beat k of that tile by
-- CREDIT_TO_BEAT - 1 + k cycles after the pulse.
function row_may_wait(row: row_t): boolean;
begin
  if !rows[row].early.valid then
    return true;
  end;
  for beat: beat_t do
    if rows[row].buffer[beat].state = FULL then
      if rows[row].buffer[beat].generation = rows[row].early.generation
         & rows[row].early.age >= CREDIT_TO_BEAT - 1 + beat then
        return false;
      end;
    end;
  end;
  return true;
end;

-- STARTSTATE
startstate "reset"
begin
  for row: row_t do
    undefine rows[row];
    for tile: tile_t do
      rows[row].owed[tile] := false;
    end;
    for beat: beat_t do
      rows[row].buffer[beat].state := EMPTY;
    end;
    rows[row].next_take := 0;
    rows[row].generation := false;
    rows[row].drained := true;
    rows[row].credit_owed := false;
    rows[row].credit_pulse := false;
    rows[row].early.valid := false;
    credit[row] := true;
  end;
  for slot: slot_t do
    undefine entries[slot];
    entries[slot].phase := FREE;
  end;
  undefine read_address;
  read_address.valid := false;
  for id: staging_t do
    undefine reads[id];
    reads[id].valid := false;
  end;
  undefine multicast;
  multicast.valid := false;
  busy := 0;
  for stream: stream_t do
    undefine streams[stream];
    streams[stream].valid := false;
  end;
  undefine staged_order;
  staged_order.count := 0;
end;

-- REQUEST AND ANSWER
-- The bank decides a request as one step, and the answer reaches the row
-- long before any beat could.
ruleset row: row_t; tile: tile_t; window: window_t do
rule "request and its answer"
  true
==>
var
  hit: boolean;
  hit_slot: slot_t;
  free_slot: slot_t;
  accepted: boolean;
begin
  hit := false;
  for slot: slot_t do
    if entries[slot].phase != FREE then
      if entries[slot].tile = tile then
        hit := true;
        hit_slot := slot;
      end;
    end;
  end;

  accepted := false;
  if hit then
    if !entries[hit_slot].mask[row] & entries[hit_slot].phase = OPEN then
      entries[hit_slot].mask[row] := true;
      accepted := true;
    end;
    cover "merge" accepted;
  elsif live_count() < SLOT_COUNT then
    free_slot := SLOT_COUNT - 1;
    for slot := SLOT_COUNT - 1 to 0 by -1 do
      if entries[slot].phase = FREE then
        free_slot := slot;
      end;
    end;
    entries[free_slot].rank := live_count();
    entries[free_slot].phase := OPEN;
    entries[free_slot].tile := tile;
    for other: row_t do
      entries[free_slot].mask[other] := other = row;
    end;
    entries[free_slot].count := window;
    accepted := true;
  end;

  if accepted then
    assert !rows[row].owed[tile] "second accept before delivery";
    rows[row].owed[tile] := true;
  end;
end;
end;

-- FABRIC
rule "fabric takes the read address"
  read_address.valid
==>
begin
  assert !reads[read_address.id].valid "read ID reused while outstanding";
  reads[read_address.id].valid := true;
  reads[read_address.id].tile := read_address.tile;
  reads[read_address.id].sent := 0;
  undefine read_address;
  read_address.valid := false;
end;

-- R beats of different reads may interleave.
ruleset id: staging_t do
rule "fabric returns a beat"
  reads[id].valid
==>
var
  found: boolean;
  target: slot_t;
begin
  found := false;
  for slot: slot_t do
    if entries[slot].phase = ISSUED & entries[slot].staging = id then
      found := true;
      target := slot;
    end;
  end;
  assert found "beat for a staging slot that is not filling";
  assert entries[target].tile = reads[id].tile "beat for another tile";
  assert entries[target].filled = reads[id].sent "beat out of order";

  entries[target].filled := entries[target].filled + 1;
  reads[id].sent := reads[id].sent + 1;
  if reads[id].sent = BEATS then
    undefine reads[id];
    reads[id].valid := false;
    entries[target].phase := STAGED;
    undefine entries[target].filled;
    entries[target].stage_rank := 0;
    for slot: slot_t do
      if slot != target & entries[slot].phase = STAGED then
        entries[target].stage_rank := entries[target].stage_rank + 1;
      end;
    end;
    cover "tile staged ahead of an older read"
      exists slot: slot_t do
        entries[slot].phase = ISSUED & entries[slot].rank < entries[target].rank
      end;
    staged_order.slot[staged_order.count] := target;
    staged_order.count := staged_order.count + 1;
  end;
end;
end;

-- ROW
ruleset row: row_t do
rule "row takes a beat out of its buffer"
  rows[row].buffer[rows[row].next_take].state = FULL
==>
var
  beat: beat_t;
begin
  beat := rows[row].next_take;
  rows[row].buffer[beat].state := TAKEN;
  if beat = BEATS - 1 & rows[row].buffer[beat].generation = rows[row].generation then
    rows[row].drained := true;
  end;
  if rows[row].early.valid then
    if beat = BEATS - 1 & rows[row].buffer[beat].generation = rows[row].early.generation then
      undefine rows[row].early;
      rows[row].early.valid := false;
    end;
  end;
  rows[row].next_take := (beat + 1) % BEATS;
end;
end;

-- A row gives its credit back once for each tile, at any time after the
-- tile's first beat, and takes on the deadline if beats are still due.
ruleset row: row_t do
rule "row returns its credit"
  rows[row].credit_owed
==>
begin
  rows[row].credit_owed := false;
  rows[row].credit_pulse := true;
  cover "credit back before the tile is drained" !rows[row].drained;
  if !rows[row].drained then
    rows[row].early.valid := true;
    rows[row].early.generation := rows[row].generation;
    rows[row].early.age := 0;
  end;
end;
end;

-- CYCLE
-- The rules above may fire any number of times inside one cycle. The
-- bank's own steps, the root, the tree and the deadlines move here.
rule "clock"
  forall row: row_t do
    row_may_wait(row)
  end
==>
var
  granted: boolean;
  free_stream: stream_t;
  beat: 0..STREAM_CYCLES;
  tile: tile_t;
  found: boolean;
  chosen: slot_t;
  id: staging_t;
begin
  -- TREE
  for stream: stream_t do
    if streams[stream].valid then
      streams[stream].age := streams[stream].age + 1;
      if streams[stream].age = GRANT_TO_READ + BEATS - 1 then
        -- the last staging read ends the entry
        assert entries[streams[stream].slot].phase = STREAMING "stream without its entry";
        free_entry(streams[stream].slot);
      end;
      if streams[stream].age >= GRANT_TO_READ + READ_TO_LEAF then
        beat := streams[stream].age - GRANT_TO_READ - READ_TO_LEAF;
        tile := streams[stream].tile;
        for row: row_t do
          if streams[stream].mask[row] then
            assert rows[row].buffer[beat].state = EMPTY "beat overwrites a beat the row has not taken";
            if beat = 0 then
              cover "next tile arrives while the row still reads the last"
                exists other: beat_t do rows[row].buffer[other].state != EMPTY end;
              assert rows[row].owed[tile] "tile for a row that does not wait for it";
              assert !rows[row].credit_owed "tile started without a credit";
              rows[row].owed[tile] := false;
              rows[row].generation := !rows[row].generation;
              rows[row].drained := false;
              rows[row].credit_owed := true;
            end;
            rows[row].buffer[beat].state := FULL;
            rows[row].buffer[beat].generation := rows[row].generation;
          end;
        end;
        if beat = BEATS - 1 then
          undefine streams[stream];
          streams[stream].valid := false;
        end;
      end;
    end;
  end;

  -- ROOT
  -- The grant uses the credits and the request as they stood at the start
  -- of the cycle.
  if busy > 0 then
    busy := busy - 1;
  end;
  granted := false;
  if multicast.valid & busy = 0 then
    if forall row: row_t do !multicast.mask[row] | credit[row] end then
      granted := true;
    end;
  end;
  cover "multicast waits for a credit" multicast.valid & busy = 0 & !granted;
  if granted then
    cover "grant while the last tile streams"
      exists stream: stream_t do streams[stream].valid end;
    cover "one tile for two rows"
      forall row: row_t do multicast.mask[row] end;
    assert staged_order.count > 0 & staged_order.slot[0] = multicast.slot "multicast out of staging order";
    for index := 1 to SLOT_COUNT - 1 do
      if index < staged_order.count then
        staged_order.slot[index - 1] := staged_order.slot[index];
      end;
    end;
    staged_order.count := staged_order.count - 1;
    undefine staged_order.slot[staged_order.count];

    assert exists stream: stream_t do !streams[stream].valid end "more multicasts in the tree than modelled";
    for stream := STREAM_COUNT - 1 to 0 by -1 do
      if !streams[stream].valid then
        free_stream := stream;
      end;
    end;
    streams[free_stream].valid := true;
    streams[free_stream].slot := multicast.slot;
    streams[free_stream].tile := multicast.tile;
    streams[free_stream].mask := multicast.mask;
    streams[free_stream].age := 0;
    for row: row_t do
      if multicast.mask[row] then
        credit[row] := false;
      end;
    end;
    entries[multicast.slot].phase := STREAMING;
    busy := BEATS;
    undefine multicast;
    multicast.valid := false;
  end;

  for row: row_t do
    if rows[row].credit_pulse then
      assert !credit[row] "credit pulse while the root holds the credit";
      credit[row] := true;
      rows[row].credit_pulse := false;
    end;
  end;

  -- MULTICAST ISSUE
  -- The oldest staged tile by staging order asks for the tree.
  if !multicast.valid then
    found := false;
    for slot: slot_t do
      if entries[slot].phase = STAGED & entries[slot].stage_rank = 0 then
        found := true;
        chosen := slot;
      end;
    end;
    if found then
      for slot: slot_t do
        if entries[slot].phase = STAGED & slot != chosen then
          entries[slot].stage_rank := entries[slot].stage_rank - 1;
        end;
      end;
      entries[chosen].phase := REQUESTED;
      undefine entries[chosen].stage_rank;
      multicast.valid := true;
      multicast.slot := chosen;
      multicast.tile := entries[chosen].tile;
      multicast.mask := entries[chosen].mask;
    end;
  end;

  -- FETCH QUEUE
  -- The oldest due entry takes a free staging slot and the AR register.
  found := false;
  if !read_address.valid & exists candidate: staging_t do !staging_in_use(candidate) end then
    for slot: slot_t do
      if entries[slot].phase = OPEN then
        if entries[slot].count = 0 then
          if !found then
            found := true;
            chosen := slot;
          elsif entries[slot].rank < entries[chosen].rank then
            chosen := slot;
          end;
        end;
      end;
    end;
  end;
  for slot: slot_t do
    if entries[slot].phase = OPEN then
      if entries[slot].count > 0 then
        entries[slot].count := entries[slot].count - 1;
      end;
    end;
  end;
  if found then
    for candidate := STAGING_COUNT - 1 to 0 by -1 do
      if !staging_in_use(candidate) then
        id := candidate;
      end;
    end;
    entries[chosen].phase := ISSUED;
    undefine entries[chosen].count;
    entries[chosen].staging := id;
    entries[chosen].filled := 0;
    read_address.valid := true;
    read_address.id := id;
    read_address.tile := entries[chosen].tile;
  end;

  -- LEAF BUFFERS
  for row: row_t do
    for slot: beat_t do
      if rows[row].buffer[slot].state = TAKEN then
        undefine rows[row].buffer[slot];
        rows[row].buffer[slot].state := EMPTY;
      end;
    end;
    if rows[row].early.valid then
      rows[row].early.age := rows[row].early.age + 1;
    end;
  end;
end;

-- OWNERSHIP
invariant "one live entry per tile and one staging slot per read"
  forall first: slot_t do
    forall second: slot_t do
      first = second
      | entries[first].phase = FREE
      | entries[second].phase = FREE
      | (entries[first].tile != entries[second].tile
         & (entries[first].phase = OPEN
            | entries[second].phase = OPEN
            | entries[first].staging != entries[second].staging))
    end
  end;

-- CREDITS
-- Each row's one credit is at the root, on its way back, owed by the row,
-- or taken by a multicast whose first beat has not reached the row.
function credit_places(row: row_t): 0..STREAM_COUNT + 3;
var
  count: 0..STREAM_COUNT + 3;
begin
  count := 0;
  if credit[row] then
    count := count + 1;
  end;
  if rows[row].credit_pulse then
    count := count + 1;
  end;
  if rows[row].credit_owed then
    count := count + 1;
  end;
  for stream: stream_t do
    if streams[stream].valid then
      if streams[stream].mask[row] & streams[stream].age < GRANT_TO_READ + READ_TO_LEAF then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "each row has exactly one credit"
  forall row: row_t do
    credit_places(row) = 1
  end;

-- DATA
-- A row is owed a tile exactly while it is in the mask of the tile's entry
-- or of its multicast, until the first beat reaches it.
function owed_in_mask(row: row_t; tile: tile_t): boolean;
begin
  for slot: slot_t do
    if entries[slot].phase != FREE & entries[slot].phase != STREAMING then
      if entries[slot].tile = tile & entries[slot].mask[row] then
        return true;
      end;
    end;
  end;
  for stream: stream_t do
    if streams[stream].valid then
      if streams[stream].tile = tile & streams[stream].mask[row]
         & streams[stream].age < GRANT_TO_READ + READ_TO_LEAF then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "owed rows match the masks"
  forall row: row_t do
    forall tile: tile_t do
      rows[row].owed[tile] = owed_in_mask(row, tile)
    end
  end;

-- PROGRESS
liveness "everything can drain"
  forall slot: slot_t do
    entries[slot].phase = FREE
  end
  & forall row: row_t do
      credit[row]
      & forall tile: tile_t do
          !rows[row].owed[tile]
        end
    end;
