-- sizes
const
  ENTRIES: 3;
  POSITIONS: 6;
  BYTES: 4;
  COLUMN_BYTES: 2;
  COLUMNS: 2;
  STORE_MASKS: 3;
  BUFFER_LINES: 3;
  GUARD_LIMIT: 1;
  HISTORY: 4;

type
  position_t: 0..POSITIONS-1;
  distance_t: 0..POSITIONS-1;
  index_t: 0..ENTRIES-1;
  slot_t: 0..ENTRIES;
  byte_t: 0..BYTES-1;
  column_t: 0..COLUMNS-1;
  mask_t: 0..STORE_MASKS-1;
  guard_t: 0..GUARD_LIMIT;
  starve_t: 0..GUARD_LIMIT;
  fifo_t: 0..BUFFER_LINES;
  stage_t: enum { IDLE, STAGE_C, STAGE_S, STAGE_A, STAGE_M };

  -- a bank word holds the position whose chunk was last written to it, so a
  -- word written again reads as another chunk's data
  line_t: record
    valid: boolean;
    position: position_t;
    data: position_t;
  end;

  answer_t: record
    replay: boolean;
    hit: array[byte_t] of boolean;
    data: array[column_t] of position_t;
  end;

  -- answer the specification gives at the edge of the search
  expected_t: record
    answer: answer_t;
    needs_banks: boolean;
    youngest: position_t;
    unspecified: boolean;
  end;

  search_t: record
    stage: stage_t;
    age: position_t;
    candidate: array[index_t] of boolean;
    base: index_t;
    winner: array[byte_t] of slot_t;
    guarded: boolean;
    answer: answer_t;
    expected: expected_t;
  end;

var
  -- entries, banks and the enqueue input register
  mask: array[index_t] of mask_t;
  bank: array[index_t] of position_t;
  input: record
    valid: boolean;
    position: position_t;
    mask: mask_t;
  end;
  enq_ready: boolean;

  -- pointers; tail counts the chunk in the input register
  head: position_t;
  commit_ptr: position_t;
  read_ptr: position_t;
  tail: position_t;
  accepted: array[0..HISTORY-1] of boolean;
  stale_end: position_t;

  -- commit and recovery taken at the last edge; with one checkpoint tag a
  -- commit takes every uncommitted chunk and a recovery removes them
  commit_request: boolean;
  recovery_request: boolean;

  -- drain: output register, the rest of the buffer, read in flight
  output: line_t;
  buffer: array[0..BUFFER_LINES-2] of line_t;
  flight: line_t;
  guard: guard_t;
  starve: starve_t;
  cmt_drained: boolean;

  -- one search followed through the stages; the others only take the banks
  search: search_t;

  -- queue tables as the specification defines them at each edge
  spec_mask: array[index_t] of mask_t;
  spec_head: position_t;
  spec_commit: position_t;
  spec_tail: position_t;
  spec_accepted: array[0..1] of boolean;
  spec_committed: boolean;

  draining: boolean;

-- positions and masks
function distance(a: position_t; b: position_t): distance_t;
begin
  return (b + POSITIONS - a) % POSITIONS;
end;

function next(p: position_t): position_t;
begin
  return (p + 1) % POSITIONS;
end;

function back(p: position_t; n: distance_t): position_t;
begin
  return (p + POSITIONS - n) % POSITIONS;
end;

function index(p: position_t): index_t;
begin
  return p % ENTRIES;
end;

function writes(m: mask_t; b: byte_t): boolean;
begin
  if m = 0 then
    return b = 0;
  elsif m = 1 then
    return b < 2;
  else
    return b >= 2;
  end;
end;

function column(b: byte_t): column_t;
begin
  return b / COLUMN_BYTES;
end;

function count(n: 0..HISTORY): 0..HISTORY;
var
  c: 0..HISTORY;
begin
  c := 0;
  for i: 0..HISTORY-1 do
    if i < n & accepted[i] then
      c := c + 1;
    end;
  end;
  return c;
end;

-- the specification's answer to a search taken at this edge
procedure spec_answer(age: position_t; accepted_now: boolean; var expected: expected_t);
var
  lingering: 0..3;
  start: position_t;
  seen: distance_t;
  depth: distance_t;
  m: mask_t;
  first: slot_t;
  second: slot_t;
  winner: array[column_t] of slot_t;
  hit: boolean;
  p: position_t;
begin
  lingering := 0;
  if accepted_now then
    lingering := lingering + 1;
  end;
  for i: 0..1 do
    if spec_accepted[i] then
      lingering := lingering + 1;
    end;
  end;
  start := (spec_head + POSITIONS - lingering) % POSITIONS;
  seen := (spec_tail + POSITIONS - start) % POSITIONS;
  depth := (age + POSITIONS - spec_head) % POSITIONS;

  -- youngest older chunk for each byte, in queue order; one chunk per
  -- column or a replay
  expected.answer.replay := false;
  hit := false;
  for c: column_t do
    first := ENTRIES;
    second := ENTRIES;
    for o: index_t do
      if o < seen & (o < lingering | o - lingering < depth) then
        m := spec_mask[(start + o) % ENTRIES];
        if (c = 0 & m < 2) | (c = 1 & m = 2) then
          first := o;
        end;
        if (c = 0 & m = 1) | (c = 1 & m = 2) then
          second := o;
        end;
      end;
    end;
    expected.answer.hit[2 * c] := first != ENTRIES;
    expected.answer.hit[2 * c + 1] := second != ENTRIES;
    if first != ENTRIES & second != ENTRIES & first != second then
      expected.answer.replay := true;
    end;
    if first != ENTRIES then
      winner[c] := first;
      hit := true;
    else
      winner[c] := second;
      if second != ENTRIES then
        hit := true;
      end;
    end;
  end;
  expected.needs_banks := hit & !expected.answer.replay;

  -- data, and the youngest uncommitted chunk selected
  undefine expected.youngest;
  for c: column_t do
    undefine expected.answer.data[c];
    if winner[c] != ENTRIES then
      p := (start + winner[c]) % POSITIONS;
      if !expected.answer.replay then
        expected.answer.data[c] := p;
      end;
      if winner[c] >= lingering & winner[c] - lingering >= (spec_commit + POSITIONS - spec_head) % POSITIONS then
        if isundefined(expected.youngest) then
          expected.youngest := p;
        elsif (p + POSITIONS - start) % POSITIONS > (expected.youngest + POSITIONS - start) % POSITIONS then
          expected.youngest := p;
        end;
      end;
    end;
  end;
  if expected.answer.replay then
    for b: byte_t do
      expected.answer.hit[b] := false;
    end;
  end;
  expected.unspecified := false;
end;

-- a recovery removes the youngest uncommitted chunk a search selects
function loses_answer(var expected: expected_t; removed_from: position_t): boolean;
begin
  if isundefined(expected.youngest) then
    return false;
  end;
  return distance(spec_head, expected.youngest) >= distance(spec_head, removed_from);
end;

-- the specification's tables at one edge
procedure spec_edge(accepting: boolean; taking: boolean; chunk: mask_t; committing: boolean; recovering: boolean; searching: boolean; age: position_t; var fresh: expected_t);
var
  p: position_t;
  removed_from: position_t;
  lingering: 0..2;
begin
  -- acceptance, in queue order and exactly once
  if accepting then
    if output.position != spec_head then
      error "the L1D is offered a line out of queue order";
    end;
    if spec_head = spec_commit then
      error "the L1D is offered an uncommitted line";
    end;
    if output.data != output.position then
      error "the L1D is offered data other than the chunk's";
    end;
    spec_head := next(spec_head);
  end;

  -- enqueue at the tail
  if taking then
    spec_mask[index(spec_tail)] := chunk;
    spec_tail := next(spec_tail);
  end;

  if searching then
    spec_answer(age, accepting, fresh);
  end;

  -- commit, then recovery
  if committing then
    spec_commit := spec_tail;
  end;
  if recovering & spec_commit != spec_tail then
    removed_from := spec_commit;

    -- searches taken at this edge and the last lose their answer
    if search.stage = STAGE_C then
      if loses_answer(search.expected, removed_from) then
        search.expected.unspecified := true;
      end;
    end;
    if searching then
      if loses_answer(fresh, removed_from) then
        fresh.unspecified := true;
      end;
    end;
    while removed_from != spec_tail do
      spec_tail := back(spec_tail, 1);
      undefine spec_mask[index(spec_tail)];
    end;
  end;

  -- lines no search can see any more
  lingering := 0;
  if accepting then
    lingering := lingering + 1;
  end;
  if spec_accepted[0] then
    lingering := lingering + 1;
  end;
  p := back(spec_head, lingering);
  for i: index_t do
    if i >= distance(p, spec_tail) then
      undefine spec_mask[index((p + i) % POSITIONS)];
    end;
  end;
  spec_accepted[1] := spec_accepted[0];
  spec_accepted[0] := accepting;
end;

function lines_in_use(): fifo_t;
var
  n: fifo_t;
begin
  n := 0;
  if output.valid then
    n := n + 1;
  end;
  for s: 0..BUFFER_LINES-2 do
    if buffer[s].valid then
      n := n + 1;
    end;
  end;
  if flight.valid then
    n := n + 1;
  end;
  return n;
end;

function drain_possible(): boolean;
begin
  return read_ptr != commit_ptr & lines_in_use() < BUFFER_LINES;
end;

-- a bank word is written while a search that selects another chunk there has not read it
procedure check_rewrite(i: index_t; p: position_t);
begin
  if search.stage = STAGE_C | search.stage = STAGE_S | search.stage = STAGE_A then
    if !search.expected.unspecified then
      for c: column_t do
        if !isundefined(search.expected.answer.data[c]) then
          if index(search.expected.answer.data[c]) = i & search.expected.answer.data[c] != p then
            error "a position is written before a search that selects it reads the bank";
          end;
        end;
      end;
    end;
  end;
end;

-- one clock edge of the implementation
procedure edge(spec_position: position_t; taking: boolean; chunk: mask_t; busy: boolean; committing: boolean; recovering: boolean; ready: boolean);
var
  accepting: boolean;
  eligible: boolean;
  bank_user: boolean;
  firing: boolean;
  reading: boolean;
  read_line: line_t;
  lingering: 0..HISTORY;
  base: position_t;
  p: position_t;
  o: distance_t;
  column_winner: array[column_t] of slot_t;
  replay: boolean;
  hit: boolean;
  fifo: array[0..BUFFER_LINES] of line_t;
  n: 0..BUFFER_LINES+1;
  start: position_t;
  held_from: position_t;
  end_position: position_t;
  committed_before: boolean;
begin
  accepting := output.valid & ready;
  committed_before := commit_request;

  -- stage A: the banks go to a search that needs them, or to the drain
  eligible := drain_possible();
  bank_user := busy;
  if search.stage = STAGE_A then
    replay := false;
    hit := false;
    for c: column_t do
      column_winner[c] := ENTRIES;
      for b: byte_t do
        if column(b) = c & search.winner[b] != ENTRIES then
          hit := true;
          if column_winner[c] = ENTRIES then
            column_winner[c] := search.winner[b];
          elsif column_winner[c] != search.winner[b] then
            replay := true;
          end;
        end;
      end;
    end;
    bank_user := hit & !replay;
  end;
  firing := bank_user & guard = GUARD_LIMIT;
  if firing & !eligible then
    error "the guard replays a search while the drain cannot read";
  end;
  reading := eligible & (!bank_user | firing);
  if reading then
    guard := 0;
  elsif eligible & guard < GUARD_LIMIT then
    guard := guard + 1;
  end;

  -- a committed line with a free buffer line waits at most the guard limit
  if eligible & !reading then
    if starve = GUARD_LIMIT then
      error "the drain waits past the guard limit";
    end;
    starve := starve + 1;
  else
    starve := 0;
  end;

  -- the input register writes its bank word at this edge
  if input.valid then
    check_rewrite(index(input.position), input.position);
  end;

  if reading then
    read_line.valid := true;
    read_line.position := read_ptr;
    read_line.data := bank[index(read_ptr)];
    read_ptr := next(read_ptr);
  else
    undefine read_line;
    read_line.valid := false;
  end;

  -- search stages
  switch search.stage
  case STAGE_M:
    if !search.expected.unspecified then
      if search.guarded then
        if !search.expected.needs_banks then
          error "the guard replays a search that needs no bank";
        end;
      elsif search.answer.replay != search.expected.answer.replay then
        error "a search answer differs from the specification in its replay";
      else
        for b: byte_t do
          if search.answer.hit[b] != search.expected.answer.hit[b] then
            error "a search answer differs from the specification in its hit mask";
          end;
        end;
        for c: column_t do
          if !isundefined(search.expected.answer.data[c]) then
            if isundefined(search.answer.data[c]) then
              error "a search answer differs from the specification in its data";
            elsif search.answer.data[c] != search.expected.answer.data[c] then
              error "a search answer differs from the specification in its data";
            end;
          end;
        end;
      end;
    end;
    undefine search;
    search.stage := IDLE;
  case STAGE_A:
    search.guarded := firing;
    search.answer.replay := replay | firing;
    for b: byte_t do
      search.answer.hit[b] := search.winner[b] != ENTRIES & !search.answer.replay;
    end;
    for c: column_t do
      undefine search.answer.data[c];
      if column_winner[c] != ENTRIES & !search.answer.replay then
        if !isundefined(bank[column_winner[c]]) then
          search.answer.data[c] := bank[column_winner[c]];
        end;
      end;
    end;
    undefine search.winner;
    undefine search.candidate;
    undefine search.base;
    search.stage := STAGE_M;
  case STAGE_S:
    for b: byte_t do
      search.winner[b] := ENTRIES;
      for i: index_t do
        o := (search.base + i) % ENTRIES;
        if search.candidate[o] then
          if isundefined(mask[o]) then
            if !search.expected.unspecified then
              error "a search selects a free entry";
            end;
          elsif writes(mask[o], b) then
            search.winner[b] := o;
          end;
        end;
      end;
    end;
    search.stage := STAGE_A;
  case STAGE_C:
    lingering := count(3);
    base := back(head, lingering);
    for i: index_t do
      o := (i + ENTRIES - index(base)) % ENTRIES;
      p := (base + o) % POSITIONS;
      search.candidate[i] := o < distance(base, tail) & (o < lingering | distance(head, p) < distance(head, search.age));
    end;
    search.base := index(base);
    search.stage := STAGE_S;
  else
  end;

  -- drain buffer; the output register loads whenever it is empty
  if accepting | flight.valid | (!output.valid & buffer[0].valid) then
    n := 0;
    if output.valid & !accepting then
      fifo[n] := output;
      n := n + 1;
    end;
    for s: 0..BUFFER_LINES-2 do
      if buffer[s].valid then
        fifo[n] := buffer[s];
        n := n + 1;
      end;
    end;
    if flight.valid then
      fifo[n] := flight;
      n := n + 1;
    end;
    if n > BUFFER_LINES then
      error "the drain buffer overflows";
    end;
    if (output.valid & !accepting) | ((!output.valid | ready) & n > 0) then
      output := fifo[0];
      for s: 0..BUFFER_LINES-2 do
        if s + 1 < n then
          buffer[s] := fifo[s + 1];
        else
          undefine buffer[s];
          buffer[s].valid := false;
        end;
      end;
    else
      undefine output;
      output.valid := false;
      for s: 0..BUFFER_LINES-2 do
        if s < n then
          buffer[s] := fifo[s];
        else
          undefine buffer[s];
          buffer[s].valid := false;
        end;
      end;
    end;
  end;
  flight := read_line;
  if accepting then
    head := next(head);
  end;
  for i := HISTORY-1 to 1 by -1 do
    accepted[i] := accepted[i - 1];
  end;
  accepted[0] := accepting;

  -- commit and recovery taken at the last edge, in that order
  if commit_request then
    commit_ptr := tail;
  end;
  undefine stale_end;
  if recovery_request & commit_ptr != tail then
    stale_end := tail;
    tail := commit_ptr;
  end;

  -- the input register writes its entry and bank word
  if input.valid then
    mask[index(input.position)] := input.mask;
    bank[index(input.position)] := input.position;
  end;
  if taking then
    if tail != spec_position then
      error "a chunk is not placed at the specification's tail";
    end;
    input.valid := true;
    input.position := tail;
    input.mask := chunk;
    tail := next(tail);
  else
    undefine input;
    input.valid := false;
  end;

  -- requests taken at this edge
  commit_request := committing;
  recovery_request := recovering;

  -- enq_ready counts a drained position until four edges after acceptance
  -- and a removed one until two edges after the recovery
  held_from := back(head, count(HISTORY));
  end_position := tail;
  if !isundefined(stale_end) then
    if distance(held_from, stale_end) > distance(held_from, end_position) then
      end_position := stale_end;
    end;
  end;
  enq_ready := distance(held_from, end_position) < ENTRIES;

  -- entries no search can select any more
  start := back(head, count(HISTORY));
  for i: index_t do
    o := (i + ENTRIES - index(start)) % ENTRIES;
    if o >= distance(start, tail) then
      undefine mask[i];
    end;
  end;

  cmt_drained := !committing & !committed_before & head = commit_ptr;
end;

-- positions are renamed so that the oldest one held is always 0; the queue
-- works on distances only, so the state does not repeat for every rotation
function turn(p: position_t; r: distance_t): position_t;
begin
  return back(p, r);
end;

procedure turn_line(var l: line_t; r: distance_t);
begin
  if l.valid then
    l.position := turn(l.position, r);
    l.data := turn(l.data, r);
  end;
end;

procedure turn_answer(var a: answer_t; r: distance_t);
begin
  for c: column_t do
    if !isundefined(a.data[c]) then
      a.data[c] := turn(a.data[c], r);
    end;
  end;
end;

procedure rotate();
var
  r: distance_t;
  i: index_t;
  moved_mask: array[index_t] of mask_t;
  moved_spec: array[index_t] of mask_t;
  moved_bank: array[index_t] of position_t;
  moved_candidate: array[index_t] of boolean;
begin
  r := back(head, count(HISTORY));
  if r != 0 then
    for j: index_t do
      i := (j + ENTRIES - r % ENTRIES) % ENTRIES;
      if isundefined(mask[j]) then
        undefine moved_mask[i];
      else
        moved_mask[i] := mask[j];
      end;
      if isundefined(spec_mask[j]) then
        undefine moved_spec[i];
      else
        moved_spec[i] := spec_mask[j];
      end;
      if isundefined(bank[j]) then
        undefine moved_bank[i];
      else
        moved_bank[i] := turn(bank[j], r);
      end;
      if search.stage = STAGE_S then
        moved_candidate[i] := search.candidate[j];
      end;
    end;
    mask := moved_mask;
    spec_mask := moved_spec;
    bank := moved_bank;
    if input.valid then
      input.position := turn(input.position, r);
    end;
    head := turn(head, r);
    commit_ptr := turn(commit_ptr, r);
    read_ptr := turn(read_ptr, r);
    tail := turn(tail, r);
    if !isundefined(stale_end) then
      stale_end := turn(stale_end, r);
    end;
    turn_line(output, r);
    for s: 0..BUFFER_LINES-2 do
      turn_line(buffer[s], r);
    end;
    turn_line(flight, r);
    if search.stage != IDLE then
      search.age := turn(search.age, r);
      turn_answer(search.expected.answer, r);
      if !isundefined(search.expected.youngest) then
        search.expected.youngest := turn(search.expected.youngest, r);
      end;
    end;
    if search.stage = STAGE_S then
      search.candidate := moved_candidate;
      search.base := (search.base + ENTRIES - r % ENTRIES) % ENTRIES;
    end;
    if search.stage = STAGE_A then
      for b: byte_t do
        if search.winner[b] != ENTRIES then
          search.winner[b] := (search.winner[b] + ENTRIES - r % ENTRIES) % ENTRIES;
        end;
      end;
    end;
    if search.stage = STAGE_M then
      turn_answer(search.answer, r);
    end;
    spec_head := turn(spec_head, r);
    spec_commit := turn(spec_commit, r);
    spec_tail := turn(spec_tail, r);
  end;
end;

-- uncommitted chunks after this edge's enqueue
function open_chunks(enq: 0..STORE_MASKS): boolean;
begin
  return spec_commit != spec_tail | enq != 0;
end;

function at_rest(): boolean;
begin
  return head = tail & !input.valid & !output.valid & !flight.valid
    & search.stage = IDLE & !commit_request & !recovery_request;
end;

-- clock edges; the search taken at an edge is the one followed when no other is
-- in the stages, and busy is another search taking the banks from the drain
-- control is nothing, a commit or a recovery; with one tag they never meet usefully
ruleset enq: 0..STORE_MASKS; age: 0..ENTRIES+2; busy: boolean; control: 0..2; ready: boolean do
  rule "edge"
    (ready ? output.valid : (!draining | !output.valid))
    & (enq = 0 | (enq_ready & !draining))
    & (age = 0 | ((search.stage = IDLE | search.stage = STAGE_M) & !draining))
    & (!busy | (!draining & search.stage != STAGE_A & drain_possible()))
    & (control != 2 | (!draining & open_chunks(enq)))
    & (draining -> (control = 1) = open_chunks(enq))
  ==>
  var
    commit: boolean;
    recovery: boolean;
    chunk: mask_t;
    fresh: expected_t;
    age_position: position_t;
    spec_position: position_t;
  begin
    spec_position := spec_tail;
    commit := control = 1;
    recovery := control = 2;
    if enq = 0 then
      undefine chunk;
    else
      chunk := enq - 1;
    end;
    undefine fresh;

    -- ages run from the head to one past the tail; any age further ahead
    -- gives the same answer
    if age = 0 then
      undefine age_position;
    elsif ready then
      age_position := (spec_head + age) % POSITIONS;
    else
      age_position := (spec_head + age - 1) % POSITIONS;
    end;
    spec_edge(output.valid & ready, enq != 0, chunk, commit, recovery, age != 0, age_position, fresh);
    edge(spec_position, enq != 0, chunk, busy, commit, recovery, ready);

    -- cmt_drained as the specification defines it
    if cmt_drained != (!commit & !spec_committed & spec_head = spec_commit) then
      error "cmt_drained differs from the specification";
    end;
    spec_committed := commit;

    if age != 0 then
      search.stage := STAGE_C;
      search.age := age_position;
      search.expected := fresh;
    end;
    rotate();
  end;
end;

-- the environment may stop and let the queue drain; it starts from states
-- with no search or request in flight, which every state reaches by edges
-- without requests
rule "drain"
  !draining & search.stage = IDLE & !input.valid & !commit_request & !recovery_request
==>
begin
  draining := true;
end;

startstate
begin
  undefine mask;
  undefine bank;
  undefine input;
  input.valid := false;
  enq_ready := true;
  head := 0;
  commit_ptr := 0;
  read_ptr := 0;
  tail := 0;
  for i: 0..HISTORY-1 do
    accepted[i] := false;
  end;
  undefine stale_end;
  commit_request := false;
  recovery_request := false;
  undefine output;
  output.valid := false;
  for s: 0..BUFFER_LINES-2 do
    undefine buffer[s];
    buffer[s].valid := false;
  end;
  undefine flight;
  flight.valid := false;
  guard := 0;
  starve := 0;
  cmt_drained := true;
  undefine search;
  search.stage := IDLE;
  undefine spec_mask;
  spec_head := 0;
  spec_commit := 0;
  spec_tail := 0;
  spec_accepted[0] := false;
  spec_accepted[1] := false;
  spec_committed := false;
  draining := false;
end;

liveness "every committed line reaches the L1D and the queue empties"
  !draining | at_rest();
