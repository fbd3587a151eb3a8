-- L2 slice lookup pipeline model

const
  WAYS: 1;
  LINES: 2;
  ENTRIES: 2;
  ROWS: 2;
  QUEUE: 3;
  VALUES: 2;
  TAG_ERRORS: 1;
  PENDING: 2;

  -- Each switch is true for a rule of the design. Setting one to false drops
  -- the rule, and the checker then finds its counterexample.
  RETIRE_WAITS_FOR_ISSUE: true;
  PENDING_ROW_BYPASS: true;

type
  Way: 0..WAYS-1;
  Line: scalarset(LINES);
  Entry: scalarset(ENTRIES);
  Slot: 0..QUEUE-1;
  Value: 0..VALUES-1;
  Age: 0..3;

  Op: enum { Read, Write };
  Stage: enum { Waiting, Issue, Search, TagRead };

  Tag: record
    valid: boolean;
    line: Line;
    dirty: boolean;
  end;
  Row: array [Way] of Tag;

  Lookup: record
    op: Op;
    line: Line;
    expect: Value;
    stage: Stage;
    found: boolean;
    found_entry: Entry;
    blocked: boolean;
    snapshot: Row;
    tag_error: boolean;
  end;

  VictimState: enum { NoVictim, Reserved, InRow, Sent };

  Flight: record
    active: boolean;
    age: Age;
    line: Line;
    way: Way;
    victim: VictimState;
    victim_line: Line;
    victim_value: Value;
    filled: boolean;
    parked: boolean;
    park_count: Value;
    waiter: boolean;
    waiter_expect: Value;
  end;

  Verdict: record
    tag_write: boolean;
    row: Row;
  end;

var
  tags: Row;
  data: array [Way] of Value;
  flight: array [Entry] of Flight;
  queue: array [Slot] of Lookup;
  queued: 0..QUEUE;
  history: array [0..2] of Verdict;
  pending: array [0..PENDING-1] of Row;
  pending_count: 0..PENDING;
  memory: array [Line] of Value;
  latest: array [Line] of Value;
  errors_left: 0..TAG_ERRORS;

-- Helpers

procedure clear_entry(e: Entry);
begin
  undefine flight[e];
  flight[e].active := false;
end;

procedure clear_lookup(s: Slot);
var op: Op;
    line: Line;
    expect: Value;
begin
  op := queue[s].op;
  line := queue[s].line;
  if op = Read then
    expect := queue[s].expect;
  end;
  undefine queue[s];
  queue[s].op := op;
  queue[s].line := line;
  if op = Read then
    queue[s].expect := expect;
  end;
  queue[s].stage := Waiting;
end;

procedure clear_verdict(h: 0..2);
begin
  undefine history[h];
  history[h].tag_write := false;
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

function in_window(e: Entry): boolean;
begin
  return flight[e].active & flight[e].age <= 2;
end;

function way_reserved(w: Way): boolean;
begin
  return exists e: Entry do flight[e].active & flight[e].way = w end;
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

function stage_of(st: Stage): boolean;
begin
  return exists s: Slot do s < queued & queue[s].stage = st end;
end;

function slot_of(st: Stage): Slot;
begin
  for s: Slot do
    if s < queued & queue[s].stage = st then
      return s;
    end;
  end;
  error "stage empty";
end;

-- Tag row in the bank: the newest pending row write, else the macro's row
function bank_row(): Row;
begin
  if pending_count > 0 then
    return pending[pending_count - 1];
  end;
  return tags;
end;

-- Tag row as the verdict sees it: the newest write of the three older
-- verdicts, else the row read at the tag stage. The write of the oldest of
-- them is the newest row in the bank by now.
function corrected_row(snapshot: Row): Row;
begin
  if history[0].tag_write then
    return history[0].row;
  end;
  if history[1].tag_write then
    return history[1].row;
  end;
  if history[2].tag_write then
    return bank_row();
  end;
  return snapshot;
end;

-- Tag row with every decided write applied
function newest_row(): Row;
begin
  if history[0].tag_write then
    return history[0].row;
  end;
  return bank_row();
end;

function places(l: Line): 0..WAYS+2*ENTRIES;
var count: 0..WAYS+2*ENTRIES;
    filling: boolean;
    row: Row;
begin
  count := 0;
  row := newest_row();
  filling := exists e: Entry do
    flight[e].active & flight[e].line = l & !flight[e].filled
  end;
  for w: Way do
    if row[w].valid & row[w].line = l & !filling then
      count := count + 1;
    end;
  end;
  if filling then
    count := count + 1;
  end;
  for e: Entry do
    if flight[e].active & (flight[e].victim = Reserved | flight[e].victim = InRow)
       & flight[e].victim_line = l then
      count := count + 1;
    end;
  end;
  return count;
end;

function one_way_per_line(): boolean;
var row: Row;
begin
  row := newest_row();
  return forall w1: Way do forall w2: Way do
    (w1 != w2 & row[w1].valid & row[w2].valid) -> row[w1].line != row[w2].line
  end end;
end;

startstate "reset"
begin
  for w: Way do
    undefine tags[w];
    tags[w].valid := false;
    data[w] := 0;
  end;
  for e: Entry do
    clear_entry(e);
  end;
  undefine queue;
  queued := 0;
  for h: 0..2 do
    clear_verdict(h);
  end;
  undefine pending;
  pending_count := 0;
  for l: Line do
    memory[l] := 0;
    latest[l] := 0;
  end;
  errors_left := TAG_ERRORS;
end;

-- Clock edge
--
-- One call is one rising edge of clk. A tag read that meets a check-bit
-- error is chosen as the lookup enters the tag stage.

procedure clock(error_now: boolean);
var head: Slot;
    row: Row;
    next: Verdict;
    retry: boolean;
    done: boolean;
    e: Entry;
    hit: boolean;
    hit_way: Way;
    chosen: boolean;
    victim_way: Way;
    rows_needed: 0..2;
    join_entry: Entry;
    joining: boolean;
    issue_moves: boolean;
    s: Slot;
    new_entry: boolean;
    new_index: Entry;
    search_found: boolean;
    search_entry: Entry;
    search_blocked: boolean;
    search_row: Row;
begin
  -- Search the table and read the tags as they stand before the edge
  search_found := false;
  search_blocked := false;
  if PENDING_ROW_BYPASS then
    search_row := bank_row();
  else
    search_row := tags;
  end;
  if stage_of(Issue) then
    s := slot_of(Issue);
    for f: Entry do
      if flight[f].active & flight[f].age >= 1 then
        if flight[f].line = queue[s].line then
          search_found := true;
          search_entry := f;
        end;
        if (flight[f].victim = Reserved | flight[f].victim = InRow)
           & flight[f].victim_line = queue[s].line then
          search_blocked := true;
        end;
      end;
    end;
  end;

  undefine next;
  new_entry := false;
  next.tag_write := false;
  retry := false;
  done := false;

  -- Decide the verdict of the oldest lookup
  if queued > 0 & queue[0].stage = TagRead then
    head := 0;
    row := corrected_row(queue[head].snapshot);

    -- Find the entry the line belongs to
    joining := false;
    if queue[head].found then
      e := queue[head].found_entry;
      assert flight[e].active & flight[e].line = queue[head].line
        "verdict attaches to a retired entry";
      join_entry := e;
      joining := true;
    end;
    for f: Entry do
      if in_window(f) & flight[f].line = queue[head].line then
        join_entry := f;
        joining := true;
      end;
    end;

    -- Retry on a blocking victim, a closing entry or a tag error
    if queue[head].blocked then
      retry := true;
    end;
    for f: Entry do
      if in_window(f) & flight[f].victim != NoVictim
         & flight[f].victim != Sent & flight[f].victim_line = queue[head].line then
        retry := true;
      end;
    end;
    if joining then
      if flight[join_entry].filled then
        retry := true;
      end;
    end;
    if queue[head].tag_error then
      -- Scrub with the merged row, then replay
      next.tag_write := true;
      next.row := row;
      retry := true;
    end;

    -- Join a miss in flight
    if !retry & joining then
      e := join_entry;
      assert row[flight[e].way].valid & row[flight[e].way].line = queue[head].line
        "verdict sees a stale tag row";
      if queue[head].op = Read then
        if flight[e].waiter then
          retry := true;
        else
          flight[e].waiter := true;
          flight[e].waiter_expect := queue[head].expect;
          done := true;
        end;
      else
        if flight[e].waiter | (!flight[e].parked & rows_used() = ROWS) then
          retry := true;
        else
          if !flight[e].parked then
            flight[e].parked := true;
            flight[e].park_count := 0;
          end;
          flight[e].park_count := (flight[e].park_count + 1) % VALUES;
          if !row[flight[e].way].dirty then
            next.tag_write := true;
            next.row := row;
            next.row[flight[e].way].dirty := true;
          end;
          done := true;
        end;
      end;
    end;

    -- Hit
    if !retry & !done then
      hit := false;
      for w: Way do
        if row[w].valid & row[w].line = queue[head].line then
          hit := true;
          hit_way := w;
        end;
      end;
      if hit then
        if queue[head].op = Read then
          assert data[hit_way] = queue[head].expect "read hit returns stale data";
        else
          data[hit_way] := (data[hit_way] + 1) % VALUES;
          if !row[hit_way].dirty then
            next.tag_write := true;
            next.row := row;
            next.row[hit_way].dirty := true;
          end;
        end;
        done := true;
      end;
    end;

    -- Miss: pick a free way and take its rows
    if !retry & !done then
      chosen := false;
      for w: Way do
        if !chosen & !way_reserved(w) then
          chosen := true;
          victim_way := w;
        end;
      end;
      if !chosen | !free_entry() then
        retry := true;
      else
        rows_needed := 0;
        if queue[head].op = Write then
          rows_needed := 1;
        end;
        if row[victim_way].valid & row[victim_way].dirty then
          rows_needed := rows_needed + 1;
        end;
        if rows_used() + rows_needed > ROWS then
          retry := true;
        end;
      end;
      if !retry then
        e := first_free_entry();
        new_entry := true;
        new_index := e;
        flight[e].active := true;
        flight[e].age := 0;
        flight[e].line := queue[head].line;
        flight[e].way := victim_way;
        flight[e].filled := false;
        flight[e].waiter := false;
        flight[e].parked := false;
        if row[victim_way].valid & row[victim_way].dirty then
          flight[e].victim := Reserved;
          flight[e].victim_line := row[victim_way].line;
        else
          flight[e].victim := NoVictim;
        end;
        if queue[head].op = Write then
          flight[e].parked := true;
          flight[e].park_count := 1;
        else
          flight[e].waiter := true;
          flight[e].waiter_expect := queue[head].expect;
        end;
        next.tag_write := true;
        next.row := row;
        next.row[victim_way].valid := true;
        next.row[victim_way].line := queue[head].line;
        next.row[victim_way].dirty := queue[head].op = Write;
        done := true;
      end;
    end;
  end;

  -- Retire entries that no lookup has seen
  for f: Entry do
    if flight[f].active & flight[f].filled & !flight[f].waiter
       & (flight[f].victim = NoVictim | flight[f].victim = Sent)
       & !(exists t: Slot do
             t < queued
             & (((queue[t].stage = Search | queue[t].stage = TagRead)
                 & queue[t].found & queue[t].found_entry = f)
                | (RETIRE_WAITS_FOR_ISSUE & queue[t].stage = Issue
                   & queue[t].line = flight[f].line))
           end) then
      clear_entry(f);
    end;
  end;

  -- Write the oldest pending row into the macro at an edge that captures no
  -- lookup, and hold the lookup instead while the pending rows are full
  issue_moves := stage_of(Issue) & pending_count < PENDING;
  if !issue_moves & pending_count > 0 then
    tags := pending[0];
    for p: 0..PENDING-1 do
      if p < PENDING - 1 then
        pending[p] := pending[p + 1];
      end;
    end;
    undefine pending[PENDING - 1];
    pending_count := pending_count - 1;
  end;

  -- Take the tag write of the verdict one edge back into the pending rows
  if history[0].tag_write then
    pending[pending_count] := history[0].row;
    pending_count := pending_count + 1;
  end;

  -- Age the entries
  for f: Entry do
    if flight[f].active & flight[f].age < 3 & !(new_entry & f = new_index) then
      flight[f].age := flight[f].age + 1;
    end;
  end;

  -- Shift the verdict history
  history[2] := history[1];
  if history[2].tag_write then
    undefine history[2].row;
  end;
  history[1] := history[0];
  history[0] := next;

  -- Rewind or advance the younger lookups
  if done then
    for t: Slot do
      if t < QUEUE - 1 then
        queue[t] := queue[t + 1];
      end;
    end;
    undefine queue[QUEUE - 1];
    queued := queued - 1;
  end;
  if retry then
    for t: Slot do
      if t < queued then
        clear_lookup(t);
      end;
    end;
  else
    if stage_of(Search) then
      s := slot_of(Search);
      queue[s].stage := TagRead;
      if error_now then
        queue[s].tag_error := true;
        errors_left := errors_left - 1;
      else
        queue[s].tag_error := false;
      end;
    end;
    if stage_of(Issue) & issue_moves then
      s := slot_of(Issue);
      queue[s].stage := Search;
      queue[s].snapshot := search_row;
      queue[s].found := search_found;
      if search_found then
        queue[s].found_entry := search_entry;
      end;
      queue[s].blocked := search_blocked;
    end;
    if !stage_of(Issue) then
      for t: Slot do
        if t < queued & queue[t].stage = Waiting & !stage_of(Issue) then
          queue[t].stage := Issue;
        end;
      end;
    end;
  end;

end;

procedure accept(op: Op; l: Line);
begin
  queue[queued].op := op;
  queue[queued].line := l;
  if op = Read then
    queue[queued].expect := latest[l];
  else
    latest[l] := (latest[l] + 1) % VALUES;
  end;
  queue[queued].stage := Waiting;
  queued := queued + 1;
end;

ruleset error_now: boolean do
  rule "clock edge"
    !error_now | errors_left > 0
  ==>
  begin
    clock(error_now);
  end;

  ruleset op: Op; l: Line do
    rule "clock edge with a request"
      queued < QUEUE & (!error_now | errors_left > 0)
    ==>
    begin
      clock(error_now);
      accept(op, l);
    end;
  end;
end;

-- Mover, between edges

ruleset e: Entry do
  rule "victim read into its row"
    flight[e].active & flight[e].victim = Reserved
  ==>
  begin
    flight[e].victim_value := data[flight[e].way];
    flight[e].victim := InRow;
  end;

  rule "writeback sent"
    flight[e].active & flight[e].victim = InRow
  ==>
  begin
    memory[flight[e].victim_line] := flight[e].victim_value;
    flight[e].victim := Sent;
    undefine flight[e].victim_value;
  end;

  rule "fill written"
    flight[e].active & !flight[e].filled & flight[e].age = 3
    & (flight[e].victim = NoVictim | flight[e].victim = InRow | flight[e].victim = Sent)
  ==>
  begin
    if flight[e].parked then
      data[flight[e].way] := (memory[flight[e].line] + flight[e].park_count) % VALUES;
    else
      data[flight[e].way] := memory[flight[e].line];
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
end;

-- Ownership

invariant "a line is held by one way"
  one_way_per_line();

invariant "a line is in one place"
  forall l: Line do places(l) <= 1 end;

invariant "buffer rows within the pool"
  rows_used() <= ROWS;

-- Deadlock

liveness "every accepted request completes"
  queued = 0 & forall e: Entry do !flight[e].active end;
