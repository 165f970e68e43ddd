-- Mammoth-CTE slice pipeline model, one rule per clock cycle

const
  -- configuration: 0 is page 0 (lines 0 and 1, set 0) and page 1 (line 2)
  -- sharing one hint way, 1 is three pages of one line each competing for
  -- two hint ways with READs only
  CONFIG: 0;

  NPAGES: 2 + CONFIG;
  WAYS: 1 + CONFIG;
  NREQ: 5 - CONFIG;
  INPUT_DEPTH: 3;
  REPLAY_DEPTH: 2 + CONFIG;
  SECTORS: 4;

  -- rules that the specification states; set one to 0 to see why
  SPEC_REFETCH: 1;
  SPEC_MERGE_ON_EVICT: 1;
  SPEC_PIN: 1;
  SPEC_JOIN_QUEUED: 1;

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

var
  -- ghost: the newest hint of every page, in issue order
  truth: array[page_t] of hint_t;
  issued: seq_t;
  arrived: seq_t;

  memory: array[page_t] of hint_t;
  macro: array[way_t] of hint_t;
  state: array[way_t] of fill_state_t;
  tag: array[way_t] of page_t;
  pinned: array[way_t] of boolean;
  lru: way_t;
  buffer_valid: array[way_t] of boolean;
  buffer_dirty: array[way_t] of boolean;
  buffer: array[way_t] of hint_t;
  vector: vector_t;

  input: array[0..INPUT_DEPTH-1] of request_t;
  input_count: 0..INPUT_DEPTH;
  next: 0..INPUT_DEPTH;
  replay: array[0..REPLAY_DEPTH-1] of request_t;
  replay_count: 0..REPLAY_DEPTH;
  head_fetches: 0..2;
  fill_pending: boolean;

  lookup: stage_t;
  resolve: stage_t;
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
  return CONFIG = 0 & line = 1 ? 1 : 0;
end;

function candidate(slot: slot_t; way: cand_t): sector_t;
begin
  if slot = 0 then
    return way = 0 ? 0 : 2;
  else
    return way = 0 ? 2 : 1;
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
       | (resolve.valid & resolve.request.seq = seq)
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
  if resolve.valid & resolve.request.seq >= seq then clear_stage(resolve); end;
  if issue.valid & issue.request.seq >= seq then clear_stage(issue); end;
  position := next;
  for i := INPUT_DEPTH - 1 to 0 by -1 do
    if i < input_count & input[i].seq >= seq then
      position := i;
    end;
  end;
  next := position;
end;

-- newest contents of a way, as they go into a write-back
function newest(w: way_t): hint_t;
begin
  if SPEC_MERGE_ON_EVICT = 1 & buffer_valid[w] then
    return buffer[w];
  end;
  return macro[w];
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
    word_valid: array[way_t] of boolean;
    word: array[way_t] of hint_t;
begin
  for l: line_t do updated[l] := false; end;
  word_valid := buffer_valid;
  word := buffer;

  -- issue: commands and hint updates
  if issue.valid then
    request := issue.request;
    page := page_of(request.line);
    slot := slot_of(request.line);
    assert state[issue.way] = VALID & tag[issue.way] = page "way evicted under a request in flight";
    assert issue.nibble = truth[page][slot] "request issued with a stale hint";

    if request.write then
      hint := buffer[issue.way];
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

      if chosen != 2 then
        vector := cleared;
        if other_way != 2 then
          set_window(vector, candidate(other, hint[other].way), hint[other].len, false);
          set_window(vector, candidate(other, other_way), hint[other].len, true);
          hint[other].way := other_way;
          updated[other] := true;
        end;
        set_window(vector, candidate(slot, chosen), request.len, true);
        hint[slot].way := chosen;
        hint[slot].len := request.len;
        updated[request.line] := true;
        buffer[issue.way] := hint;
        buffer_dirty[issue.way] := true;
        truth[page] := hint;
      end;
    end;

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

  -- resolve: tag compare, newest copy of the word, hit or join
  if resolve.valid then
    request := resolve.request;
    page := page_of(request.line);
    must_join := !present(page)
      | (!resolve.replayed & SPEC_JOIN_QUEUED = 1
         & exists i: 0..REPLAY_DEPTH-1 do i < replay_count & page_of(replay[i].line) = page end);
    if !must_join then
      for w: way_t do
        if state[w] = VALID & tag[w] = page then
          resolve.way := w;
        end;
      end;
      -- the buffer as it was at the start of the cycle, since the issue
      -- stage's update lands at the same edge
      if word_valid[resolve.way] then
        resolve.nibble := word[resolve.way][slot_of(request.line)];
      else
        buffer_valid[resolve.way] := true;
        buffer_dirty[resolve.way] := false;
        buffer[resolve.way] := resolve.words[resolve.way];
        resolve.nibble := resolve.words[resolve.way][slot_of(request.line)];
      end;
      issue := resolve;
      clear_stage(resolve);
    elsif resolve.replayed then
      clear_stage(resolve);
    elsif replay_count < REPLAY_DEPTH then
      replay[replay_count] := request;
      replay_count := replay_count + 1;
      remove_input(request.seq);
      clear_stage(resolve);
    else
      refetch(request.seq);
    end;
  end;

  -- lookup moves on
  if lookup.valid then
    resolve := lookup;
    clear_stage(lookup);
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

  -- lookup: the replay head goes ahead of new requests
  if !macro_busy then
    if replay_count > 0 & present(page_of(replay[0].line)) & !in_flight(replay[0].seq) then
      lookup.valid := true;
      lookup.request := replay[0];
      lookup.replayed := true;
      lookup.words := macro;
    elsif next < input_count then
      lookup.valid := true;
      lookup.request := input[next];
      lookup.replayed := false;
      lookup.words := macro;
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
        buffer_valid[victim] := false;
        buffer_dirty[victim] := false;
        undefine buffer[victim];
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
        if COMPARE_LOOKUP = 1 & resolve.valid & resolve.request.line = l & resolve.request.seq < oldest then
          oldest := resolve.request.seq;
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

startstate "home"
begin
  undefine truth;
  undefine memory;
  undefine macro;
  undefine tag;
  undefine buffer;
  undefine input;
  undefine replay;
  for p: page_t do
    for s: slot_t do
      truth[p][s].way := 0;
      truth[p][s].len := 1;
    end;
  end;
  memory := truth;
  issued := 0;
  arrived := 0;
  for w: way_t do
    state[w] := INVALID;
    pinned[w] := false;
    buffer_valid[w] := false;
    buffer_dirty[w] := false;
  end;
  lru := 0;
  for s: sector_t do
    vector[s] := s = 0 | s = 2;
  end;
  input_count := 0;
  next := 0;
  replay_count := 0;
  head_fetches := 0;
  fill_pending := false;
  clear_stage(lookup);
  clear_stage(resolve);
  clear_stage(issue);
end;

invariant "vector register matches the placement"
  CONFIG = 1
  | forall s: sector_t do
      vector[s] = (in_window(candidate(0, truth[0][0].way), truth[0][0].len, s)
                   | in_window(candidate(1, truth[0][1].way), truth[0][1].len, s))
    end;

liveness "every request gets its command"
  issued = arrived;
