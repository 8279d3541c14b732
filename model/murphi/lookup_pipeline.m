-- Blantyre-L1D lookup pipeline S1 to S3 with the store buffer and miss entries, one rule per clock

const
  LINES: 3;
  WAYS: 2;
  SB_ENTRIES: 3;
  MISS_ENTRIES: 2;
  LOAD_SLOTS: 2;
  REQUESTS: 3;
  WINDOW: 2;

  -- rule switches, false gives the earlier or a looser rule
  RULE_CLAIM: true;
  RULE_LOAD_RECORD: true;
  RULE_INHERIT_BYTES: true;
  RULE_LOCK_WAITS: true;
  RULE_PIN: true;
  RULE_DRAIN_CLOSES: true;
  -- S1 order: 0 replays first, 1 a new request first when it can be admitted, 2 a new request first
  REPLAY_ORDER: 0;
  RULE_ADMIT_OWN_ENTRY: true;

  -- only line 0 carries data, lines 1 and 2 only take ways, entries and miss entries
  DATA_LINE: 0;
  NO_WAY: WAYS;
  NO_ENTRY: SB_ENTRIES;

type
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  WayOrNone: 0..WAYS;
  Entry: 0..SB_ENTRIES-1;
  EntryOrNone: 0..SB_ENTRIES;
  MissId: 0..MISS_ENTRIES-1;
  Slot: 0..LOAD_SLOTS-1;
  Byte: 0..1;
  Bit: 0..1;
  Row: array [Byte] of Bit;
  Mask: array [Byte] of boolean;
  Offer: 0..11;
  Left: 0..WINDOW;

  Kind: enum { NONE, LOAD, STORE, REPLAY };

  Stage: record
    kind: Kind;
    line: Line;
    mask: Mask;
    value: Bit;
    expect: Row;
    miss: MissId;
    slot: Slot;
    tag_way: WayOrNone;
    valid_seen: boolean;
    dirty_seen: array [Way] of boolean;
    data: Row;
  end;

  EntryState: enum { E_FREE, E_ACTIVE, E_WAITING, E_DRAINED };

  BufferEntry: record
    state: EntryState;
    line: Line;
    way: Way;
    miss: MissId;
    row: Row;
    mask: Mask;
    open: boolean;
    left: Left;
    older: array [MissId] of array [Slot] of boolean;
  end;

  MissState: enum { M_FREE, M_WAIT, M_READY, M_LOCK, M_ROW, M_TAG, M_REPLAY };
  VictimState: enum { V_DRAIN, V_READ, V_DONE };

  LoadSlot: record
    valid: boolean;
    issued: boolean;
    expect: Row;
  end;

  MissEntry: record
    state: MissState;
    line: Line;
    victim: Way;
    victim_state: VictimState;
    stored: boolean;
    fill: Row;
    slots: array [Slot] of LoadSlot;
  end;

var
  tag: array [Way] of Line;
  valid: array [Way] of boolean;
  dirty: array [Way] of boolean;
  data: array [Way] of Row;
  memory: Row;
  latest: Row;

  s1: Stage;
  s2: Stage;
  s3: Stage;
  sb: array [Entry] of BufferEntry;
  miss: array [MissId] of MissEntry;
  budget: 0..REQUESTS;

-- clearing

procedure clear_stage(var s: Stage);
begin
  s.kind := NONE;
  undefine s.line;
  undefine s.mask;
  undefine s.value;
  undefine s.expect;
  undefine s.miss;
  undefine s.slot;
  undefine s.tag_way;
  undefine s.valid_seen;
  undefine s.dirty_seen;
  undefine s.data;
end;

procedure clear_entry(var e: BufferEntry);
begin
  e.state := E_FREE;
  undefine e.line;
  undefine e.way;
  undefine e.miss;
  undefine e.row;
  undefine e.mask;
  undefine e.open;
  undefine e.left;
  for m: MissId do for s: Slot do e.older[m][s] := false; end; end;
end;

procedure clear_slot(var s: LoadSlot);
begin
  s.valid := false;
  undefine s.issued;
  undefine s.expect;
end;

procedure clear_miss(m: MissId);
begin
  miss[m].state := M_FREE;
  undefine miss[m].line;
  undefine miss[m].victim;
  undefine miss[m].victim_state;
  undefine miss[m].stored;
  undefine miss[m].fill;
  for s: Slot do clear_slot(miss[m].slots[s]); end;
end;

-- queries

function merge(base: Row; mask: Mask; value: Bit): Row;
var r: Row;
begin
  for b: Byte do
    if mask[b] then r[b] := value; else r[b] := base[b]; end;
  end;
  return r;
end;

function full_mask(mask: Mask): boolean;
begin
  return forall b: Byte do mask[b] end;
end;

function claimed(w: Way): boolean;
begin
  return exists m: MissId do
    miss[m].state != M_FREE & miss[m].state != M_REPLAY & miss[m].victim = w
  end;
end;

function pinned(w: Way): boolean;
begin
  return RULE_PIN & exists m: MissId do miss[m].state = M_REPLAY & miss[m].victim = w end;
end;

function set_locked(): boolean;
begin
  return exists m: MissId do
    miss[m].state = M_LOCK | miss[m].state = M_ROW | miss[m].state = M_TAG
  end;
end;

function entries_in_use(): 0..SB_ENTRIES;
var n: 0..SB_ENTRIES;
begin
  n := 0;
  for i: Entry do if sb[i].state != E_FREE then n := n + 1; end; end;
  return n;
end;

function joinable(m: MissId; l: Line): boolean;
begin
  if miss[m].state = M_FREE then return false; end;
  if miss[m].line != l then return false; end;
  if RULE_LOCK_WAITS then
    return miss[m].state = M_WAIT | miss[m].state = M_READY | miss[m].state = M_LOCK;
  end;
  return true;
end;

function free_slots(m: MissId): 0..LOAD_SLOTS;
var n: 0..LOAD_SLOTS;
begin
  n := 0;
  for s: Slot do if !miss[m].slots[s].valid then n := n + 1; end; end;
  return n;
end;

function visible(i: Entry): boolean;
begin
  return sb[i].state = E_ACTIVE | sb[i].state = E_DRAINED;
end;

-- A victim is an open write-back of its line from its claim until its rows
-- have been read, so a refill of that line waits.
function write_back_open(l: Line): boolean;
begin
  return exists m: MissId do
    miss[m].state != M_FREE & miss[m].state != M_REPLAY
    & miss[m].victim_state != V_DONE & tag[miss[m].victim] = l
  end;
end;

-- Entries for one row drain in age order. A waiting load holds back the
-- entries of its row that are younger than its miss.
function drain_ready(i: Entry): boolean;
begin
  if sb[i].state != E_ACTIVE then return false; end;
  for j: Entry do
    if j < i & sb[j].line = sb[i].line & (sb[j].state = E_ACTIVE | sb[j].state = E_WAITING) then
      return false;
    end;
  end;
  if RULE_LOAD_RECORD then
    for m: MissId do
      for s: Slot do
        if miss[m].state != M_FREE & miss[m].line = sb[i].line & miss[m].slots[s].valid
           & !sb[i].older[m][s] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function oldest_ready(): EntryOrNone;
begin
  for i: Entry do if drain_ready(i) then return i; end; end;
  return NO_ENTRY;
end;

function victim_needs_drain(): boolean;
begin
  return exists m: MissId do
    miss[m].state != M_FREE & miss[m].victim_state = V_DRAIN
    & exists i: Entry do
        sb[i].state = E_ACTIVE & sb[i].way = miss[m].victim & sb[i].line = tag[miss[m].victim]
      end
  end;
end;

function needs_data_read(s: Stage): boolean;
begin
  if s.kind = LOAD | s.kind = REPLAY then return true; end;
  return s.kind = STORE & s.line = DATA_LINE & !full_mask(s.mask);
end;

function free_ways(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: Way do if !claimed(w) & !pinned(w) then n := n + 1; end; end;
  return n;
end;

function free_miss_entries(): 0..MISS_ENTRIES;
var n: 0..MISS_ENTRIES;
begin
  n := 0;
  for m: MissId do if miss[m].state = M_FREE then n := n + 1; end; end;
  return n;
end;

-- S1 admission counts what the requests in S2 and S3 may still take.
function admit(r: Stage): boolean;
var ahead: 0..2; stores_ahead: 0..2; loads_same: 0..2; allocate: boolean;
begin
  if r.kind = REPLAY then return true; end;
  ahead := 0;
  stores_ahead := 0;
  loads_same := 0;
  if s2.kind = LOAD | s2.kind = STORE then ahead := ahead + 1; end;
  if s3.kind = LOAD | s3.kind = STORE then ahead := ahead + 1; end;
  if s2.kind = STORE then stores_ahead := stores_ahead + 1; end;
  if s3.kind = STORE then stores_ahead := stores_ahead + 1; end;
  if s2.kind = LOAD & s2.line = r.line then loads_same := loads_same + 1; end;
  if s3.kind = LOAD & s3.line = r.line then loads_same := loads_same + 1; end;

  if r.kind = STORE & SB_ENTRIES - entries_in_use() <= stores_ahead then
    return false;
  end;

  -- a miss must join the line's own miss entry when there is one
  if !RULE_ADMIT_OWN_ENTRY then
    return (exists m: MissId do joinable(m, r.line) & (r.kind = STORE | free_slots(m) > loads_same) end)
      | (free_miss_entries() > ahead & free_ways() > ahead);
  end;
  if exists m: MissId do joinable(m, r.line) end then
    return exists m: MissId do
      joinable(m, r.line) & (r.kind = STORE | free_slots(m) > loads_same)
    end;
  end;
  allocate := free_miss_entries() > ahead & free_ways() > ahead;
  return allocate & (r.kind = STORE | LOAD_SLOTS > loads_same);
end;

-- store buffer forwarding, youngest visible entry for the line

procedure forward(l: Line; use_record: boolean; m: MissId; s: Slot; var found: boolean; var row: Row);
begin
  found := false;
  for i: Entry do
    if visible(i) & sb[i].line = l & (!use_record | sb[i].older[m][s]) then
      found := true;
      row := sb[i].row;
    end;
  end;
end;

procedure append_entry(e: BufferEntry);
var placed: boolean;
begin
  placed := false;
  for i: Entry do
    if !placed & sb[i].state = E_FREE then
      sb[i] := e;
      placed := true;
    end;
  end;
  if !placed then error "store finds no store buffer entry"; end;
end;

procedure compact();
begin
  for k: Entry do
    for i: Entry do
      if i < SB_ENTRIES - 1 then
        if sb[i].state = E_FREE & sb[i + 1].state != E_FREE then
          sb[i] := sb[i + 1];
          clear_entry(sb[i + 1]);
        end;
      end;
    end;
  end;
end;

-- miss entry allocation or join at S3, returns the entry

procedure take_miss(l: Line; pick: Way; var m_out: MissId);
var found: boolean; w: WayOrNone; any_invalid: boolean;
begin
  found := false;
  for m: MissId do
    if !found & joinable(m, l) then
      m_out := m;
      found := true;
    end;
  end;
  if found then return; end;

  for m: MissId do
    if !found & miss[m].state = M_FREE then
      m_out := m;
      found := true;
    end;
  end;
  if !found then error "miss finds no free miss entry"; end;

  -- invalid unclaimed way first, else any unclaimed unpinned way (covers every LRU state)
  w := NO_WAY;
  for v: Way do
    if w = NO_WAY & !claimed(v) & !pinned(v) & !valid[v] then w := v; end;
  end;
  if w = NO_WAY then
    if !claimed(pick) & !pinned(pick) then
      w := pick;
    else
      for v: Way do
        if w = NO_WAY & !claimed(v) & !pinned(v) then w := v; end;
      end;
    end;
  end;
  if w = NO_WAY then error "miss finds no way to claim"; end;

  miss[m_out].state := M_WAIT;
  miss[m_out].stored := false;
  miss[m_out].line := l;
  miss[m_out].victim := w;
  if isundefined(tag[w]) then
    miss[m_out].victim_state := V_DONE;
  elsif RULE_CLAIM then
    miss[m_out].victim_state := V_DRAIN;
    valid[w] := false;
  elsif valid[w] & s3.dirty_seen[w] then
    miss[m_out].victim_state := V_READ;
  else
    miss[m_out].victim_state := V_DONE;
  end;
end;

-- S3: compare, forwarding, store buffer entry, miss entry

procedure stage3(pick: Way; draining: EntryOrNone);
var
  hit: boolean;
  w: Way;
  found: boolean;
  row: Row;
  m: MissId;
  target: EntryOrNone;
  e: BufferEntry;
  placed: boolean;
begin
  if s3.kind = NONE then return; end;

  hit := false;
  if s3.tag_way != NO_WAY then
    w := s3.tag_way;
    hit := s3.valid_seen & (!RULE_CLAIM | !claimed(w));
  end;

  -- loads
  if s3.kind = LOAD & hit then
    if s3.line = DATA_LINE then
      forward(s3.line, false, 0, 0, found, row);
      if !found then row := s3.data; end;
      assert row = s3.expect "load hit returns a value other than the latest older store";
    end;
  elsif s3.kind = LOAD then
    take_miss(s3.line, pick, m);
    placed := false;
    for s: Slot do
      if !placed & !miss[m].slots[s].valid then
        placed := true;
        miss[m].slots[s].valid := true;
        miss[m].slots[s].issued := false;
        if s3.line = DATA_LINE then miss[m].slots[s].expect := s3.expect; end;
        if RULE_LOAD_RECORD then
          for i: Entry do
            sb[i].older[m][s] := sb[i].state != E_FREE;
            if sb[i].state != E_FREE & sb[i].line = s3.line then sb[i].open := false; end;
          end;
        end;
      end;
    end;
    if !placed then error "load miss finds no load slot"; end;

  -- replays
  elsif s3.kind = REPLAY then
    if !hit then error "replayed load misses"; end;
    if s3.line = DATA_LINE then
      forward(s3.line, RULE_LOAD_RECORD, s3.miss, s3.slot, found, row);
      if !found then row := s3.data; end;
      assert row = miss[s3.miss].slots[s3.slot].expect "replayed load returns a value other than the latest older store";
    end;
    clear_slot(miss[s3.miss].slots[s3.slot]);
    for i: Entry do sb[i].older[s3.miss][s3.slot] := false; end;
    if free_slots(s3.miss) = LOAD_SLOTS then clear_miss(s3.miss); end;

  -- stores that hit
  elsif s3.kind = STORE & hit then
    dirty[w] := true;
    target := NO_ENTRY;
    found := false;
    for i: Entry do
      if visible(i) & sb[i].line = s3.line then
        target := i;
        if s3.line = DATA_LINE then row := sb[i].row; found := true; end;
      end;
    end;
    if s3.line = DATA_LINE & !found then
      if full_mask(s3.mask) then
        for b: Byte do row[b] := s3.value; end;
      else
        row := s3.data;
      end;
    end;
    if s3.line = DATA_LINE then row := merge(row, s3.mask, s3.value); end;

    -- An entry chosen for a drain in this cycle takes no merge, because its row is
    -- already on the macro inputs.
    if target != NO_ENTRY then
      if !(sb[target].state = E_ACTIVE & sb[target].open
           & (!RULE_DRAIN_CLOSES | target != draining)) then
        target := NO_ENTRY;
      end;
    end;
    if target != NO_ENTRY then
      if s3.line = DATA_LINE then sb[target].row := row; end;
    else
      clear_entry(e);
      e.state := E_ACTIVE;
      e.line := s3.line;
      e.way := w;
      e.open := true;
      if s3.line = DATA_LINE then e.row := row; end;
      append_entry(e);
    end;

  -- stores that miss wait for the fill with their bytes
  else
    take_miss(s3.line, pick, m);
    miss[m].stored := true;
    target := NO_ENTRY;
    for i: Entry do
      if sb[i].state = E_WAITING & sb[i].line = s3.line then target := i; end;
    end;
    if target != NO_ENTRY & sb[target].open & sb[target].miss = m then
      if s3.line = DATA_LINE then
        sb[target].row := merge(sb[target].row, s3.mask, s3.value);
        for b: Byte do sb[target].mask[b] := sb[target].mask[b] | s3.mask[b]; end;
      end;
    else
      clear_entry(e);
      e.state := E_WAITING;
      e.line := s3.line;
      e.miss := m;
      e.open := true;
      if s3.line = DATA_LINE then
        if RULE_INHERIT_BYTES & target != NO_ENTRY then
          e.row := sb[target].row;
          e.mask := sb[target].mask;
        else
          for b: Byte do e.row[b] := 0; e.mask[b] := false; end;
        end;
        e.row := merge(e.row, s3.mask, s3.value);
        for b: Byte do e.mask[b] := e.mask[b] | s3.mask[b]; end;
      end;
      append_entry(e);
    end;
  end;
end;

-- start states: any two distinct lines or nothing in the two ways, line 0 clean or dirty

ruleset first: 0..LINES; second: 0..LINES; first_dirty: boolean; second_dirty: boolean do
  startstate "warm cache"
  begin
    undefine tag;
    for b: Byte do memory[b] := 0; latest[b] := 0; end;
    undefine data;
    for w: Way do valid[w] := false; dirty[w] := false; end;

    if first != LINES then
      tag[0] := first;
      valid[0] := true;
      dirty[0] := first_dirty;
      if first = DATA_LINE then
        for b: Byte do data[0][b] := 0; end;
        if first_dirty then for b: Byte do data[0][b] := 1; latest[b] := 1; end; end;
      end;
    end;
    if second != LINES & second != first then
      tag[1] := second;
      valid[1] := true;
      dirty[1] := second_dirty;
      if second = DATA_LINE then
        for b: Byte do data[1][b] := 0; end;
        if second_dirty then for b: Byte do data[1][b] := 1; latest[b] := 1; end; end;
      end;
    end;

    clear_stage(s1);
    clear_stage(s2);
    clear_stage(s3);
    for i: Entry do clear_entry(sb[i]); end;
    for m: MissId do clear_miss(m); end;
    budget := REQUESTS;
  end;
end;

-- one clock edge

ruleset offer: Offer; arrive: 0..MISS_ENTRIES; pick: Way do
  rule "clock"
    (offer = 0 | budget > 0)
    & (arrive = 0 | miss[arrive - 1].state = M_WAIT)
    & (pick = 0 | s3.kind = LOAD | s3.kind = STORE)
  ==>
  var
    next2: Stage;
    next3: Stage;
    candidate: Stage;
    from_replay: boolean;
    replay_miss: MissId;
    replay_slot: Slot;
    data_busy: boolean;
    tag_busy: boolean;
    admitted: boolean;
    drain: EntryOrNone;
    drain_row: Row;
    filler: MissId;
    filling: boolean;
    reader: MissId;
    reading: boolean;
    incoming: Stage;
    l: Line;
    owner: Line;
    owner_known: boolean;
    started: boolean;
  begin
    -- data and tag macro slots of S1
    data_busy := false;
    tag_busy := false;
    filling := false;
    for m: MissId do
      if !filling & (miss[m].state = M_ROW | miss[m].state = M_TAG) then
        filler := m;
        filling := true;
      end;
    end;
    if filling then
      if miss[filler].state = M_ROW then data_busy := true; else tag_busy := true; end;
    end;

    reading := false;
    if !data_busy then
      for m: MissId do
        if !reading & miss[m].state != M_FREE & miss[m].victim_state = V_READ then
          reader := m;
          reading := true;
        end;
      end;
      if reading then data_busy := true; end;
    end;

    drain := NO_ENTRY;
    if !data_busy & (entries_in_use() = SB_ENTRIES | victim_needs_drain()) then
      drain := oldest_ready();
      if drain != NO_ENTRY then data_busy := true; end;
    end;

    -- S1 candidate, a replay first
    from_replay := false;
    for m: MissId do
      for s: Slot do
        if !from_replay & miss[m].state = M_REPLAY & miss[m].slots[s].valid & !miss[m].slots[s].issued then
          from_replay := true;
          replay_miss := m;
          replay_slot := s;
        end;
      end;
    end;
    clear_stage(candidate);
    if from_replay & REPLAY_ORDER != 0 & s1.kind != NONE then
      if REPLAY_ORDER = 2 | admit(s1) then from_replay := false; end;
    end;
    if from_replay then
      candidate.kind := REPLAY;
      candidate.line := miss[replay_miss].line;
      candidate.miss := replay_miss;
      candidate.slot := replay_slot;
    elsif s1.kind != NONE then
      candidate := s1;
    end;

    admitted := false;
    if candidate.kind != NONE & !set_locked() & !tag_busy
       & !(needs_data_read(candidate) & data_busy) & admit(candidate) then
      admitted := true;
      if needs_data_read(candidate) then data_busy := true; end;
    end;

    if drain = NO_ENTRY & !data_busy then
      drain := oldest_ready();
    end;
    if drain != NO_ENTRY then
      if sb[drain].line = DATA_LINE then drain_row := sb[drain].row; end;
    end;

    -- S2 takes the macro outputs of S1, S3 the valid and dirty flops
    clear_stage(next2);
    if admitted then
      next2 := candidate;
      next2.tag_way := NO_WAY;
      for w: Way do
        if !isundefined(tag[w]) then
          if tag[w] = candidate.line then next2.tag_way := w; end;
        end;
      end;
      if next2.tag_way != NO_WAY & candidate.line = DATA_LINE & needs_data_read(candidate) then
        next2.data := data[next2.tag_way];
      end;
      if from_replay then miss[replay_miss].slots[replay_slot].issued := true; end;
    end;

    next3 := s2;
    if s2.kind != NONE & s2.tag_way != NO_WAY then
      next3.valid_seen := valid[s2.tag_way];
    end;
    if s2.kind != NONE & !RULE_CLAIM then
      next3.dirty_seen := dirty;
    end;

    -- S3
    stage3(pick, drain);

    -- drain write
    if drain != NO_ENTRY then
      owner_known := false;
      for m: MissId do
        if miss[m].state = M_TAG & miss[m].victim = sb[drain].way then
          owner := miss[m].line;
          owner_known := true;
        end;
      end;
      if !owner_known & !isundefined(tag[sb[drain].way]) then
        owner := tag[sb[drain].way];
        owner_known := true;
      end;
      assert owner_known & owner = sb[drain].line "drain into a way that no longer holds its line";
      if sb[drain].line = DATA_LINE then data[sb[drain].way] := drain_row; end;
      sb[drain].state := E_DRAINED;
      sb[drain].open := false;
      sb[drain].left := WINDOW;
    end;

    -- victim row read, written back at once (the AXI side is in the protocol model)
    if reading then
      l := tag[miss[reader].victim];
      if dirty[miss[reader].victim] & l = DATA_LINE then
        memory := data[miss[reader].victim];
      end;
      dirty[miss[reader].victim] := false;
      valid[miss[reader].victim] := false;
      undefine tag[miss[reader].victim];
      undefine data[miss[reader].victim];
      miss[reader].victim_state := V_DONE;
    end;

    -- fill engine, row write then tag write
    if filling then
      if miss[filler].state = M_ROW then
        if miss[filler].line = DATA_LINE then
          data[miss[filler].victim] := miss[filler].fill;
        else
          undefine data[miss[filler].victim];
        end;
        for i: Entry do
          if sb[i].state = E_WAITING & sb[i].miss = filler then
            sb[i].state := E_ACTIVE;
            sb[i].way := miss[filler].victim;
            if sb[i].line = DATA_LINE then
              for b: Byte do
                if !sb[i].mask[b] then sb[i].row[b] := miss[filler].fill[b]; end;
              end;
            end;
            undefine sb[i].mask;
            undefine sb[i].miss;
          end;
        end;
        miss[filler].state := M_TAG;
      else
        assert !(valid[miss[filler].victim] & dirty[miss[filler].victim]) "fill overwrites a dirty line";
        tag[miss[filler].victim] := miss[filler].line;
        valid[miss[filler].victim] := true;
        dirty[miss[filler].victim] := miss[filler].stored;
        undefine miss[filler].fill;
        if exists s: Slot do miss[filler].slots[s].valid end then
          miss[filler].state := M_REPLAY;
          miss[filler].victim_state := V_DONE;
        else
          clear_miss(filler);
        end;
      end;
    end;

    -- victims wait until their store buffer entries have drained
    for m: MissId do
      if miss[m].state != M_FREE & miss[m].victim_state = V_DRAIN then
        if !exists i: Entry do
             sb[i].state = E_ACTIVE & sb[i].way = miss[m].victim & sb[i].line = tag[miss[m].victim]
           end then
          if dirty[miss[m].victim] then
            miss[m].victim_state := V_READ;
          else
            miss[m].victim_state := V_DONE;
            undefine tag[miss[m].victim];
            undefine data[miss[m].victim];
          end;
        end;
      end;
    end;

    -- refill data in, once no write-back of the line is open
    if arrive != 0 then
      if miss[arrive - 1].state = M_WAIT & !write_back_open(miss[arrive - 1].line) then
        miss[arrive - 1].state := M_READY;
        if miss[arrive - 1].line = DATA_LINE then miss[arrive - 1].fill := memory; end;
      end;
    end;

    -- one line at a time: lock the set, then write once S2 and S3 are empty
    for m: MissId do
      if miss[m].state = M_LOCK & s2.kind = NONE & s3.kind = NONE then
        miss[m].state := M_ROW;
      end;
    end;
    started := false;
    if !set_locked() then
      for m: MissId do
        if !started & miss[m].state = M_READY & miss[m].victim_state = V_DONE then
          started := true;
          if RULE_LOCK_WAITS then miss[m].state := M_LOCK; else miss[m].state := M_ROW; end;
        end;
      end;
    end;

    -- drained entries stay visible for WINDOW cycles
    for i: Entry do
      if sb[i].state = E_DRAINED & i != drain then
        if sb[i].left <= 1 then
          clear_entry(sb[i]);
        else
          sb[i].left := sb[i].left - 1;
        end;
      end;
    end;
    if drain != NO_ENTRY & WINDOW = 0 then clear_entry(sb[drain]); end;
    compact();

    -- pipeline registers and the port
    s3 := next3;
    s2 := next2;
    if admitted & !from_replay then clear_stage(s1); end;

    if s1.kind = NONE & offer != 0 & budget > 0 then
      clear_stage(incoming);
      if offer <= 3 then
        incoming.kind := LOAD;
        incoming.line := offer - 1;
        if incoming.line = DATA_LINE then incoming.expect := latest; end;
      elsif offer <= 5 then
        incoming.kind := STORE;
        incoming.line := offer - 3;
      else
        incoming.kind := STORE;
        incoming.line := DATA_LINE;
        incoming.value := (offer - 6) % 2;
        incoming.mask[0] := (offer - 6) / 2 != 1;
        incoming.mask[1] := (offer - 6) / 2 != 0;
        latest := merge(latest, incoming.mask, incoming.value);
      end;
      s1 := incoming;
      budget := budget - 1;
    end;
  end;
end;

-- checks

function quiet(): boolean;
begin
  return s1.kind = NONE & s2.kind = NONE & s3.kind = NONE
    & (forall i: Entry do sb[i].state = E_FREE end)
    & (forall m: MissId do miss[m].state = M_FREE end);
end;

invariant "one line in at most one way"
  forall v: Way do forall w: Way do
    (v != w & valid[v] & valid[w]) -> tag[v] != tag[w]
  end end;

invariant "a missing line is not valid in any way"
  forall m: MissId do forall w: Way do
    (miss[m].state = M_WAIT | miss[m].state = M_READY | miss[m].state = M_LOCK)
    -> !(valid[w] & tag[w] = miss[m].line)
  end end;

invariant "a waiting store has a fill to come"
  forall i: Entry do
    sb[i].state = E_WAITING
    -> (miss[sb[i].miss].state = M_WAIT | miss[sb[i].miss].state = M_READY
        | miss[sb[i].miss].state = M_LOCK | miss[sb[i].miss].state = M_ROW)
  end;

invariant "no acknowledged store is lost"
  quiet() ->
    ((exists w: Way do valid[w] & tag[w] = DATA_LINE & data[w] = latest end)
     | (!(exists w: Way do valid[w] & tag[w] = DATA_LINE end) & memory = latest));

liveness "pipeline and miss path drain"
  quiet();
