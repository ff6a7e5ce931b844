-- sizes
const
  ENTRIES: 3;
  TAGS: 2;
  LINES: 1;
  BYTES: 4;
  COLUMN_BYTES: 2;
  LOADS: 1;
  CHECKPOINT_LIMIT: 3;
  BUFFER_LINES: 3;
  STORE_MASKS: 3;
  LOAD_MASKS: 1;
  NONE: ENTRIES + 1;

-- queue positions are counted from the oldest position a search can still
-- see, so the state does not repeat for every rotation of the ring
type
  offset_t: 0..ENTRIES;
  age_t: 0..ENTRIES+1;
  index_t: 0..ENTRIES-1;
  slot_t: 0..ENTRIES;
  tag_t: 0..TAGS-1;
  live_t: 0..TAGS;
  line_t: 0..LINES-1;
  byte_t: 0..BYTES-1;
  writer_t: 0..ENTRIES+1;
  store_mask_t: 0..STORE_MASKS-1;
  load_mask_t: 0..LOAD_MASKS-1;
  load_t: 0..LOADS-1;
  since_t: 0..1;
  count_t: 0..ENTRIES;
  size_t: 0..ENTRIES+1;
  replay_t: 0..2;
  tag_set_t: array[tag_t] of boolean;
  winners_t: array[byte_t] of slot_t;

  entry_t: record
    tag: tag_t;
    runahead: boolean;
    line: line_t;
    mask: store_mask_t;
    since: since_t;
  end;

  load_state_t: record
    pending: boolean;
    line: line_t;
    mask: load_mask_t;
    age: age_t;
    behind: boolean;
    tag: tag_t;
    runahead: boolean;
    again: boolean;
    replays: replay_t;
    expected: array[byte_t] of writer_t;
  end;

var
  -- queue tables
  entry: array[index_t] of entry_t;
  head: offset_t;
  commit_ptr: offset_t;
  read_ptr: offset_t;
  tail: offset_t;
  drn_valid: boolean;

  -- core
  oldest: tag_t;
  live: live_t;
  open: boolean;
  fresh: boolean;
  offer: record
    valid: boolean;
    line: line_t;
    mask: store_mask_t;
  end;
  runahead: boolean;
  runahead_base: tag_t;
  draining: boolean;
  progressed: boolean;
  load: array[load_t] of load_state_t;
  reexec: record
    pending: boolean;
    line: line_t;
    mask: load_mask_t;
  end;

  -- youngest uncommitted chunk selected by the search at the last edge
  selected: record
    valid: boolean;
    position: index_t;
    tag: tag_t;
    runahead: boolean;
  end;

  -- chunks the core believes are in the queue
  normal_chunks: array[tag_t] of count_t;
  runahead_chunks: array[tag_t] of count_t;
  waiting: count_t;

-- tags
function offset(t: tag_t): live_t;
begin
  return (t + TAGS - oldest) % TAGS;
end;

function is_live(t: tag_t): boolean;
begin
  return offset(t) < live;
end;

function newest(): tag_t;
begin
  return (oldest + live - 1) % TAGS;
end;

-- byte masks
function store_writes(m: store_mask_t; b: byte_t): boolean;
begin
  if m = 0 then
    return b = 0;
  elsif m = 1 then
    return b < 2;
  else
    return b >= 2;
  end;
end;

function load_reads(m: load_mask_t; b: byte_t): boolean;
begin
  if m = 0 then
    return true;
  else
    return b < 2;
  end;
end;

function column(b: byte_t): 0..BYTES-1;
begin
  return b / COLUMN_BYTES;
end;

-- a position is free once no search can see its chunk, which is earlier
-- than the specification's enq_ready allows and so covers every order it allows
function enq_ready(): boolean;
begin
  return tail < ENTRIES;
end;

function open_size(): size_t;
var
  n: size_t;
begin
  n := normal_chunks[newest()] + runahead_chunks[newest()];
  if offer.valid then
    n := n + 1;
  end;
  return n;
end;

-- search rule
function visible_older(o: index_t; l: load_t): boolean;
begin
  if o < head then
    return entry[o].since <= 1;
  else
    return o < load[l].age;
  end;
end;

function order_key(o: index_t): 0..2*ENTRIES;
begin
  return o;
end;

procedure find_winners(l: load_t; var winner: winners_t);
begin
  for b: byte_t do
    winner[b] := ENTRIES;
    if load_reads(load[l].mask, b) then
      for o: index_t do
        if o < tail then
          if visible_older(o, l) then
            if entry[o].line = load[l].line & store_writes(entry[o].mask, b) then
              if winner[b] = ENTRIES then
                winner[b] := o;
              elsif order_key(o) > order_key(winner[b]) then
                winner[b] := o;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

function two_winners(var winner: winners_t; own_tag: tag_t; own_only: boolean): boolean;
var
  p: index_t;
  q: index_t;
begin
  for b: byte_t do
    for c: byte_t do
      if b < c & column(b) = column(c) & winner[b] != ENTRIES & winner[c] != ENTRIES & winner[b] != winner[c] then
        if !own_only then
          return true;
        end;
        p := winner[b];
        q := winner[c];
        if p >= commit_ptr & q >= commit_ptr & entry[p].tag = own_tag & entry[q].tag = own_tag then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- load issue
procedure issue(l: load_t; line: line_t; mask: load_mask_t; again: boolean);
var
  w: writer_t;
begin
  load[l].pending := true;
  load[l].line := line;
  load[l].mask := mask;
  load[l].tag := newest();
  load[l].runahead := runahead;
  load[l].again := again;
  load[l].replays := 0;
  load[l].behind := offer.valid;
  if offer.valid then
    load[l].age := tail + 1;
  else
    load[l].age := tail;
  end;

  -- the youngest older store of each byte, or none: the L1D holds it
  for b: byte_t do
    if load_reads(mask, b) then
      w := NONE;
      for o: index_t do
        if o < tail then
          if entry[o].line = line & store_writes(entry[o].mask, b) then
            w := o;
          end;
        end;
      end;
      if offer.valid then
        if offer.line = line & store_writes(offer.mask, b) then
          w := tail;
        end;
      end;
      load[l].expected[b] := w;
    else
      undefine load[l].expected[b];
    end;
  end;
end;

procedure retire_load(l: load_t);
begin
  undefine load[l];
  load[l].pending := false;
end;

-- commit and recovery
procedure commit(t: tag_t);
var
  running: boolean;
begin
  running := true;
  for o: index_t do
    if running & o = commit_ptr & o < tail then
      if entry[o].tag = t & !entry[o].runahead then
        undefine entry[o].tag;
        commit_ptr := commit_ptr + 1;
      else
        running := false;
      end;
    end;
  end;
  for o: index_t do
    if o >= commit_ptr & o < tail then
      if entry[o].tag = t then
        if entry[o].runahead then
          error "commit finds a runahead chunk of its checkpoint";
        else
          error "commit leaves a chunk of its checkpoint behind the run";
        end;
      end;
    end;
  end;
end;

function removable(o: index_t; squash: tag_set_t; exit: boolean): boolean;
begin
  return squash[entry[o].tag] | (exit & entry[o].runahead);
end;

procedure recover(squash: tag_set_t; exit: boolean; var removed: boolean; var removed_from: offset_t);
begin
  removed := false;
  for o: index_t do
    if !removed & o >= commit_ptr & o < tail then
      if removable(o, squash, exit) then
        removed := true;
        removed_from := o;
      end;
    end;
  end;
  if removed then
    for o: index_t do
      if o >= removed_from & o < tail then
        if !removable(o, squash, exit) then
          error "recovery removes a chunk of a kept checkpoint";
        end;
        undefine entry[o];
      end;
    end;
    tail := removed_from;
  end;
end;

-- ownership: every uncommitted chunk is held for its own checkpoint
procedure check_ownership();
var
  normal: array[tag_t] of count_t;
  ahead: array[tag_t] of count_t;
begin
  for t: tag_t do
    normal[t] := 0;
    ahead[t] := 0;
  end;
  for o: index_t do
    if o >= commit_ptr & o < tail then
      if entry[o].runahead then
        ahead[entry[o].tag] := ahead[entry[o].tag] + 1;
      else
        normal[entry[o].tag] := normal[entry[o].tag] + 1;
      end;
    end;
  end;
  for t: tag_t do
    if is_live(t) then
      if normal[t] != normal_chunks[t] | ahead[t] != runahead_chunks[t] then
        error "a checkpoint does not hold the chunks the core gave it";
      end;
    elsif normal[t] != 0 | ahead[t] != 0 then
      error "a chunk of a finished checkpoint is left uncommitted";
    end;
  end;
end;

-- tags are renamed so that the oldest live checkpoint is always tag 0
procedure rename_tags();
var
  normal: array[tag_t] of count_t;
  ahead: array[tag_t] of count_t;
begin
  for o: index_t do
    if o >= commit_ptr & o < tail then
      entry[o].tag := offset(entry[o].tag);
    end;
  end;
  for m: load_t do
    if load[m].pending then
      load[m].tag := offset(load[m].tag);
    end;
  end;
  if runahead then
    runahead_base := offset(runahead_base);
  end;
  if selected.valid then
    selected.tag := offset(selected.tag);
  end;
  for t: tag_t do
    normal[offset(t)] := normal_chunks[t];
    ahead[offset(t)] := runahead_chunks[t];
  end;
  normal_chunks := normal;
  runahead_chunks := ahead;
  oldest := 0;
end;

-- one clock edge, in the order the specification applies its requests
procedure edge(searching: boolean; l: load_t; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean);
var
  take: boolean;
  winner: winners_t;
  replay: boolean;
  own: boolean;
  hit: boolean;
  needs_banks: boolean;
  sel: boolean;
  youngest: index_t;
  w: writer_t;
  t: tag_t;
  squash: tag_set_t;
  exit: boolean;
  removed: boolean;
  removed_from: offset_t;
  squashed_load: boolean;
  unspecified: boolean;
  rule_load: boolean;
  drained: offset_t;
  freeing: boolean;
  load_tag: tag_t;
  load_runahead: boolean;
begin
  take := offer.valid & enq_ready();
  needs_banks := false;
  sel := false;

  -- drain acceptance
  if accepting then
    if head = commit_ptr then
      error "the L1D accepts an uncommitted line";
    end;
    if read_ptr = head then
      error "the L1D accepts a line that was never read";
    end;
    if entry[head].runahead then
      error "a runahead chunk is accepted";
    end;
    entry[head].since := 0;
    head := head + 1;
    waiting := waiting - 1;
  end;

  -- enqueue
  if take then
    t := newest();
    entry[tail].tag := t;
    entry[tail].runahead := runahead;
    entry[tail].line := offer.line;
    entry[tail].mask := offer.mask;
    undefine entry[tail].since;
    tail := tail + 1;
    if runahead then
      runahead_chunks[t] := runahead_chunks[t] + 1;
    else
      normal_chunks[t] := normal_chunks[t] + 1;
    end;
    undefine offer;
    offer.valid := false;
    for m: load_t do
      if load[m].pending then
        load[m].behind := false;
      end;
    end;
  end;

  -- search
  if searching then
    load_tag := load[l].tag;
    load_runahead := load[l].runahead;
    find_winners(l, winner);
    replay := two_winners(winner, load_tag, false);
    own := two_winners(winner, load_tag, true);
    hit := false;
    for b: byte_t do
      if winner[b] != ENTRIES then
        hit := true;
        if winner[b] >= head then
          if !sel then
            sel := true;
            youngest := winner[b];
          elsif winner[b] > youngest then
            youngest := winner[b];
          end;
        end;
      end;
    end;
    needs_banks := hit & !replay;
  end;

  -- commit
  if committing then
    t := oldest;
    commit(t);
    waiting := waiting + normal_chunks[t];
    normal_chunks[t] := 0;
    oldest := (oldest + 1) % TAGS;
    live := live - 1;
    if live = 0 then
      open := false;
    end;
  end;

  -- recovery
  removed := false;
  squashed_load := false;
  unspecified := false;
  if restore > 0 then
    exit := restore = TAGS + 1;
    for u: tag_t do
      if exit then
        squash[u] := is_live(u) & offset(u) > offset(runahead_base);
      else
        squash[u] := is_live(u) & offset(u) >= offset(restore - 1);
      end;
      if dead_bits & !is_live(u) then
        squash[u] := true;
      end;
    end;
    recover(squash, exit, removed, removed_from);

    -- a selected chunk that goes must take its load with it
    if removed & selected.valid then
      if selected.position >= removed_from then
        if !(squash[selected.tag] | (exit & selected.runahead)) then
          error "a recovery removes a chunk selected at the last edge by a load it keeps";
        end;
      end;
    end;
    if searching then
      squashed_load := squash[load_tag] | (exit & load_runahead);
      if removed & sel then
        if youngest >= removed_from then
          unspecified := true;
          if !squashed_load then
            error "a recovery removes a chunk selected at its edge by a load it keeps";
          end;
        end;
      end;
    end;

    -- core state after the recovery
    rule_load := false;
    if !exit then
      for m: load_t do
        if load[m].pending & load[m].tag = restore - 1 & load[m].replays = 2 & !load[m].runahead then
          rule_load := true;
          reexec.pending := true;
          reexec.line := load[m].line;
          reexec.mask := load[m].mask;
        end;
      end;
      if !rule_load then
        undefine reexec;
        reexec.pending := false;
      end;
    end;
    for m: load_t do
      if load[m].pending then
        if squash[load[m].tag] | (exit & load[m].runahead) then
          retire_load(m);
        end;
      end;
    end;
    for u: tag_t do
      if squash[u] & is_live(u) then
        normal_chunks[u] := 0;
        runahead_chunks[u] := 0;
      end;
      if exit then
        runahead_chunks[u] := 0;
      end;
    end;
    undefine offer;
    offer.valid := false;
    if exit then
      live := offset(runahead_base) + 1;
      open := true;
      runahead := false;
      undefine runahead_base;
    else
      if runahead then
        if offset(runahead_base) >= offset(restore - 1) then
          runahead := false;
          undefine runahead_base;
        end;
      end;
      live := offset(restore - 1);
      open := false;
    end;
    if reexec.pending then
      fresh := false;
    else
      undefine fresh;
    end;
  end;

  -- answer
  if searching & !squashed_load then
    if replay then
      if own & load[l].replays < 2 then
        load[l].replays := load[l].replays + 1;
      end;
      if own & load[l].again then
        error "a load executed again is replayed for two chunks of its own checkpoint";
      end;
    else
      -- a byte with no winner comes from the L1D, which holds every line
      -- accepted three edges before; bytes of a chunk the queue has not taken
      -- yet are the core's own
      for b: byte_t do
        if load_reads(load[l].mask, b) then
          w := load[l].expected[b];
          if w = NONE then
            if winner[b] != ENTRIES then
              error "a load gets a byte other than the youngest older store's";
            end;
          elsif !(load[l].behind & offer.valid & w = tail) then
            if winner[b] != w then
              error "a load gets a byte other than the youngest older store's";
            end;
          end;
        end;
      end;
      retire_load(l);
    end;
  end;

  -- drain read and output register
  if !needs_banks & read_ptr < commit_ptr & read_ptr - head < BUFFER_LINES then
    if entry[read_ptr].runahead then
      error "a runahead chunk is read for the drain";
    end;
    read_ptr := read_ptr + 1;
  end;
  drn_valid := read_ptr > head;

  -- a line accepted at edge j reaches the L1D for loads from edge j+3 on
  drained := head;
  if accepting then
    drained := drained - 1;
  end;
  freeing := false;
  for o: index_t do
    if o < drained then
      if entry[o].since = 1 then
        freeing := true;
      else
        entry[o].since := 1;
      end;
    end;
  end;

  -- the selection, for a recovery at the next edge
  undefine selected;
  selected.valid := false;
  if searching & sel & !squashed_load & !unspecified then
    if youngest >= commit_ptr & youngest < tail then
      selected.valid := true;
      selected.position := youngest;
      selected.tag := load_tag;
      selected.runahead := load_runahead;
    end;
  end;

  -- the oldest position is free: count from the next one
  if freeing then
    for o: index_t do
      if o < ENTRIES - 1 then
        entry[o] := entry[o + 1];
      end;
    end;
    undefine entry[ENTRIES - 1];
    head := head - 1;
    commit_ptr := commit_ptr - 1;
    read_ptr := read_ptr - 1;
    tail := tail - 1;
    if selected.valid then
      selected.position := selected.position - 1;
    end;
    for m: load_t do
      if load[m].pending then
        load[m].age := load[m].age - 1;
        for b: byte_t do
          if !isundefined(load[m].expected[b]) then
            if load[m].expected[b] = 0 then
              load[m].expected[b] := NONE;
            elsif load[m].expected[b] != NONE then
              load[m].expected[b] := load[m].expected[b] - 1;
            end;
          end;
        end;
      end;
    end;
  end;

  if oldest != 0 then
    rename_tags();
  end;

  check_ownership();
end;

function commit_allowed(take: boolean): boolean;
var
  t: tag_t;
begin
  if live = 0 then
    return false;
  end;
  t := oldest;
  if runahead & t = runahead_base then
    return false;
  end;
  if t = newest() & offer.valid & !take then
    return false;
  end;
  for m: load_t do
    if load[m].pending & load[m].tag = t then
      return false;
    end;
  end;
  return true;
end;

function restore_allowed(t: tag_t): boolean;
begin
  if !is_live(t) then
    return false;
  end;
  if !draining then
    return true;
  end;
  return exists m: load_t do
    load[m].pending & load[m].tag = t & load[m].replays = 2 & !load[m].runahead
  end;
end;

function drain_restore(): 0..TAGS+1;
begin
  for m: load_t do
    if load[m].pending & load[m].replays = 2 & !load[m].runahead then
      return load[m].tag + 1;
    end;
  end;
  if runahead then
    return TAGS + 1;
  end;
  return 0;
end;

function edge_allowed(committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean): boolean;
begin
  if committing & !commit_allowed(offer.valid & enq_ready()) then
    return false;
  end;
  if restore >= 1 & restore <= TAGS then
    if !restore_allowed(restore - 1) then
      return false;
    end;
    if committing & restore - 1 = oldest then
      return false;
    end;
  end;
  if restore = TAGS + 1 & !runahead then
    return false;
  end;

  -- extra squash bits for dead tags only matter beside a commit
  if dead_bits & (restore = 0 | !committing) then
    return false;
  end;
  if !draining then
    return !accepting | drn_valid;
  end;

  -- while draining the core and the L1D do only what brings the queue to rest
  if accepting != drn_valid | dead_bits then
    return false;
  end;
  if committing != commit_allowed(offer.valid & enq_ready()) then
    return false;
  end;
  return restore = drain_restore();
end;

-- work left while draining; it never grows and every drop is progress
function work(): 0..4*ENTRIES;
var
  n: 0..4*ENTRIES;
begin
  n := tail - head;
  if offer.valid then
    n := n + 1;
  end;
  for m: load_t do
    if load[m].pending then
      n := n + 1;
    end;
  end;
  if reexec.pending then
    n := n + 2;
  end;
  if runahead then
    n := n + 1;
  end;
  return n;
end;

procedure drain_step(before: 0..4*ENTRIES);
begin
  if draining then
    if work() > before then
      error "the work left grows while the queue drains";
    end;
    progressed := work() < before;
  end;
end;

-- clock edges
function cheap_allowed(committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean): boolean;
begin
  return (accepting ? drn_valid : (!draining | !drn_valid))
    & (!dead_bits | (committing & restore != 0 & !draining))
    & (!committing | live > 0)
    & (restore != TAGS + 1 | runahead);
end;

ruleset l: load_t; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean do
  rule "edge with search"
    load[l].pending & cheap_allowed(committing, restore, dead_bits, accepting)
    & edge_allowed(committing, restore, dead_bits, accepting)
  ==>
  var
    before: 0..4*ENTRIES;
  begin
    before := work();
    edge(true, l, committing, restore, dead_bits, accepting);
    drain_step(before);
  end;
end;

ruleset committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean do
  rule "edge"
    cheap_allowed(committing, restore, dead_bits, accepting)
    & (!draining | forall m: load_t do !load[m].pending end)
    & edge_allowed(committing, restore, dead_bits, accepting)
  ==>
  var
    l: load_t;
    before: 0..4*ENTRIES;
  begin
    before := work();
    l := 0;
    edge(false, l, committing, restore, dead_bits, accepting);
    drain_step(before);
  end;
end;

-- the core between edges
ruleset line: line_t; mask: store_mask_t do
  rule "store"
    !draining & open & !offer.valid & open_size() < CHECKPOINT_LIMIT
  ==>
  begin
    offer.valid := true;
    offer.line := line;
    offer.mask := mask;
    if reexec.pending then
      fresh := false;
    end;
  end;
end;

ruleset l: load_t; line: line_t; mask: load_mask_t do
  rule "load"
    !draining & open & !load[l].pending
  ==>
  begin
    issue(l, line, mask, false);
    if reexec.pending then
      fresh := false;
    end;
  end;
end;

ruleset l: load_t do
  rule "load executed again"
    reexec.pending & open & fresh & !load[l].pending & !offer.valid
  ==>
  var
    before: 0..4*ENTRIES;
  begin
    before := work();
    issue(l, reexec.line, reexec.mask, true);
    undefine reexec;
    reexec.pending := false;
    undefine fresh;
    drain_step(before);
  end;
end;

rule "checkpoint"
  live < TAGS & !offer.valid & (!draining | (reexec.pending & !(open & fresh)))
==>
begin
  live := live + 1;
  open := true;
  if reexec.pending then
    fresh := true;
  end;
  drain_step(work());
end;

rule "enter runahead"
  !draining & !runahead & open & !offer.valid
==>
begin
  runahead := true;
  runahead_base := newest();
end;

-- from any state the core may stop issuing and bring the queue to rest
rule "drain"
  !draining
==>
begin
  draining := true;
  progressed := false;
end;

startstate
begin
  undefine entry;
  head := 0;
  commit_ptr := 0;
  read_ptr := 0;
  tail := 0;
  drn_valid := false;
  oldest := 0;
  live := 0;
  open := false;
  undefine fresh;
  undefine offer;
  offer.valid := false;
  runahead := false;
  undefine runahead_base;
  draining := false;
  undefine progressed;
  for m: load_t do
    undefine load[m];
    load[m].pending := false;
  end;
  undefine reexec;
  reexec.pending := false;
  undefine selected;
  selected.valid := false;
  for t: tag_t do
    normal_chunks[t] := 0;
    runahead_chunks[t] := 0;
  end;
  waiting := 0;
end;

invariant "every committed chunk waits for the L1D once"
  waiting = commit_ptr - head
  & head <= read_ptr & read_ptr <= commit_ptr & commit_ptr <= tail
  & forall o: index_t do
      (o >= head & o < commit_ptr) -> !entry[o].runahead
    end;

invariant "no live load is behind the head"
  forall m: load_t do
    load[m].pending -> (load[m].age >= head & load[m].age <= tail + (load[m].behind ? 1 : 0))
  end;

-- the work left only drops while draining, so reaching progress from every
-- draining state brings the queue to rest
liveness "the queue can always come to rest with every load complete"
  !draining | progressed
  | (!offer.valid & !reexec.pending & !runahead & head = tail
     & forall m: load_t do !load[m].pending end);
