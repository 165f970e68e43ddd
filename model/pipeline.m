-- Mammoth-CTE slice pipeline model, one rule per clock cycle

const
  -- configuration: 0 is page 0 (lines 0 and 1, set 0) and page 1 (line 2)
  -- sharing one hint way, with a buffer word for each half; 1 is three pages
  -- of one line each competing for two hint ways with READs only; 2 is
  -- configuration 0 with one buffer word, so that words are replaced and go
  -- through the write-back slot, from the home placement only
  CONFIG: 0;

  NPAGES: CONFIG = 1 ? 3 : 2;
  WAYS: CONFIG = 1 ? 2 : 1;
  NREQ: CONFIG = 1 ? 4 : 5;
  INPUT_DEPTH: 3;
  REPLAY_DEPTH: CONFIG = 1 ? 3 : 2;
  BUFFER_WORDS: CONFIG = 2 ? 1 : 2 * WAYS;
  SECTORS: 4;

  -- rules that the specification states; set one to 0 to see why
  SPEC_REFETCH: 1;
  SPEC_MERGE_ON_EVICT: 1;
  SPEC_PIN: 1;
  SPEC_JOIN_QUEUED: 1;
  SPEC_SCHEDULER: 1;

  -- 0 compares a hint update with the request in resolve only, 1 also with
  -- the one in lookup
  COMPARE_LOOKUP: 0;

  -- rule that the specification did not state, 1 as adopted
  RULE_IN_FLIGHT_NOT_VICTIM: 1;

type
  line_t: 0..2;
  page_t: 0..NPAGES-1;
  slot_t: 0..1;
  way_t: 0..WAYS-1;
  sector_t: 0..SECTORS-1;
  cand_t: 0..1;
  len_t: 1..2;
  seq_t: 0..NREQ;

  nibble_t: record
    way: cand_t;
    len: len_t;
  end;
  hint_t: array[slot_t] of nibble_t;
  vector_t: array[sector_t] of boolean;

  request_t: record
    write: boolean;
    line: line_t;
    len: len_t;
    seq: seq_t;
  end;

  stage_t: record
    valid: boolean;
    request: request_t;
    replayed: boolean;
    words: array[way_t] of hint_t;
    way: way_t;
    nibble: nibble_t;
  end;

  fill_state_t: enum {INVALID, FILLING, VALID};

  -- a hint word is one line's nibble, so a word is named by way and half
  word_t: record
    valid: boolean;
    way: way_t;
    half: slot_t;
    nibble: nibble_t;
    dirty: boolean;
  end;
  buffer_t: array[0..BUFFER_WORDS-1] of word_t;

var
  -- ghost: the newest hint of every page, in issue order
  truth: array[page_t] of hint_t;
  issued: seq_t;
  last_seq: array[page_t] of seq_t;
  arrived: seq_t;

  memory: array[page_t] of hint_t;
  macro: array[way_t] of hint_t;
  state: array[way_t] of fill_state_t;
  tag: array[way_t] of page_t;
  pinned: array[way_t] of boolean;
  lru: way_t;
  buffer: buffer_t;
  turn: 0..BUFFER_WORDS-1;
  parked: word_t;
  vector: vector_t;

  input: array[0..INPUT_DEPTH-1] of request_t;
  input_count: 0..INPUT_DEPTH;
  next: 0..INPUT_DEPTH;
  replay: array[0..REPLAY_DEPTH-1] of request_t;
  replay_count: 0..REPLAY_DEPTH;
  head_fetches: 0..2;
  fill_pending: boolean;

  lookup: stage_t;
  issue: stage_t;

function page_of(line: line_t): page_t;
begin
  if CONFIG = 1 then
    return line;
  end;
  return line = 2 ? 1 : 0;
end;

function slot_of(line: line_t): slot_t;
begin
  return CONFIG != 1 & line = 1 ? 1 : 0;
end;

function candidate(slot: slot_t; way: cand_t): sector_t;
begin
  if slot = 0 then
    return way = 0 ? 0 : 2;
  else
    return way = 0 ? 2 : 3;
  end;
end;

function in_window(start: sector_t; len: len_t; sector: sector_t): boolean;
begin
  return (sector + SECTORS - start) % SECTORS < len;
end;

function window_free(v: vector_t; start: sector_t; len: len_t): boolean;
begin
  return forall s: sector_t do !in_window(start, len, s) | !v[s] end;
end;

procedure set_window(var v: vector_t; start: sector_t; len: len_t; value: boolean);
begin
  for s: sector_t do
    if in_window(start, len, s) then
      v[s] := value;
    end;
  end;
end;

function present(page: page_t): boolean;
begin
  return exists w: way_t do state[w] = VALID & tag[w] = page end;
end;

function known(page: page_t): boolean;
begin
  return exists w: way_t do state[w] != INVALID & tag[w] = page end;
end;

function in_flight(seq: seq_t): boolean;
begin
  return (lookup.valid & lookup.request.seq = seq)
       | (issue.valid & issue.request.seq = seq);
end;

-- a request that has passed its tag compare holds its way until it issues
function way_in_use(w: way_t): boolean;
begin
  return issue.valid & issue.way = w;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure remove_input(seq: seq_t);
var found: boolean;
begin
  found := false;
  for i := 0 to INPUT_DEPTH - 1 do
    if i < input_count & input[i].seq = seq then
      found := true;
    end;
    if found & i < INPUT_DEPTH - 1 then
      input[i] := input[i + 1];
    end;
  end;
  assert found "request left the pipeline without its input entry";
  undefine input[INPUT_DEPTH - 1];
  input_count := input_count - 1;
  next := next - 1;
end;

procedure pop_replay();
begin
  for i := 0 to REPLAY_DEPTH - 2 do
    replay[i] := replay[i + 1];
  end;
  undefine replay[REPLAY_DEPTH - 1];
  replay_count := replay_count - 1;
end;

-- squash every request in flight from seq on and look them up again
procedure refetch(seq: seq_t);
var position: 0..INPUT_DEPTH;
begin
  if lookup.valid & lookup.request.seq >= seq then clear_stage(lookup); end;
  if issue.valid & issue.request.seq >= seq then clear_stage(issue); end;
  position := next;
  for i := INPUT_DEPTH - 1 to 0 by -1 do
    if i < input_count & input[i].seq >= seq then
      position := i;
    end;
  end;
  next := position;
end;

-- newest copy of a word: the buffer, else the write-back slot, else the macro
function newest_in(words: buffer_t; slot_word: word_t; w: way_t; h: slot_t; fallback: nibble_t): nibble_t;
begin
  for i: 0..BUFFER_WORDS-1 do
    if words[i].valid & words[i].way = w & words[i].half = h then
      return words[i].nibble;
    end;
  end;
  if slot_word.valid & slot_word.way = w & slot_word.half = h then
    return slot_word.nibble;
  end;
  return fallback;
end;

function newest(w: way_t): hint_t;
var result: hint_t;
begin
  for h: slot_t do
    if SPEC_MERGE_ON_EVICT = 1 then
      result[h] := newest_in(buffer, parked, w, h, macro[w][h]);
    else
      result[h] := macro[w][h];
    end;
  end;
  return result;
end;

function buffered(w: way_t; h: slot_t): boolean;
begin
  return exists i: 0..BUFFER_WORDS-1 do buffer[i].valid & buffer[i].way = w & buffer[i].half = h end;
end;

-- a WRITE can merge its word when the word is buffered, a buffer word is
-- free, or the word to be replaced is clean or can go to the slot
function can_merge(w: way_t; h: slot_t): boolean;
begin
  return buffered(w, h)
       | (exists i: 0..BUFFER_WORDS-1 do !buffer[i].valid end)
       | !buffer[turn].dirty | !parked.valid;
end;

procedure merge(w: way_t; h: slot_t; nibble: nibble_t);
var index: 0..BUFFER_WORDS;
begin
  index := BUFFER_WORDS;
  for i: 0..BUFFER_WORDS-1 do
    if buffer[i].valid & buffer[i].way = w & buffer[i].half = h then
      index := i;
    end;
  end;
  if index = BUFFER_WORDS then
    for i: 0..BUFFER_WORDS-1 do
      if index = BUFFER_WORDS & !buffer[i].valid then
        index := i;
      end;
    end;
  end;
  if index = BUFFER_WORDS then
    index := turn;
    turn := (turn + 1) % BUFFER_WORDS;
    if buffer[index].dirty then
      assert !parked.valid "write-back slot overrun";
      parked := buffer[index];
    end;
  end;
  buffer[index].valid := true;
  buffer[index].way := w;
  buffer[index].half := h;
  buffer[index].nibble := nibble;
  buffer[index].dirty := true;
end;

ruleset arrival: 0..6; fill: boolean do
rule "cycle"
  -- arrival 0 is none, 1..3 a READ of line 0..2, 4 and 5 a WRITE of line 0
  -- of one or two sectors, 6 a WRITE of line 1 of two sectors
  (arrival = 0 | arrived < NREQ)
  & (arrival = 0 | input_count < INPUT_DEPTH)
  & (fill -> fill_pending)
  & (CONFIG = 1 -> arrival <= 3)
==>
var updated: array[line_t] of boolean;
    request: request_t;
    page: page_t;
    slot: slot_t;
    hint: hint_t;
    cleared: vector_t;
    trial: vector_t;
    chosen: 0..2;
    other: slot_t;
    other_way: 0..2;
    macro_busy: boolean;
    victim: 0..WAYS;
    must_join: boolean;
    oldest: 0..NREQ + 1;
    words: buffer_t;
    slot_word: word_t;
    before: array[way_t] of hint_t;
    merged: boolean;
begin
  for l: line_t do updated[l] := false; end;
  words := buffer;
  slot_word := parked;
  before := macro;

  -- issue: commands and hint updates
  if issue.valid then
    request := issue.request;
    page := page_of(request.line);
    slot := slot_of(request.line);
    assert state[issue.way] = VALID & tag[issue.way] = page "way evicted under a request in flight";
    assert issue.nibble = truth[page][slot] "request issued with a stale hint";

    merged := true;
    if request.write then
      for h: slot_t do
        hint[h] := newest_in(buffer, parked, issue.way, h, macro[issue.way][h]);
      end;
      cleared := vector;
      set_window(cleared, candidate(slot, hint[slot].way), hint[slot].len, false);
      chosen := 2;
      for k: cand_t do
        if chosen = 2 & window_free(cleared, candidate(slot, k), request.len) then
          chosen := k;
        end;
      end;

      -- displace the other line of the set when no candidate is free
      other := 1 - slot;
      other_way := 2;
      if chosen = 2 then
        for k: cand_t do
          trial := cleared;
          set_window(trial, candidate(other, hint[other].way), hint[other].len, false);
          set_window(trial, candidate(slot, k), request.len, true);
          for j: cand_t do
            if chosen = 2 & window_free(trial, candidate(other, j), hint[other].len) then
              chosen := k;
              other_way := j;
            end;
          end;
        end;
      end;

      merged := chosen = 2
              | (can_merge(issue.way, slot) & (other_way = 2 | can_merge(issue.way, other)));
      if chosen != 2 & !merged then
        -- the write-back slot is busy: refetch and try again
        refetch(request.seq);
      elsif chosen != 2 then
        vector := cleared;
        if other_way != 2 then
          set_window(vector, candidate(other, hint[other].way), hint[other].len, false);
          set_window(vector, candidate(other, other_way), hint[other].len, true);
          hint[other].way := other_way;
          updated[other] := true;
          merge(issue.way, other, hint[other]);
        end;
        set_window(vector, candidate(slot, chosen), request.len, true);
        hint[slot].way := chosen;
        hint[slot].len := request.len;
        updated[request.line] := true;
        merge(issue.way, slot, hint[slot]);
        truth[page] := hint;
      end;
    end;

    if merged then
    assert request.seq > last_seq[page] "commands out of request order";
    last_seq[page] := request.seq;
    issued := issued + 1;
    if issue.replayed then
      pop_replay();
      head_fetches := 0;
      for w: way_t do pinned[w] := false; end;
    else
      remove_input(request.seq);
    end;
    clear_stage(issue);
    end;
  end;

  -- resolve: tag compare, newest copy of the word, hit or join
  if lookup.valid then
    request := lookup.request;
    page := page_of(request.line);
    must_join := !present(page)
      | (!lookup.replayed & SPEC_JOIN_QUEUED = 1
         & exists i: 0..REPLAY_DEPTH-1 do i < replay_count & page_of(replay[i].line) = page end);
    if !must_join then
      for w: way_t do
        if state[w] = VALID & tag[w] = page then
          lookup.way := w;
        end;
      end;
      -- the buffer and slot as they were at the start of the cycle, since
      -- the issue stage's update lands at the same edge
      lookup.nibble := newest_in(words, slot_word, lookup.way, slot_of(request.line),
                                  lookup.words[lookup.way][slot_of(request.line)]);
      issue := lookup;
      clear_stage(lookup);
    elsif lookup.replayed then
      clear_stage(lookup);
    elsif replay_count < REPLAY_DEPTH then
      replay[replay_count] := request;
      replay_count := replay_count + 1;
      remove_input(request.seq);
      clear_stage(lookup);
    else
      refetch(request.seq);
    end;
  end;

  -- fill write takes the macro for this cycle
  macro_busy := false;
  if fill then
    for w: way_t do
      if state[w] = FILLING then
        macro[w] := memory[tag[w]];
        state[w] := VALID;
      end;
    end;
    fill_pending := false;
    macro_busy := true;
  end;

  -- write-back slot goes to its macro in the next free cycle
  if !fill & slot_word.valid & parked.valid then
    macro[parked.way][parked.half] := parked.nibble;
    undefine parked;
    parked.valid := false;
    macro_busy := SPEC_SCHEDULER = 1;
  end;

  -- lookup: the replay head goes ahead of new requests
  if !macro_busy then
    if replay_count > 0 & present(page_of(replay[0].line)) & !in_flight(replay[0].seq) then
      lookup.valid := true;
      lookup.request := replay[0];
      lookup.replayed := true;
      lookup.words := before;
    elsif next < input_count then
      lookup.valid := true;
      lookup.request := input[next];
      lookup.replayed := false;
      lookup.words := before;
      next := next + 1;
    end;
  end;

  -- miss handler: serves the head alone
  if replay_count > 0 & !fill_pending & !known(page_of(replay[0].line)) then
    victim := WAYS;
    for w: way_t do
      if victim = WAYS & state[w] = INVALID then victim := w; end;
    end;
    if victim = WAYS & !(SPEC_PIN = 1 & pinned[lru])
       & !(RULE_IN_FLIGHT_NOT_VICTIM = 1 & way_in_use(lru)) then
      victim := lru;
    end;
    for w: way_t do
      if victim = WAYS & !(SPEC_PIN = 1 & pinned[w])
         & !(RULE_IN_FLIGHT_NOT_VICTIM = 1 & way_in_use(w)) then
        victim := w;
      end;
    end;

    if victim != WAYS then
      if state[victim] = VALID then
        assert newest(victim) = truth[tag[victim]] "write-back without the newest copy";
        memory[tag[victim]] := newest(victim);
      end;
      if SPEC_MERGE_ON_EVICT = 1 then
        for i: 0..BUFFER_WORDS-1 do
          if buffer[i].valid & buffer[i].way = victim then
            undefine buffer[i];
            buffer[i].valid := false;
            buffer[i].dirty := false;
          end;
        end;
        if parked.valid & parked.way = victim then
          undefine parked;
          parked.valid := false;
        end;
      end;
      undefine macro[victim];
      state[victim] := FILLING;
      tag[victim] := page_of(replay[0].line);
      pinned[victim] := SPEC_PIN = 1;
      lru := (victim + 1) % WAYS;
      fill_pending := true;
      assert head_fetches < 1 "the head lost its fill before it issued";
      head_fetches := head_fetches + 1;
    end;
  end;

  -- hint updates meet requests between lookup and issue
  if SPEC_REFETCH = 1 then
    oldest := NREQ + 1;
    for l: line_t do
      if updated[l] then
        if COMPARE_LOOKUP = 1 & lookup.valid & lookup.request.line = l & lookup.request.seq < oldest then
          oldest := lookup.request.seq;
        end;
        if issue.valid & issue.request.line = l & issue.request.seq < oldest then
          oldest := issue.request.seq;
        end;
      end;
    end;
    if oldest <= NREQ then
      refetch(oldest);
    end;
  end;

  -- host
  if arrival != 0 then
    undefine request;
    request.write := arrival >= 4;
    request.line := arrival <= 3 ? arrival - 1 : (arrival = 6 ? 1 : 0);
    if request.write then
      request.len := arrival = 4 ? 1 : 2;
    end;
    arrived := arrived + 1;
    request.seq := arrived;
    input[input_count] := request;
    input_count := input_count + 1;
  end;
end;
end;

-- start from every consistent placement of page 0, because displacement
-- cannot be reached from the home placement with these candidates
ruleset way0: cand_t; len0: len_t; way1: cand_t; len1: len_t do
startstate "placement"
begin
  undefine truth;
  undefine memory;
  undefine macro;
  undefine tag;
  undefine buffer;
  undefine parked;
  parked.valid := false;
  turn := 0;
  for i: 0..BUFFER_WORDS-1 do
    buffer[i].valid := false;
    buffer[i].dirty := false;
  end;
  undefine input;
  undefine replay;
  for p: page_t do
    for s: slot_t do
      truth[p][s].way := 0;
      truth[p][s].len := 1;
    end;
  end;
  if CONFIG = 0 then
    truth[0][0].way := way0;
    truth[0][0].len := len0;
    truth[0][1].way := way1;
    truth[0][1].len := len1;
    if exists s: sector_t do
         in_window(candidate(0, way0), len0, s) & in_window(candidate(1, way1), len1, s)
       end then
      truth[0][0].way := 0;
      truth[0][0].len := 1;
      truth[0][1].way := 0;
      truth[0][1].len := 1;
    end;
  end;
  memory := truth;
  issued := 0;
  for p: page_t do last_seq[p] := 0; end;
  arrived := 0;
  for w: way_t do
    state[w] := INVALID;
    pinned[w] := false;
  end;
  lru := 0;
  for s: sector_t do
    vector[s] := in_window(candidate(0, truth[0][0].way), truth[0][0].len, s)
               | in_window(candidate(1, truth[0][1].way), truth[0][1].len, s);
  end;
  input_count := 0;
  next := 0;
  replay_count := 0;
  head_fetches := 0;
  fill_pending := false;
  clear_stage(lookup);
  clear_stage(issue);
end;
end;

invariant "vector register matches the placement"
  CONFIG = 1
  | forall s: sector_t do
      vector[s] = (in_window(candidate(0, truth[0][0].way), truth[0][0].len, s)
                   | in_window(candidate(1, truth[0][1].way), truth[0][1].len, s))
    end;

liveness "every request gets its command"
  issued = arrived;
