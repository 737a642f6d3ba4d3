-- SIZES
const
  ROW_COUNT: 2;                  -- 2 or 3
  TILE_COUNT: 3;                 -- all tiles in one bank and one set
  WAY_COUNT: 2;
  SLOT_COUNT: 2;                 -- FETCH_SLOTS
  STAGING_COUNT: 1;
  WINDOW_MIN: 6;                 -- design cycles, the ring register's lower bound
  WINDOW_MAX: 6;
  WINDOW_OFFSET: 4;              -- retry loop 7 cycles at the leaf, 3 here
  HOLD_REFUSALS: 4;
  ANSWER_DELAY: 2;               -- crossbar cycle to ack leaving the bank
  FAIRNESS_CHECK: false;         -- rows present retried requests again
  FREE_ROW_ZERO: false;          -- row 0 free, only row 1 followed
  CROSSBAR_TURN: false;          -- turn for rows that lost the crossbar
  SEPARATE_TILES: false;         -- followed rows never share a tile
  WAIT_BOUND: 5;                 -- allocations by other rows while one retries

type
  row_t: 0..ROW_COUNT - 1;
  tile_t: scalarset(TILE_COUNT);
  way_t: 0..WAY_COUNT - 1;
  slot_t: 0..SLOT_COUNT - 1;
  window_t: WINDOW_MIN..WINDOW_MAX;
  count_t: 0..WINDOW_MAX - WINDOW_OFFSET;
  stage_t: 1..ANSWER_DELAY;
  mask_t: array [row_t] of boolean;

  word_t: record
    tag: tile_t;
    present: mask_t;
    slot: slot_t;
  end;
  words_t: array [way_t] of word_t;

  phase_t: enum { FREE, OPEN, ISSUED, STAGED, SENT };
  entry_t: record
    phase: phase_t;
    tile: tile_t;
    way: way_t;
    count: count_t;              -- window down-counter, due at 0
    rank: slot_t;                -- allocation order among live entries
  end;

  cause_t: enum { WAITING, ISSUED_READ, HELD, SET_FULL, SLOTS_FULL, NONE };
  outcome_t: enum { RETRY, MERGE, ALLOCATE };

  request_t: record
    valid: boolean;
    row: row_t;
    tile: tile_t;
  end;

  decision_t: record
    valid: boolean;
    row: row_t;
    tile: tile_t;
    outcome: outcome_t;
    way: way_t;
    slot: slot_t;
  end;

  -- in the fairness runs a followed row has one request at a time and
  -- presents it again in the first cycle after each retry
  pursuit_t: record
    valid: boolean;
    tile: tile_t;
    in_flight: boolean;
    countdown: 0..ANSWER_DELAY - 1;
    others: 0..WAIT_BOUND;
  end;

  turn_t: record
    valid: boolean;
    row: row_t;                  -- kept as the last holder when not valid
  end;

  hold_t: record
    valid: boolean;
    row: row_t;
    count: 1..HOLD_REFUSALS;     -- active at HOLD_REFUSALS
  end;

  crossbar_hold_t: record
    valid: boolean;
    row: row_t;
  end;

-- STATE
var
  tag_memory: words_t;
  read_data: words_t;            -- tag SRAM output, captured with the request
  fetch_table: array [slot_t] of entry_t;
  bank_request: request_t;
  decision_now: decision_t;      -- decision register, drives ack and SRAM write
  decision_old: decision_t;      -- one cycle older, forwarding only
  pointer: row_t;
  lost: mask_t;                  -- rows that lost the crossbar and wait there
  turn: turn_t;
  hold: hold_t;
  crossbar_hold: crossbar_hold_t; -- active hold as the crossbar registered it
  waiting: mask_t;               -- rows refused an allocation, not yet accepted
  loser: array [stage_t] of mask_t;
  expected: array [stage_t] of array [row_t] of boolean;
  owed: array [row_t] of array [tile_t] of boolean;
  pursuit: array [row_t] of pursuit_t;

-- TABLE LOOKUP
function live(word: word_t; way: way_t): boolean;
begin
  return fetch_table[word.slot].phase != FREE & fetch_table[word.slot].way = way;
end;

function hold_active(): boolean;
begin
  return hold.valid & hold.count = HOLD_REFUSALS;
end;

procedure forward(var words: words_t; decision: decision_t);
begin
  if decision.valid then
    if decision.outcome = ALLOCATE then
      words[decision.way].tag := decision.tile;
      words[decision.way].slot := decision.slot;
      for row: row_t do
        words[decision.way].present[row] := row = decision.row;
      end;
    elsif decision.outcome = MERGE then
      words[decision.way].present[decision.row] := true;
    end;
  end;
end;

procedure decide(request: request_t; words: words_t; var decision: decision_t; var cause: cause_t);
var
  hit: boolean;
  hit_way: way_t;
  set_full: boolean;
  free_way: way_t;
  slots_full: boolean;
  free_slot: slot_t;
begin
  undefine decision;
  decision.valid := true;
  decision.row := request.row;
  decision.tile := request.tile;

  -- compare
  hit := false;
  set_full := true;
  for way: way_t do
    if live(words[way], way) then
      if words[way].tag = request.tile then
        hit := true;
        hit_way := way;
      end;
    elsif set_full then
      set_full := false;
      free_way := way;
    end;
  end;

  slots_full := true;
  for slot: slot_t do
    if slots_full & fetch_table[slot].phase = FREE then
      slots_full := false;
      free_slot := slot;
    end;
  end;

  -- causes in interface order
  cause := NONE;
  if hit then
    if words[hit_way].present[request.row] then
      cause := WAITING;
    elsif fetch_table[words[hit_way].slot].phase != OPEN then
      cause := ISSUED_READ;
    end;
  elsif hold_active() & hold.row != request.row then
    cause := HELD;
  elsif set_full then
    cause := SET_FULL;
  elsif slots_full then
    cause := SLOTS_FULL;
  end;

  if cause != NONE then
    decision.outcome := RETRY;
    undefine decision.tile;
  elsif hit then
    decision.outcome := MERGE;
    decision.way := hit_way;
    decision.slot := words[hit_way].slot;
  else
    decision.outcome := ALLOCATE;
    decision.way := free_way;
    decision.slot := free_slot;
  end;
end;

-- words as a one-at-a-time lookup would see them
function settled_words(): words_t;
var
  words: words_t;
begin
  words := tag_memory;
  forward(words, decision_now);
  return words;
end;

function back_end_busy(): boolean;
begin
  return exists slot: slot_t do
    fetch_table[slot].phase != FREE & fetch_table[slot].phase != OPEN
  end;
end;

function pursuit_allows(row: row_t; present: boolean; tile: tile_t): boolean;
begin
  if !pursuit[row].valid then
    return !present | !SEPARATE_TILES
           | (forall other: row_t do
                other = row | !pursuit[other].valid | pursuit[other].tile != tile
              end
              & forall slot: slot_t do
                  fetch_table[slot].phase = FREE | fetch_table[slot].tile != tile
                end);
  end;
  if pursuit[row].in_flight then
    return !present;
  end;
  return present & tile = pursuit[row].tile;
end;

-- STARTSTATE
-- SRAM contents are not reset, so each way starts with a stale word that
-- may name any tile and any fetch slot.
ruleset tag0: tile_t; slot0: slot_t; tag1: tile_t; slot1: slot_t do
startstate "reset"
begin
  for way: way_t do
    for row: row_t do
      tag_memory[way].present[row] := true;
    end;
  end;
  tag_memory[0].tag := tag0;
  tag_memory[0].slot := slot0;
  tag_memory[1].tag := tag1;
  tag_memory[1].slot := slot1;
  undefine read_data;

  for slot: slot_t do
    undefine fetch_table[slot];
    fetch_table[slot].phase := FREE;
  end;

  undefine bank_request;
  bank_request.valid := false;
  undefine decision_now;
  decision_now.valid := false;
  undefine decision_old;
  decision_old.valid := false;
  pointer := 0;
  undefine turn;
  turn.valid := false;
  turn.row := 0;
  for row: row_t do
    undefine pursuit[row];
    pursuit[row].valid := false;
  end;
  undefine hold;
  hold.valid := false;
  undefine crossbar_hold;
  crossbar_hold.valid := false;
  for row: row_t do
    waiting[row] := false;
    lost[row] := false;
  end;

  for stage: stage_t do
    for row: row_t do
      loser[stage][row] := false;
      expected[stage][row] := false;
    end;
  end;
  for row: row_t do
    for tile: tile_t do
      owed[row][tile] := false;
    end;
  end;
end;
end;

-- CYCLE
-- A row that presents nothing still names a tile here, so the guard keeps
-- one copy of each such rule.
ruleset present0: boolean; tile0: tile_t; present1: boolean; tile1: tile_t;
        present2: boolean; tile2: tile_t; window: window_t; advance: boolean do
rule "cycle"
  (present0 | tile0 = tile1)
  & (present1 | tile1 = tile0)
  & (present2 | tile2 = tile0)
  & (ROW_COUNT > 2 | !present2)
  & (window = WINDOW_MIN | bank_request.valid)
  & (!advance | back_end_busy())
  & (!FAIRNESS_CHECK
     | ((FREE_ROW_ZERO | pursuit_allows(0, present0, tile0))
        & pursuit_allows(1, present1, tile1)
        & (ROW_COUNT < 3 | pursuit_allows(ROW_COUNT - 1, present2, tile2))
        & (!FREE_ROW_ZERO | !present0 | !pursuit[1].valid | tile0 != pursuit[1].tile)
        & (!SEPARATE_TILES
           | ((!present0 | !present1 | pursuit[0].valid | pursuit[1].valid | tile0 != tile1)
              & (!present0 | !present2 | pursuit[0].valid | pursuit[ROW_COUNT - 1].valid | tile0 != tile2)
              & (!present1 | !present2 | pursuit[1].valid | pursuit[ROW_COUNT - 1].valid | tile1 != tile2)))))
==>
var
  present: mask_t;
  choice: array [row_t] of tile_t;
  answered: boolean;
  words: words_t;
  decision: decision_t;
  cause: cause_t;
  reference: decision_t;
  reference_cause: cause_t;
  short: decision_t;
  short_cause: cause_t;
  changed_by_old: boolean;
  changed_by_now: boolean;
  stale_hit: boolean;
  next_table: array [slot_t] of entry_t;
  busy: 0..SLOT_COUNT;
  due_found: boolean;
  due_slot: slot_t;
  winner_found: boolean;
  winner: row_t;
  candidate: row_t;
  mask: mask_t;
  tile: tile_t;
  others: 0..SLOT_COUNT;
  turn_found: boolean;
  turn_next: row_t;
begin
  for row: row_t do
    if row = 0 then
      present[row] := present0;
      choice[row] := tile0;
    elsif row = 1 then
      present[row] := present1;
      choice[row] := tile1;
    else
      present[row] := present2;
      choice[row] := tile2;
    end;
  end;

  -- ANSWERS
  -- The decision register and the last retry delay stage both drive the
  -- answer. Each answer must meet a request from ANSWER_DELAY cycles ago.
  for row: row_t do
    answered := false;
    if decision_now.valid then
      if decision_now.row = row then
        answered := true;
        if decision_now.outcome != RETRY then
          assert !owed[row][decision_now.tile] "second accept before delivery";
          owed[row][decision_now.tile] := true;
        end;
      end;
    end;
    if loser[ANSWER_DELAY][row] then
      assert !answered "two answers for one row in one cycle";
      answered := true;
    end;
    assert answered = expected[ANSWER_DELAY][row] "answer not in the cycle due";
  end;

  -- followed requests are answered ANSWER_DELAY cycles after they were presented
  if FAIRNESS_CHECK then
    for row: row_t do
      if pursuit[row].valid & pursuit[row].in_flight then
        if pursuit[row].countdown > 0 then
          pursuit[row].countdown := pursuit[row].countdown - 1;
        elsif decision_now.valid & decision_now.row = row & decision_now.outcome != RETRY then
          undefine pursuit[row];
          pursuit[row].valid := false;
        else
          pursuit[row].in_flight := false;
          undefine pursuit[row].countdown;
        end;
      end;
    end;
  end;

  -- LOOKUP DECISION
  undefine decision;
  decision.valid := false;
  if bank_request.valid then
    words := read_data;
    forward(words, decision_old);
    forward(words, decision_now);
    decide(bank_request, words, decision, cause);
    decide(bank_request, settled_words(), reference, reference_cause);
    assert decision = reference "pipelined decision differs from one-at-a-time decision";
    assert cause = reference_cause "pipelined retry cause differs from one-at-a-time cause";
  end;

  -- COVERAGE OF THE LOOKUP
  -- A stage that holds no accept forwards nothing, so the lookup without it
  -- is only repeated when it holds one. The fairness runs skip this.
  changed_by_old := false;
  changed_by_now := false;
  stale_hit := false;
  if !FAIRNESS_CHECK & bank_request.valid then
    if decision_old.valid then
      words := read_data;
      forward(words, decision_now);
      decide(bank_request, words, short, short_cause);
      changed_by_old := short != decision | short_cause != cause;
    end;
    if decision_now.valid & decision_now.outcome != RETRY then
      words := read_data;
      forward(words, decision_old);
      decide(bank_request, words, short, short_cause);
      changed_by_now := short != decision | short_cause != cause;
    end;
    for way: way_t do
      if live(read_data[way], way) then
        if read_data[way].tag != fetch_table[read_data[way].slot].tile then
          stale_hit := true;
        end;
      end;
    end;
  end;
  cover "merge" FAIRNESS_CHECK | (decision.valid & decision.outcome = MERGE);
  cover "allocate" FAIRNESS_CHECK | (decision.valid & decision.outcome = ALLOCATE);
  cover "retry waiting" FAIRNESS_CHECK | (decision.valid & cause = WAITING);
  cover "retry issued" FAIRNESS_CHECK | (decision.valid & cause = ISSUED_READ);
  cover "retry held" FAIRNESS_CHECK | (decision.valid & cause = HELD);
  cover "retry set full" FAIRNESS_CHECK | (decision.valid & cause = SET_FULL);
  cover "decision needs the older forwarding stage" FAIRNESS_CHECK | changed_by_old;
  cover "decision needs the newer forwarding stage" FAIRNESS_CHECK | changed_by_now;
  cover "stale tag word names a reused fetch slot" FAIRNESS_CHECK | stale_hit;
  cover "two rows meet in the crossbar" FAIRNESS_CHECK | (present0 & present1);

  -- BACK END
  next_table := fetch_table;
  busy := 0;
  for slot: slot_t do
    if fetch_table[slot].phase != FREE & fetch_table[slot].phase != OPEN then
      busy := busy + 1;
    end;
  end;

  -- fetch queue, oldest due entry once a staging slot is free
  due_found := false;
  if busy < STAGING_COUNT then
    for slot: slot_t do
      if fetch_table[slot].phase = OPEN then
        if fetch_table[slot].count = 0 then
          if !due_found then
            due_found := true;
            due_slot := slot;
          elsif fetch_table[slot].rank < fetch_table[due_slot].rank then
            due_slot := slot;
          end;
        end;
      end;
    end;
  end;
  if due_found then
    next_table[due_slot].phase := ISSUED;
    undefine next_table[due_slot].count;
  end;
  cover "merge in the cycle the read is issued" FAIRNESS_CHECK
    | (decision.valid & decision.outcome = MERGE & due_found & due_slot = decision.slot);

  for slot: slot_t do
    if fetch_table[slot].phase = OPEN then
      if fetch_table[slot].count > 0 then
        next_table[slot].count := fetch_table[slot].count - 1;
      end;
    end;
  end;

  -- fill, mask read and multicast end, one step in each chosen cycle
  if advance then
    for slot: slot_t do
      switch fetch_table[slot].phase
      case ISSUED:
        next_table[slot].phase := STAGED;
      case STAGED:
        -- The mask is read at this edge, so a merge written now is missed.
        mask := tag_memory[fetch_table[slot].way].present;
        tile := fetch_table[slot].tile;
        for row: row_t do
          if mask[row] then
            assert owed[row][tile] "delivery without an accepted request";
            owed[row][tile] := false;
          else
            assert !owed[row][tile] "accepted request left out of the multicast";
          end;
        end;
        next_table[slot].phase := SENT;
      case SENT:
        for other: slot_t do
          if fetch_table[other].phase != FREE then
            if fetch_table[other].rank > fetch_table[slot].rank then
              next_table[other].rank := fetch_table[other].rank - 1;
            end;
          end;
        end;
        undefine next_table[slot];
        next_table[slot].phase := FREE;
      else
      end;
    end;
  end;

  -- allocation
  if decision.valid then
    if decision.outcome = ALLOCATE then
      others := 0;
      for slot: slot_t do
        if next_table[slot].phase != FREE then
          others := others + 1;
        end;
      end;
      next_table[decision.slot].phase := OPEN;
      next_table[decision.slot].tile := decision.tile;
      next_table[decision.slot].way := decision.way;
      -- The model's retry loop is WINDOW_OFFSET cycles shorter than the
      -- leaf's, so the window is shortened by as much to keep its race
      -- against a retried row.
      next_table[decision.slot].count := window - WINDOW_OFFSET;
      next_table[decision.slot].rank := others;
    end;
  end;
  fetch_table := next_table;

  -- CROSSBAR
  -- The crossbar registers the bank's hold register again, so it sees the
  -- hold as it stood before the last cycle's decision.
  winner_found := false;
  if crossbar_hold.valid then
    if present[crossbar_hold.row] then
      winner_found := true;
      winner := crossbar_hold.row;
    end;
  end;
  cover "hold row wins the crossbar against the pointer" FAIRNESS_CHECK
    | (winner_found & present0 & present1 & pointer != winner);
  cover "crossbar hold names a row that no longer holds it" FAIRNESS_CHECK
    | (winner_found & crossbar_hold.valid & winner = crossbar_hold.row
       & !(hold_active() & hold.row = winner));
  if CROSSBAR_TURN & !winner_found & turn.valid then
    if present[turn.row] then
      winner_found := true;
      winner := turn.row;
    end;
  end;
  cover "turn row wins the crossbar against the pointer"
    !CROSSBAR_TURN | ROW_COUNT = 2
    | (winner_found & turn.valid & winner = turn.row & pointer != winner & present[pointer]);
  if !winner_found then
    for step: row_t do
      candidate := (pointer + step) % ROW_COUNT;
      if !winner_found & present[candidate] then
        winner_found := true;
        winner := candidate;
      end;
    end;
  end;

  -- A row that loses here waits until it wins. The turn goes to a waiting
  -- row one cycle after it lost, and passes on when its row wins.
  if CROSSBAR_TURN & (!turn.valid | (winner_found & winner = turn.row)) then
    turn_found := false;
    for step := ROW_COUNT to 1 by -1 do
      candidate := (turn.row + step) % ROW_COUNT;
      if lost[candidate] & !(winner_found & winner = candidate) then
        turn_found := true;
        turn_next := candidate;
      end;
    end;
    if turn_found then
      turn.valid := true;
      turn.row := turn_next;
    elsif turn.valid then
      turn.valid := false;
    end;
  end;
  if CROSSBAR_TURN then
    for row: row_t do
      if present[row] then
        lost[row] := !(winner_found & winner = row);
      end;
    end;
  end;

  -- crossbar hold register, loaded before this cycle's decision changes the hold
  undefine crossbar_hold;
  crossbar_hold.valid := hold_active();
  if hold_active() then
    crossbar_hold.row := hold.row;
  end;

  -- FOLLOWED REQUESTS
  if FAIRNESS_CHECK then
    for row: row_t do
      if present[row] & (!FREE_ROW_ZERO | row = 1) then
        if !pursuit[row].valid then
          pursuit[row].valid := true;
          pursuit[row].tile := choice[row];
          pursuit[row].others := 0;
        end;
        pursuit[row].in_flight := true;
        pursuit[row].countdown := ANSWER_DELAY - 1;
      end;
      if pursuit[row].valid & decision.valid then
        if decision.outcome = ALLOCATE & decision.row != row then
          assert pursuit[row].others < WAIT_BOUND "row retried while other rows keep allocating";
          pursuit[row].others := pursuit[row].others + 1;
        end;
      end;
    end;
  end;

  -- FAIRNESS HOLD
  if decision.valid then
    if decision.outcome != RETRY then
      waiting[decision.row] := false;
      if hold.valid & hold.row = decision.row then
        -- pass the hold, active, to the next waiting row in row order
        undefine hold;
        hold.valid := false;
        for step := ROW_COUNT - 1 to 1 by -1 do
          candidate := (decision.row + step) % ROW_COUNT;
          if waiting[candidate] then
            hold.valid := true;
            hold.row := candidate;
            hold.count := HOLD_REFUSALS;
          end;
        end;
      end;
    elsif cause = HELD | cause = SET_FULL | cause = SLOTS_FULL then
      waiting[decision.row] := true;
      if cause != HELD then
        if !hold.valid then
          hold.valid := true;
          hold.row := decision.row;
          hold.count := 1;
        elsif hold.row = decision.row & hold.count < HOLD_REFUSALS then
          hold.count := hold.count + 1;
        end;
      end;
    end;
  end;

  -- TAG SRAM
  -- A read and a write of one word at the same edge return the old word.
  if winner_found then
    read_data := tag_memory;
  else
    undefine read_data;
  end;
  forward(tag_memory, decision_now);

  -- PIPELINE REGISTERS
  for stage := ANSWER_DELAY to 2 by -1 do
    loser[stage] := loser[stage - 1];
    expected[stage] := expected[stage - 1];
  end;
  for row: row_t do
    expected[1][row] := present[row];
    loser[1][row] := present[row] & !(winner_found & winner = row);
  end;

  decision_old := decision_now;
  if decision_old.valid & decision_old.outcome = RETRY then
    undefine decision_old;
    decision_old.valid := false;
  end;
  decision_now := decision;

  undefine bank_request;
  bank_request.valid := false;
  if winner_found then
    bank_request.valid := true;
    bank_request.row := winner;
    bank_request.tile := choice[winner];
    pointer := (winner + 1) % ROW_COUNT;
  end;
end;
end;

-- OWNERSHIP
function ownership_holds(): boolean;
var
  words: words_t;
begin
  words := settled_words();
  for slot: slot_t do
    if fetch_table[slot].phase != FREE then
      if words[fetch_table[slot].way].tag != fetch_table[slot].tile
         | words[fetch_table[slot].way].slot != slot then
        return false;
      end;
      for other: slot_t do
        if other != slot & fetch_table[other].phase != FREE then
          if fetch_table[other].tile = fetch_table[slot].tile
             | fetch_table[other].way = fetch_table[slot].way then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "one live entry per tile and per way, each with its tag word pointing back"
  ownership_holds();

-- DATA
-- A row is owed a tile exactly while it is in the leaf mask of the tile's
-- live entry and that mask has not yet been read for the multicast. An
-- accept still in the decision register is owed from the next cycle.
function owed_matches_mask(): boolean;
var
  words: words_t;
  in_mask: array [row_t] of array [tile_t] of boolean;
  pending: boolean;
begin
  words := settled_words();
  for row: row_t do
    for tile: tile_t do
      in_mask[row][tile] := false;
    end;
  end;
  for slot: slot_t do
    if fetch_table[slot].phase = OPEN
       | fetch_table[slot].phase = ISSUED
       | fetch_table[slot].phase = STAGED then
      for row: row_t do
        if words[fetch_table[slot].way].present[row] then
          in_mask[row][fetch_table[slot].tile] := true;
        end;
      end;
    end;
  end;
  for row: row_t do
    for tile: tile_t do
      pending := false;
      if decision_now.valid then
        if decision_now.outcome != RETRY then
          pending := decision_now.row = row & decision_now.tile = tile;
        end;
      end;
      if in_mask[row][tile] != (owed[row][tile] | pending) then
        return false;
      end;
      if owed[row][tile] & pending then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "owed rows match the leaf mask"
  owed_matches_mask();

-- FAIRNESS
invariant "the hold is held by a waiting row"
  !hold.valid | waiting[hold.row];

-- With two rows the row that lost is always the one that the pointer
-- favours next, so the turn changes no outcome and the main run omits it.
invariant "with two rows the turn names the row that the pointer favours"
  !CROSSBAR_TURN | ROW_COUNT != 2 | !turn.valid | pointer = turn.row;

-- PROGRESS
-- Checked in the fairness runs, where rows present retried requests again
-- until they are accepted.
liveness "every entry can drain"
  !FAIRNESS_CHECK
  | (forall slot: slot_t do
       fetch_table[slot].phase = FREE
     end
     & forall row: row_t do
         forall tile: tile_t do
           !owed[row][tile]
         end
       end);
