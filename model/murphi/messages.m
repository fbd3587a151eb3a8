-- L2 slice message model

const
  WAYS: 2;
  ADDRS: 3;
  ENTRIES: 2;
  ROWS: 2;
  QUEUE: 1;
  VALUES: 2;

  -- Without the repartition all lines belong to instance 0. With it, the
  -- last line belongs to instance 1, which gets way 1 after the walk.
  REPARTITION: false;

  -- Each switch is true for a rule of the design. Setting one to false drops
  -- the rule, and the checker then finds its counterexample. The rows rule
  -- needs ADDRS = 4 and stuttering deadlock detection to show it.
  VICTIM_BLOCKS_AT_ALLOC: true;
  ROWS_TAKEN_TOGETHER: true;
  WRITE_WAITS_FOR_READER: true;
  FLUSH_RESERVES_WAY: true;

type
  Way: 0..WAYS-1;
  Addr: 0..ADDRS-1;
  Inst: 0..1;
  Entry: scalarset(ENTRIES);
  Slot: 0..QUEUE-1;
  Value: 0..VALUES-1;
  Mask: array [Way] of boolean;

  Op: enum { Read, Write };

  Request: record
    op: Op;
    addr: Addr;
    expect: Value;
  end;

  Tag: record
    valid: boolean;
    addr: Addr;
    dirty: boolean;
  end;

  Kind: enum { Miss, Flush };
  VictimState: enum { NoVictim, NeedsRow, Reserved, InRow, Sent };

  Flight: record
    active: boolean;
    kind: Kind;
    addr: Addr;
    way: Way;
    victim: VictimState;
    victim_addr: Addr;
    victim_value: Value;
    read_sent: boolean;
    filled: boolean;
    parked: boolean;
    park_count: Value;
    waiter: boolean;
    waiter_expect: Value;
  end;

  WalkState: enum { WalkIdle, Draining, Walking, WalkDone };

var
  tags: array [Way] of Tag;
  data: array [Way] of Value;
  flight: array [Entry] of Flight;

  queue: array [Slot] of Request;
  queued: 0..QUEUE;
  rd_channel: array [Entry] of boolean;
  memory: array [Addr] of Value;
  latest: array [Addr] of Value;

  hit_mask: array [Inst] of Mask;
  fill_mask: array [Inst] of Mask;
  walk: WalkState;
  configured: boolean;

-- Helpers

function owner(a: Addr): Inst;
begin
  if REPARTITION & a = ADDRS - 1 then
    return 1;
  end;
  return 0;
end;

function rows_used(): 0..2*ENTRIES;
var count: 0..2*ENTRIES;
begin
  count := 0;
  for e: Entry do
    if flight[e].active then
      if flight[e].victim = Reserved | flight[e].victim = InRow then
        count := count + 1;
      end;
      if flight[e].parked then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function victim_blocks(e: Entry; a: Addr): boolean;
begin
  if !flight[e].active then
    return false;
  end;
  switch flight[e].victim
  case NeedsRow, Reserved:
    return VICTIM_BLOCKS_AT_ALLOC & flight[e].victim_addr = a;
  case InRow:
    return flight[e].victim_addr = a;
  else
    return false;
  end;
end;

function miss_entry(e: Entry; a: Addr): boolean;
begin
  return flight[e].active & flight[e].kind = Miss & flight[e].addr = a;
end;

function in_flight(a: Addr): boolean;
begin
  return exists e: Entry do miss_entry(e, a) end;
end;

function must_retry(a: Addr): boolean;
begin
  return exists e: Entry do
    victim_blocks(e, a) | (miss_entry(e, a) & flight[e].filled)
  end;
end;

function hit_in(w: Way; i: Inst; a: Addr): boolean;
begin
  return tags[w].valid & tags[w].addr = a & hit_mask[i][w];
end;

function has_hit(i: Inst; a: Addr): boolean;
begin
  return exists w: Way do hit_in(w, i, a) end;
end;

function way_reserved(w: Way): boolean;
begin
  return exists e: Entry do
    flight[e].active & flight[e].way = w & (flight[e].kind = Miss | FLUSH_RESERVES_WAY)
  end;
end;

function free_entry(): boolean;
begin
  return exists e: Entry do !flight[e].active end;
end;

function first_free_entry(): Entry;
begin
  for e: Entry do
    if !flight[e].active then
      return e;
    end;
  end;
  error "no free entry";
end;

procedure clear_entry(e: Entry);
begin
  undefine flight[e];
  flight[e].active := false;
end;

procedure clear_tag(w: Way);
begin
  undefine tags[w];
  tags[w].valid := false;
end;

procedure pop_request();
begin
  for s: Slot do
    if s < QUEUE - 1 then
      queue[s] := queue[s + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
end;

startstate "reset"
begin
  for w: Way do
    clear_tag(w);
    data[w] := 0;
  end;
  for e: Entry do
    clear_entry(e);
    rd_channel[e] := false;
  end;
  undefine queue;
  queued := 0;
  for a: Addr do
    memory[a] := 0;
    latest[a] := 0;
  end;
  for w: Way do
    hit_mask[0][w] := true;
    fill_mask[0][w] := true;
    hit_mask[1][w] := false;
    fill_mask[1][w] := false;
  end;
  walk := WalkIdle;
  configured := false;
end;

-- Crossbar requests

ruleset op: Op; a: Addr do
  rule "request accepted"
    queued < QUEUE
  ==>
  begin
    queue[queued].op := op;
    queue[queued].addr := a;
    if op = Read then
      queue[queued].expect := latest[a];
    else
      latest[a] := (latest[a] + 1) % VALUES;
    end;
    queued := queued + 1;
  end;
end;

-- Lookup verdicts

rule "lookup hits"
  queued > 0
  & !must_retry(queue[0].addr)
  & !in_flight(queue[0].addr)
  & has_hit(owner(queue[0].addr), queue[0].addr)
==>
var a: Addr;
begin
  a := queue[0].addr;
  for w: Way do
    if hit_in(w, owner(a), a) then
      if queue[0].op = Read then
        assert data[w] = queue[0].expect "read hit returns stale data";
      else
        data[w] := (data[w] + 1) % VALUES;
        tags[w].dirty := true;
      end;
    end;
  end;
  pop_request();
end;

rule "lookup joins a miss in flight"
  queued > 0
  & !must_retry(queue[0].addr)
  & in_flight(queue[0].addr)
==>
var a: Addr;
begin
  a := queue[0].addr;
  for e: Entry do
    if miss_entry(e, a) then
      if queue[0].op = Read then
        -- Retry when the waiter slot is taken
        if flight[e].waiter then
          return;
        end;
        flight[e].waiter := true;
        flight[e].waiter_expect := queue[0].expect;
      else
        -- The fill is merged with the parked data before the read is
        -- replayed, so the read would see this younger write.
        if WRITE_WAITS_FOR_READER & flight[e].waiter then
          return;
        end;
        if !flight[e].parked then
          if rows_used() = ROWS then
            return;
          end;
          flight[e].parked := true;
          flight[e].park_count := 0;
        end;
        flight[e].park_count := (flight[e].park_count + 1) % VALUES;
        tags[flight[e].way].dirty := true;
      end;
    end;
  end;
  pop_request();
end;

rule "lookup misses without fill ways"
  queued > 0
  & !must_retry(queue[0].addr)
  & !in_flight(queue[0].addr)
  & !has_hit(owner(queue[0].addr), queue[0].addr)
  & !(exists w: Way do fill_mask[owner(queue[0].addr)][w] end)
==>
var a: Addr;
begin
  -- Take a dropped write out of the expected values
  a := queue[0].addr;
  if queue[0].op = Write then
    latest[a] := (latest[a] + VALUES - 1) % VALUES;
    for s: Slot do
      if s > 0 & s < queued & queue[s].op = Read & queue[s].addr = a then
        queue[s].expect := (queue[s].expect + VALUES - 1) % VALUES;
      end;
    end;
  end;
  pop_request();
end;

ruleset w: Way do
  rule "lookup misses and allocates"
    queued > 0
    & !must_retry(queue[0].addr)
    & !in_flight(queue[0].addr)
    & !has_hit(owner(queue[0].addr), queue[0].addr)
    & fill_mask[owner(queue[0].addr)][w]
    & !way_reserved(w)
    & free_entry()
  ==>
  var a: Addr;
      e: Entry;
      rows_needed: 0..2;
  begin
    a := queue[0].addr;

    -- Count buffer rows this miss needs
    rows_needed := 0;
    if queue[0].op = Write then
      rows_needed := 1;
    end;
    if ROWS_TAKEN_TOGETHER & tags[w].valid & tags[w].dirty then
      rows_needed := rows_needed + 1;
    end;
    if rows_used() + rows_needed > ROWS then
      return;
    end;

    -- Open the entry
    e := first_free_entry();
    flight[e].active := true;
    flight[e].kind := Miss;
    flight[e].addr := a;
    flight[e].way := w;
    flight[e].read_sent := false;
    flight[e].filled := false;
    flight[e].waiter := false;
    flight[e].parked := false;

    -- Take the victim out of the tag
    if tags[w].valid then
      assert owner(tags[w].addr) = owner(a) "victim belongs to another instance";
    end;
    if tags[w].valid & tags[w].dirty then
      flight[e].victim_addr := tags[w].addr;
      if ROWS_TAKEN_TOGETHER then
        flight[e].victim := Reserved;
      else
        flight[e].victim := NeedsRow;
      end;
    else
      flight[e].victim := NoVictim;
    end;
    tags[w].valid := true;
    tags[w].addr := a;
    tags[w].dirty := queue[0].op = Write;

    -- Park the write or hold the read
    if queue[0].op = Write then
      flight[e].parked := true;
      flight[e].park_count := 1;
    else
      flight[e].waiter := true;
      flight[e].waiter_expect := queue[0].expect;
    end;
    pop_request();
  end;
end;

-- Mover

ruleset e: Entry do
  rule "victim takes a buffer row"
    flight[e].active & flight[e].victim = NeedsRow & rows_used() < ROWS
  ==>
  begin
    flight[e].victim := Reserved;
  end;

  rule "victim read into its row"
    flight[e].active & flight[e].victim = Reserved
  ==>
  begin
    flight[e].victim_value := data[flight[e].way];
    flight[e].victim := InRow;
  end;

  rule "memory read sent"
    flight[e].active
    & flight[e].kind = Miss
    & !flight[e].read_sent
    & (flight[e].victim = NoVictim | flight[e].victim = InRow | flight[e].victim = Sent)
  ==>
  begin
    flight[e].read_sent := true;
    rd_channel[e] := true;
  end;

  rule "writeback sent"
    flight[e].active & flight[e].victim = InRow
  ==>
  begin
    memory[flight[e].victim_addr] := flight[e].victim_value;
    flight[e].victim := Sent;
    undefine flight[e].victim_value;
  end;

  rule "fill arrives"
    rd_channel[e]
  ==>
  var w: Way;
  begin
    rd_channel[e] := false;
    assert flight[e].active & flight[e].kind = Miss & flight[e].read_sent & !flight[e].filled
      "fill for an entry that does not expect one";
    assert flight[e].victim = NoVictim | flight[e].victim = InRow | flight[e].victim = Sent
      "fill before the victim was read";
    w := flight[e].way;
    if flight[e].parked then
      data[w] := (memory[flight[e].addr] + flight[e].park_count) % VALUES;
    else
      data[w] := memory[flight[e].addr];
    end;
    flight[e].filled := true;
    flight[e].parked := false;
    undefine flight[e].park_count;
  end;

  rule "waiting read replayed"
    flight[e].active & flight[e].filled & flight[e].waiter
  ==>
  begin
    assert data[flight[e].way] = flight[e].waiter_expect "replayed read returns wrong data";
    flight[e].waiter := false;
    undefine flight[e].waiter_expect;
  end;

  rule "entry retires"
    flight[e].active
    & (flight[e].kind = Flush | flight[e].filled)
    & !flight[e].waiter
    & (flight[e].victim = NoVictim | flight[e].victim = Sent)
  ==>
  begin
    clear_entry(e);
  end;
end;

-- Repartition of instance 0, way 1 departing

rule "repartition starts"
  REPARTITION & walk = WalkIdle
==>
begin
  fill_mask[0][1] := false;
  walk := Draining;
end;

rule "walker waits for way 1 to drain"
  walk = Draining
  & !(exists e: Entry do
        flight[e].active & flight[e].kind = Miss & owner(flight[e].addr) = 0 & flight[e].way = 1
      end)
==>
begin
  walk := Walking;
end;

rule "walker flushes way 1"
  walk = Walking
==>
var e: Entry;
begin
  if tags[1].valid & owner(tags[1].addr) = 0 then
    if tags[1].dirty then
      if !free_entry() | rows_used() = ROWS then
        return;
      end;
      e := first_free_entry();
      flight[e].active := true;
      flight[e].kind := Flush;
      flight[e].way := 1;
      flight[e].victim := Reserved;
      flight[e].victim_addr := tags[1].addr;
      flight[e].read_sent := false;
      flight[e].filled := false;
      flight[e].parked := false;
      flight[e].waiter := false;
    end;
    clear_tag(1);
  end;
  hit_mask[0][1] := false;
  walk := WalkDone;
end;

rule "instance 1 gets way 1"
  walk = WalkDone & !configured
==>
begin
  -- Refuse a fill mask that meets the other instance's masks
  if hit_mask[0][1] | fill_mask[0][1] then
    return;
  end;
  hit_mask[1][1] := true;
  fill_mask[1][1] := true;
  configured := true;
end;

function places(a: Addr): 0..WAYS+2*ENTRIES;
var count: 0..WAYS+2*ENTRIES;
begin
  count := 0;
  for w: Way do
    if tags[w].valid & tags[w].addr = a
       & !(exists e: Entry do miss_entry(e, a) & !flight[e].filled end) then
      count := count + 1;
    end;
  end;
  for e: Entry do
    if miss_entry(e, a) & !flight[e].filled then
      count := count + 1;
    end;
    if flight[e].active & flight[e].victim != NoVictim & flight[e].victim != Sent
       & flight[e].victim_addr = a then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Ownership

invariant "a line is held by one way"
  forall w1: Way do forall w2: Way do
    (w1 != w2 & tags[w1].valid & tags[w2].valid) -> tags[w1].addr != tags[w2].addr
  end end;

invariant "a line is in one place"
  forall a: Addr do places(a) <= 1 end;

invariant "fill masks stay apart"
  forall i: Inst do forall j: Inst do forall w: Way do
    (i != j & fill_mask[i][w]) -> !(hit_mask[j][w] | fill_mask[j][w])
  end end end;

invariant "fill ways are hit ways"
  forall i: Inst do forall w: Way do fill_mask[i][w] -> hit_mask[i][w] end end;

invariant "departed way holds no line of instance 0"
  walk = WalkDone -> !(tags[1].valid & owner(tags[1].addr) = 0);

invariant "buffer rows within the pool"
  rows_used() <= ROWS;

-- Deadlock

liveness "every accepted request completes"
  queued = 0 & forall e: Entry do !flight[e].active end;
