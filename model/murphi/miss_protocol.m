-- Blantyre-L1D miss entries, evictions and the AXI read and write channels

const
  LINES: 3;
  WAYS: 2;
  MISS_ENTRIES: 2;
  EVICT_SLOTS: 2;
  BEATS: 2;
  VALUES: 2;

  -- rule switches, false gives the earlier rule
  RULE_REFILL_WAITS_FOR_B: true;
  RULE_VALID_CLEARS_AT_CLAIM: true;
  RULE_WRITE_BACK_OPEN_FROM_CLAIM: true;

type
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  MissId: 0..MISS_ENTRIES-1;
  EvictId: 0..EVICT_SLOTS-1;
  BeatCount: 0..BEATS;
  Value: 0..VALUES-1;

  MissState: enum { MISS_IDLE, MISS_WAIT_B, MISS_AR, MISS_R, MISS_FULL };
  EvictState: enum { EVICT_IDLE, EVICT_SEND, EVICT_WAIT_B };

  WayEntry: record
    valid: boolean;
    dirty: boolean;
    line: Line;
    value: Value;
  end;

  MissEntry: record
    state: MissState;
    line: Line;
    victim: Way;
    victim_dirty: boolean;
    victim_pending: boolean;
    beats: BeatCount;
    data: Value;
  end;

  EvictEntry: record
    state: EvictState;
    line: Line;
    value: Value;
    aw_sent: boolean;
    w_beats: BeatCount;
  end;

  SlaveRead: record
    active: boolean;
    line: Line;
    beats: BeatCount;
  end;

  SlaveWrite: record
    aw_seen: boolean;
    line: Line;
    w_beats: BeatCount;
    value: Value;
    committed: boolean;
  end;

var
  ways: array [Way] of WayEntry;
  miss: array [MissId] of MissEntry;
  evict: array [EvictId] of EvictEntry;
  slave_read: array [MissId] of SlaveRead;
  slave_write: array [EvictId] of SlaveWrite;
  memory: array [Line] of Value;
  latest: array [Line] of Value;

-- queries

function claimed(w: Way): boolean;
begin
  return exists m: MissId do miss[m].state != MISS_IDLE & miss[m].victim = w end;
end;

function hit_way(l: Line; w: Way): boolean;
begin
  return ways[w].valid & ways[w].line = l;
end;

function present(l: Line): boolean;
begin
  return exists w: Way do hit_way(l, w) end;
end;

function missing(l: Line): boolean;
begin
  return exists m: MissId do miss[m].state != MISS_IDLE & miss[m].line = l end;
end;

function victim_unread(l: Line): boolean;
begin
  return exists m: MissId do
    miss[m].state != MISS_IDLE & miss[m].victim_pending & ways[miss[m].victim].line = l
  end;
end;

function write_back_open(l: Line): boolean;
begin
  return victim_unread(l)
    | exists e: EvictId do evict[e].state != EVICT_IDLE & evict[e].line = l end;
end;

-- A dirty victim counts as a write-back from its claim, before it has an
-- eviction slot, because its rows may be read after the refill's AR.
function refill_must_wait(l: Line): boolean;
begin
  return (RULE_WRITE_BACK_OPEN_FROM_CLAIM & victim_unread(l))
    | exists e: EvictId do evict[e].state != EVICT_IDLE & evict[e].line = l end;
end;

procedure clear_way(w: Way);
begin
  ways[w].valid := false;
  ways[w].dirty := false;
  undefine ways[w].line;
  undefine ways[w].value;
end;

procedure clear_miss(m: MissId);
begin
  miss[m].state := MISS_IDLE;
  undefine miss[m].line;
  undefine miss[m].victim;
  undefine miss[m].victim_dirty;
  undefine miss[m].victim_pending;
  undefine miss[m].beats;
  undefine miss[m].data;
end;

procedure clear_evict(e: EvictId);
begin
  evict[e].state := EVICT_IDLE;
  undefine evict[e].line;
  undefine evict[e].value;
  undefine evict[e].aw_sent;
  undefine evict[e].w_beats;
end;

procedure clear_slave_read(m: MissId);
begin
  slave_read[m].active := false;
  undefine slave_read[m].line;
  undefine slave_read[m].beats;
end;

procedure clear_slave_write(e: EvictId);
begin
  slave_write[e].aw_seen := false;
  undefine slave_write[e].line;
  slave_write[e].w_beats := 0;
  undefine slave_write[e].value;
  slave_write[e].committed := false;
end;

startstate
begin
  for w: Way do clear_way(w); end;
  for m: MissId do clear_miss(m); clear_slave_read(m); end;
  for e: EvictId do clear_evict(e); clear_slave_write(e); end;
  for l: Line do memory[l] := 0; latest[l] := 0; end;
end;

-- core requests

ruleset l: Line; w: Way do
  rule "load hit"
    hit_way(l, w)
  ==>
  begin
    assert ways[w].value = latest[l] "load hit returns stale data";
  end;

  rule "store hit"
    hit_way(l, w)
  ==>
  begin
    ways[w].value := (ways[w].value + 1) % VALUES;
    ways[w].dirty := true;
    latest[l] := ways[w].value;
  end;
end;

-- A miss takes a free entry and an unclaimed way, an invalid one first.
-- Any valid unclaimed way may be the victim, which covers every LRU state.
ruleset l: Line; m: MissId; w: Way do
  rule "load miss allocates"
    !present(l) & !missing(l) & miss[m].state = MISS_IDLE & !claimed(w)
    & (ways[w].valid -> !exists v: Way do !claimed(v) & !ways[v].valid end)
  ==>
  begin
    miss[m].line := l;
    miss[m].victim := w;
    miss[m].beats := 0;
    miss[m].victim_dirty := ways[w].valid & ways[w].dirty;
    miss[m].victim_pending := miss[m].victim_dirty;
    if RULE_VALID_CLEARS_AT_CLAIM then
      if !miss[m].victim_dirty then
        clear_way(w);
      else
        ways[w].valid := false;
      end;
    end;
    if RULE_REFILL_WAITS_FOR_B & refill_must_wait(l) then
      miss[m].state := MISS_WAIT_B;
    else
      miss[m].state := MISS_AR;
    end;
  end;
end;

-- victim read into an eviction slot

ruleset m: MissId; e: EvictId do
  rule "victim rows read"
    miss[m].state != MISS_IDLE & miss[m].victim_pending & evict[e].state = EVICT_IDLE
  ==>
  begin
    evict[e].state := EVICT_SEND;
    evict[e].line := ways[miss[m].victim].line;
    evict[e].value := ways[miss[m].victim].value;
    evict[e].aw_sent := false;
    evict[e].w_beats := 0;
    miss[m].victim_pending := false;
    clear_way(miss[m].victim);
  end;
end;

-- refill request

ruleset m: MissId do
  rule "B seen, refill may go"
    miss[m].state = MISS_WAIT_B & !refill_must_wait(miss[m].line)
  ==>
  begin
    miss[m].state := MISS_AR;
  end;

  rule "AR"
    miss[m].state = MISS_AR
  ==>
  begin
    assert !slave_read[m].active "AR on an ID with a read in flight";
    slave_read[m].active := true;
    slave_read[m].line := miss[m].line;
    slave_read[m].beats := 0;
    miss[m].state := MISS_R;
  end;

  -- Beats of different IDs interleave freely. Memory is read at each beat,
  -- so a write that commits between beats is seen by the later ones.
  rule "R beat"
    slave_read[m].active
  ==>
  var data: Value;
  begin
    data := memory[slave_read[m].line];
    slave_read[m].beats := slave_read[m].beats + 1;
    if slave_read[m].beats = BEATS then
      clear_slave_read(m);
    end;

    if miss[m].state != MISS_R then
      error "R beat for a miss entry that is not waiting";
    end;
    assert data = latest[miss[m].line] "refill returns stale data";
    if miss[m].beats = 0 then
      miss[m].data := data;
    end;
    miss[m].beats := miss[m].beats + 1;
    if miss[m].beats = BEATS then
      miss[m].state := MISS_FULL;
    end;
  end;

  rule "fill"
    miss[m].state = MISS_FULL & !miss[m].victim_pending
  ==>
  var w: Way;
  begin
    w := miss[m].victim;
    assert !(ways[w].valid & ways[w].dirty) "fill overwrites a dirty line";
    assert !present(miss[m].line) "line filled into a second way";
    ways[w].valid := true;
    ways[w].dirty := false;
    ways[w].line := miss[m].line;
    ways[w].value := miss[m].data;
    clear_miss(m);
  end;
end;

-- write-back, one AW and BEATS W beats, W in AW order

ruleset e: EvictId do
  rule "AW"
    evict[e].state = EVICT_SEND & !evict[e].aw_sent
  ==>
  begin
    assert !slave_write[e].aw_seen "AW on an ID with a write in flight";
    evict[e].aw_sent := true;
    slave_write[e].aw_seen := true;
    slave_write[e].line := evict[e].line;
    if evict[e].w_beats = BEATS then
      evict[e].state := EVICT_WAIT_B;
    end;
  end;

  rule "W beat"
    evict[e].state = EVICT_SEND & evict[e].w_beats < BEATS
    & !exists f: EvictId do f != e & evict[f].state = EVICT_SEND & evict[f].w_beats > 0
                            & evict[f].w_beats < BEATS end
  ==>
  begin
    evict[e].w_beats := evict[e].w_beats + 1;
    slave_write[e].w_beats := slave_write[e].w_beats + 1;
    slave_write[e].value := evict[e].value;
    if evict[e].w_beats = BEATS & evict[e].aw_sent then
      evict[e].state := EVICT_WAIT_B;
    end;
  end;

  rule "slave commits write"
    slave_write[e].aw_seen & slave_write[e].w_beats = BEATS & !slave_write[e].committed
  ==>
  begin
    memory[slave_write[e].line] := slave_write[e].value;
    slave_write[e].committed := true;
  end;

  rule "B"
    slave_write[e].committed
  ==>
  begin
    clear_slave_write(e);
    if evict[e].state != EVICT_WAIT_B then
      error "B for an eviction that is not waiting";
    end;
    clear_evict(e);
  end;
end;

-- checks

invariant "one line in at most one way"
  forall v: Way do forall w: Way do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].line != ways[w].line
  end end;

invariant "one miss entry per line"
  forall m: MissId do forall n: MissId do
    (m != n & miss[m].state != MISS_IDLE & miss[n].state != MISS_IDLE) -> miss[m].line != miss[n].line
  end end;

invariant "no refill while its own write-back waits for B"
  forall m: MissId do
    (miss[m].state = MISS_R | miss[m].state = MISS_FULL) -> !write_back_open(miss[m].line)
  end;

invariant "clean line matches memory"
  forall w: Way do
    (ways[w].valid & !ways[w].dirty) -> memory[ways[w].line] = ways[w].value
  end;

invariant "memory holds the last store once no copy is newer"
  forall l: Line do
    (!(exists w: Way do ways[w].valid & ways[w].line = l & ways[w].dirty end)
     & !write_back_open(l))
    -> memory[l] = latest[l]
  end;

liveness "miss path drains"
  forall m: MissId do miss[m].state = MISS_IDLE end
  & forall e: EvictId do evict[e].state = EVICT_IDLE end;
