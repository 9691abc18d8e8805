-- Storage pipeline of one slot, cycle by cycle: two flows, two types

const
  TYPES: 2;
  FLOWS: 2;
  VALUES: 5;
  SKID: 1;
  LATENCY: 2;
  WAIT_LIMIT: 3;

  -- The RTL moves a swap read up in its eighth cycle of waiting. With 8 the
  -- progress bound must grow past what a five-minute search covers, so the
  -- model uses 4.
  SWAP_PATIENCE: 4;
  PROGRESS_BOUND: 40;
  SWAP_WAIT_BOUND: SWAP_PATIENCE - 1;
  REFILL_WAIT_BOUND: 3;

  -- fixes of the design review, and the holds of the plan
  DR1_FIX: true;
  DR2_FIX: true;
  IDLE_RETEST: true;
  DR3_FIX: true;
  DR4_FIX: true;
  MISS_WAIT: true;
  REFILL_HOLD: true;
  POP_HOLD: true;

  -- other slots of the bank take a macro at most every other cycle, and
  -- without the gap in every cycle (the A-step refill starvation). With the
  -- B-step order the gap holds for their refill reads, and for their writes
  -- only while the skid holds three or four events.
  FOREIGN: true;
  FOREIGN_GAP: true;

  -- while this slot's swap reads its rows, other slots may take a macro in
  -- every cycle
  FOREIGN_DURING_SWAP: true;

  -- a swap read goes ahead of all but the miss-path write from its
  -- SWAP_PATIENCE-th cycle of waiting
  SWAP_AGE: true;

  -- B-step order: a refill read goes ahead of an enqueue write while the
  -- type's skid holds two events or fewer
  REFILL_FIRST: false;

  -- B-step select, which follows the skid count; off, refills always go
  -- first (a select tied high)
  SKID_THRESHOLD: true;

  -- B-step select reaches the arbiters; off, the A-step order stays (the
  -- hook left tied low)
  REFILL_SELECT: true;

type
  type_t: 0..TYPES-1;
  flow_t: 0..FLOWS-1;
  value_t: 0..VALUES-1;
  count_t: 0..2;
  lane_t: array [type_t] of count_t;
  row_t: array [0..1] of value_t;

  event_t: record
    flow: flow_t;
    value: value_t;
  end;

  skid_t: record
    used: 0..SKID;
    entry: array [0..SKID-1] of event_t;
  end;

  miss_t: record
    valid: boolean;
    port: type_t;
    event: event_t;
    lane: lane_t;
    row: row_t;
  end;

  refill_state: enum { REFILL_IDLE, REFILL_READ, REFILL_RETURN };
  swap_phase: enum { SWAP_IDLE, SWAP_WAIT, SWAP_READ };

var
  -- ingress
  skid: array [type_t] of skid_t;

  -- slot control
  resident: boolean;
  tag: flow_t;
  count: lane_t;
  head_valid: array [type_t] of boolean;
  refill_pending: array [type_t] of boolean;
  pop_hold: array [type_t] of 0..2;
  countdown: 0..LATENCY;
  foreign_last: array [type_t] of boolean;
  offer: type_t;
  draining: boolean;
  pending: array [flow_t] of boolean;
  age: 0..WAIT_LIMIT;

  -- swap control
  phase: swap_phase;
  arriving: flow_t;
  step: type_t;
  swap_wait: array [type_t] of 0..SWAP_PATIENCE-1;

  -- head bank and issue
  head: array [type_t] of value_t;
  issue_valid: boolean;
  issue_type: type_t;

  -- backlog macros and refill
  backlog: array [flow_t] of array [type_t] of row_t;
  refill: array [type_t] of refill_state;
  refill_data: array [type_t] of value_t;

  -- counts macro and miss path
  counts: array [flow_t] of lane_t;
  merge: miss_t;
  writeback: miss_t;

  -- checker, where an event's value is its place among the owed events of
  -- its flow and type, so the next one to issue always has value 0
  owed: array [flow_t] of array [type_t] of value_t;
  progress: array [flow_t] of 0..PROGRESS_BOUND;
  swap_waited: 0..SWAP_WAIT_BOUND;
  refill_waited: array [type_t] of 0..REFILL_WAIT_BOUND;

function holds(f: flow_t): boolean;
begin
  return resident & tag = f;
end;

function idle(): boolean;
begin
  return countdown = 0
       & forall t: type_t do count[t] = 0 & !refill_pending[t] end;
end;

function flow_in_miss(f: flow_t): boolean;
begin
  return (merge.valid & merge.event.flow = f)
       | (writeback.valid & writeback.event.flow = f);
end;

function port_in_miss(t: type_t): boolean;
begin
  return (merge.valid & merge.port = t)
       | (writeback.valid & writeback.port = t);
end;


function held(f: flow_t; t: type_t): 0..VALUES;
var n: 0..VALUES;
begin
  if holds(f) then
    n := count[t];
  else
    n := counts[f][t];
  end;
  for i: 0..SKID-1 do
    if i < skid[t].used then
      if skid[t].entry[i].flow = f then
        n := n + 1;
      end;
    end;
  end;
  if issue_valid & issue_type = t & holds(f) then
    n := n + 1;
  end;
  return n;
end;

-- While the swap reads, the access to the other macro changes nothing for
-- this slot, so only the swap's macro is taken and the gap is not kept.
-- With the B-step order another slot's write comes from the port's oldest
-- event, which is this slot's own while it has one in the skid, and it
-- needs the gap only where it can pass a refill, with the skid above two.
function foreign_allowed(u: type_t; reading: boolean; few: boolean): boolean;
begin
  if REFILL_FIRST & !reading & skid[u].used > 0 then
    return false;
  end;
  if FOREIGN_DURING_SWAP & phase = SWAP_READ then
    return u = step;
  end;
  if REFILL_FIRST & !reading & few then
    return true;
  end;
  return !(FOREIGN_GAP & foreign_last[u]);
end;

-- arbiter select of a type's macros
function refills_first(few: boolean): boolean;
begin
  return REFILL_FIRST & REFILL_SELECT & (few | !SKID_THRESHOLD);
end;

-- Behind the refills and with no event of this slot at the port, another
-- slot's write can only refuse a swap read. Elsewhere it leads to the same
-- state as no access, and the search skips it.
function write_matters(u: type_t): boolean;
begin
  return !(REFILL_FIRST & refills_first(true)) | (phase = SWAP_READ & step = u);
end;

-- both skid heads could enter the miss path, so the pick matters
function both_miss(): boolean;
begin
  return forall t: type_t do
    skid[t].used > 0 & !port_in_miss(t) & !holds(skid[t].entry[0].flow)
  end;
end;

procedure clear_miss(var stage: miss_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure skid_pop(t: type_t);
var i: 0..SKID;
begin
  i := 1;
  while i < SKID do
    skid[t].entry[i-1] := skid[t].entry[i];
    i := i + 1;
  end;
  undefine skid[t].entry[SKID-1];
  skid[t].used := skid[t].used - 1;
end;

procedure arrive(t: type_t; f: flow_t);
begin
  if skid[t].used < SKID then
    skid[t].entry[skid[t].used].flow := f;
    skid[t].entry[skid[t].used].value := owed[f][t];
    skid[t].used := skid[t].used + 1;
    owed[f][t] := owed[f][t] + 1;
  end;
end;

-- renumber the owed events of a flow and type after its oldest issued
procedure lower(var v: value_t);
begin
  if !isundefined(v) then
    assert v > 0 "an issued event is still held";
    v := v - 1;
  end;
end;

procedure renumber(f: flow_t; t: type_t);
begin
  owed[f][t] := owed[f][t] - 1;
  for i: 0..SKID-1 do
    if i < skid[t].used then
      if skid[t].entry[i].flow = f then
        lower(skid[t].entry[i].value);
      end;
    end;
  end;
  if holds(f) then
    lower(head[t]);
    if refill[t] = REFILL_RETURN then
      lower(refill_data[t]);
    end;
  end;
  lower(backlog[f][t][0]);
  lower(backlog[f][t][1]);
  if merge.valid & merge.event.flow = f & merge.port = t then
    lower(merge.event.value);
    lower(merge.row[0]);
    lower(merge.row[1]);
  end;
  if writeback.valid & writeback.event.flow = f & writeback.port = t then
    lower(writeback.event.value);
    lower(writeback.row[0]);
    lower(writeback.row[1]);
  end;
end;

startstate "reset"
begin
  undefine skid;
  for t: type_t do
    skid[t].used := 0;
  end;

  resident := false;
  undefine tag;
  for t: type_t do
    count[t] := 0;
    head_valid[t] := false;
    refill_pending[t] := false;
    pop_hold[t] := 0;
  end;
  countdown := 0;
  for t: type_t do
    foreign_last[t] := false;
  end;
  offer := 0;
  draining := false;
  age := 0;

  phase := SWAP_IDLE;
  undefine arriving;
  undefine step;
  for t: type_t do
    swap_wait[t] := 0;
  end;

  undefine head;
  issue_valid := false;
  undefine issue_type;

  undefine backlog;
  for t: type_t do
    refill[t] := REFILL_IDLE;
  end;
  undefine refill_data;

  -- the sweep leaves every counts lane at zero
  for f: flow_t do
    pending[f] := false;
    for t: type_t do
      counts[f][t] := 0;
      owed[f][t] := 0;
    end;
    progress[f] := 0;
  end;
  swap_waited := 0;
  for t: type_t do
    refill_waited[t] := 0;
  end;
  clear_miss(merge);
  clear_miss(writeback);
end;

-- One rule is one clk cycle. Every decision reads the state of the cycle
-- (registers before the edge), then the edge updates it. Another slot may
-- take the macro of type other (TYPES for none), with a refill read where
-- other_read is set and otherwise a write. The skid of type above holds
-- three or four events (TYPES for none), every other skid two or fewer.
procedure cycle(arrival0: 0..FLOWS; arrival1: 0..FLOWS; pick: type_t;
                other: 0..TYPES; other_read: boolean; above: 0..TYPES);
var
  grant: boolean;
  granted: type_t;
  t: type_t;
  e: event_t;
  busy: array [type_t] of boolean;
  take_head: array [type_t] of boolean;
  take_second: array [type_t] of boolean;
  refill_read: array [type_t] of boolean;
  wants_second: boolean;
  few: boolean;
  foreign_taken: boolean;
  enqueue_commit: boolean;
  miss_entry: boolean;
  miss_port: type_t;
  swap_read: boolean;
  start_swap: boolean;
  candidate: flow_t;
  found: boolean;
  full_stall: boolean;
  old_count: count_t;
  departing: flow_t;
  has_departing: boolean;
  read_lane: lane_t;
  read_row: row_t;
  swap_lane: lane_t;
  issued_flow: flow_t;
  has_issued: boolean;
  still_idle: boolean;
begin
  still_idle := !resident | idle();
  has_issued := false;
  -- issue stage reads the head popped last cycle
  if issue_valid then
    assert head[issue_type] = 0
      "event issued twice, out of order or with another value";
    if !head_valid[issue_type] then
      undefine head[issue_type];
    end;
    renumber(tag, issue_type);
    progress[tag] := 0;
    issued_flow := tag;
    has_issued := true;
    issue_valid := false;
    undefine issue_type;
  end;

  -- grant
  grant := false;
  if resident & countdown = 0 & phase = SWAP_IDLE then
    for k: 0..TYPES-1 do
      t := (offer + k) % TYPES;
      if !grant & head_valid[t] then
        grant := true;
        granted := t;
      end;
    end;
  end;

  -- macro order: miss-path write, aged swap read, enqueue write and
  -- refill read (refill first in the B-step while the skid holds two
  -- events or fewer), miss-path read, swap read
  for u: type_t do
    busy[u] := writeback.valid & writeback.port = u;
  end;

  -- aged swap read
  swap_read := false;
  if SWAP_AGE & phase = SWAP_READ then
    if swap_wait[step] = SWAP_PATIENCE-1 & !busy[step] then
      swap_read := true;
      busy[step] := true;
    end;
  end;

  -- lookups of resident flows, then per macro the two classes in the
  -- select's order, another slot's access ahead of this slot's in its class
  enqueue_commit := false;
  for u: type_t do
    foreign_last[u] := false;
    take_head[u] := false;
    take_second[u] := false;
    refill_read[u] := false;
    wants_second := false;
    if skid[u].used > 0 & !port_in_miss(u) then
      e := skid[u].entry[0];
      if holds(e.flow) & phase = SWAP_IDLE & !draining
         & !(REFILL_HOLD & refill[u] = REFILL_READ)
         & !(POP_HOLD & pop_hold[u] > 0) then
        if count[u] = 0 then
          take_head[u] := true;
          enqueue_commit := true;
        elsif count[u] = 1 then
          wants_second := true;
        end;
      end;
    end;

    few := u != above;
    foreign_taken := false;
    for pass: 0..1 do
      if (pass = 0) = refills_first(few) then
        if other = u & other_read & !busy[u] then
          busy[u] := true;
          foreign_taken := true;
        end;
        if refill[u] = REFILL_READ & !busy[u] then
          refill_read[u] := true;
          busy[u] := true;
        end;
      else
        if other = u & !other_read & !busy[u] then
          busy[u] := true;
          foreign_taken := true;
        end;
        if wants_second & !busy[u] then
          assert refill[u] != REFILL_READ
            "a write to position 1 passes the refill read of its row";
          take_second[u] := true;
          busy[u] := true;
          enqueue_commit := true;
        end;
      end;
    end;

    -- the gap holds for the A-step's other accesses, and for the B-step's
    -- refill reads and writes with the skid above two
    if foreign_taken then
      foreign_last[u] := !(FOREIGN_DURING_SWAP & phase = SWAP_READ)
                         & (!REFILL_FIRST | other_read | !few);
    end;
  end;

  -- checker, cycles in which a refill read is refused its macro
  for u: type_t do
    if refill[u] = REFILL_READ & !refill_read[u] then
      assert refill_waited[u] < REFILL_WAIT_BOUND "a refill read waits without limit";
      refill_waited[u] := refill_waited[u] + 1;
    else
      refill_waited[u] := 0;
    end;
  end;

  -- miss-path entry, one event per cycle over all ports
  miss_entry := false;
  for k: 0..TYPES-1 do
    t := (pick + k) % TYPES;
    if !miss_entry & skid[t].used > 0 & !port_in_miss(t) & !busy[t] then
      e := skid[t].entry[0];
      if !holds(e.flow)
         & !(DR3_FIX & phase != SWAP_IDLE)
         & !(MISS_WAIT & flow_in_miss(e.flow)) then
        miss_entry := true;
        miss_port := t;
        busy[t] := true;
      end;
    end;
  end;

  if phase = SWAP_READ & !swap_read then
    if !busy[step] then
      swap_read := true;
      busy[step] := true;
    end;
  end;

  -- swap start, first pending flow in departure order
  start_swap := false;
  found := false;
  for f: flow_t do
    if !found & pending[f] & !holds(f) then
      found := true;
      candidate := f;
    end;
  end;
  if phase = SWAP_IDLE & found then
    if (!resident | idle()) & !(DR2_FIX & enqueue_commit) then
      start_swap := true;
    end;
  end;

  -- macro reads see the state before the edge
  if miss_entry then
    e := skid[miss_port].entry[0];
    read_lane := counts[e.flow];
    read_row := backlog[e.flow][miss_port];
  end;
  if swap_read & step = 0 then
    swap_lane := counts[arriving];
  end;

  -- miss-path write back
  if writeback.valid then
    t := writeback.port;
    e := writeback.event;
    backlog[e.flow][t] := writeback.row;
    counts[e.flow] := writeback.lane;
    pending[e.flow] := true;
    skid_pop(t);
    clear_miss(writeback);
  end;

  -- merge into the holding area, a full flow stalls its port
  full_stall := false;
  if merge.valid then
    t := merge.port;
    if merge.lane[t] = 2 then
      full_stall := true;
    else
      writeback := merge;
      writeback.row[merge.lane[t]] := merge.event.value;
      writeback.lane[t] := merge.lane[t] + 1;
    end;
    clear_miss(merge);
  end;

  -- miss-path read of counts and row
  if miss_entry then
    e := skid[miss_port].entry[0];
    merge.valid := true;
    merge.port := miss_port;
    merge.event := e;
    merge.lane := read_lane;
    merge.row := read_row;
  end;

  -- refill returns and reads
  for u: type_t do
    if refill[u] = REFILL_RETURN then
      head[u] := refill_data[u];
      head_valid[u] := true;
      refill_pending[u] := false;
      undefine refill_data[u];
      refill[u] := REFILL_IDLE;
    end;
    if refill_read[u] then
      assert !isundefined(backlog[tag][u][1])
        "a refill read passes the write to its row";
      refill_data[u] := backlog[tag][u][1];
      undefine backlog[tag][u][1];
      refill[u] := REFILL_RETURN;
    end;
  end;

  -- slot control commit
  for u: type_t do
    if pop_hold[u] > 0 then
      pop_hold[u] := pop_hold[u] - 1;
    end;
  end;
  if countdown > 0 then
    countdown := countdown - 1;
  end;

  for u: type_t do
    old_count := count[u];
    e := skid[u].entry[0];
    if take_head[u] then
      count[u] := 1;
      head[u] := e.value;
      head_valid[u] := true;
      skid_pop(u);
    end;
    if take_second[u] then
      -- position 0 of a resident row is unused, the write clobbers it
      undefine backlog[e.flow][u][0];
      backlog[e.flow][u][1] := e.value;
      count[u] := 2;
      skid_pop(u);
    end;
    if grant & granted = u then
      count[u] := count[u] - 1;
      head_valid[u] := false;
      pop_hold[u] := 2;
      if old_count = 2 | (DR1_FIX & take_second[u]) then
        refill_pending[u] := true;
        refill[u] := REFILL_READ;
      end;
    end;
  end;

  if grant then
    countdown := LATENCY - 1;
    offer := (granted + 1) % TYPES;
    issue_valid := true;
    issue_type := granted;
  end;

  -- swap read age, restarted at the grant
  for u: type_t do
    if phase = SWAP_READ & step = u & !swap_read then
      if swap_wait[u] < SWAP_PATIENCE-1 then
        swap_wait[u] := swap_wait[u] + 1;
      end;
    else
      swap_wait[u] := 0;
    end;
  end;

  -- checker, cycles in which a swap read is refused its macro
  if phase = SWAP_READ & !swap_read then
    assert swap_waited < SWAP_WAIT_BOUND "a swap read waits without limit";
    swap_waited := swap_waited + 1;
  else
    swap_waited := 0;
  end;

  -- swap sequence
  -- a swap that finds its flow busy again is dropped and starts later
  if phase = SWAP_WAIT then
    if IDLE_RETEST & !still_idle then
      phase := SWAP_IDLE;
      undefine arriving;
    elsif !(DR3_FIX & (merge.valid | writeback.valid | miss_entry)) then
      phase := SWAP_READ;
      step := 0;
    end;
  elsif swap_read then
    if step = 0 then
      has_departing := resident;
      if resident then
        departing := tag;
      end;
      -- the counts lane clears at the edge of its read
      count := swap_lane;
      for u: type_t do
        counts[arriving][u] := 0;
      end;
      tag := arriving;
      resident := true;
      if has_departing then
        undefine backlog[departing];
      end;
    end;
    if count[step] > 0 then
      head[step] := backlog[arriving][step][0];
      head_valid[step] := true;
    end;
    undefine backlog[arriving][step][0];
    if step = TYPES-1 then
      pending[arriving] := false;
      draining := false;
      age := 0;
      phase := SWAP_IDLE;
      undefine arriving;
      undefine step;
    else
      step := step + 1;
    end;
  end;

  if start_swap then
    phase := SWAP_WAIT;
    arriving := candidate;
  end;

  -- drain on a full waiting flow or on age
  found := false;
  for f: flow_t do
    if pending[f] & !holds(f) then
      found := true;
    end;
  end;
  -- the age clears only at a swap commit, never at a dropped swap
  if found & resident then
    if age < WAIT_LIMIT & phase = SWAP_IDLE then
      age := age + 1;
    end;
  elsif phase = SWAP_IDLE then
    age := 0;
  end;
  if DR4_FIX & resident & phase = SWAP_IDLE then
    if full_stall | age = WAIT_LIMIT then
      draining := true;
    end;
  end;

  -- new events at the ports
  if arrival0 < FLOWS then
    arrive(0, arrival0);
  end;
  if arrival1 < FLOWS then
    arrive(1, arrival1);
  end;

  -- cycles since each owing flow last issued
  for f: flow_t do
    if exists u: type_t do owed[f][u] > 0 end then
      if !(has_issued & issued_flow = f) then
        assert progress[f] < PROGRESS_BOUND
          "a flow holds events and issues none (deadlock or starvation)";
        progress[f] := progress[f] + 1;
      end;
    else
      progress[f] := 0;
    end;
  end;
end;

ruleset arrival0: 0..FLOWS; arrival1: 0..FLOWS; pick: type_t; other: 0..TYPES do
rule "cycle"
  (other = TYPES
   | (FOREIGN & foreign_allowed(other, false, true) & write_matters(other)))
  & (pick = 0 | both_miss())
==>
begin
  cycle(arrival0, arrival1, pick, other, false, TYPES);
end;
end;

-- B-step cycles that the rule above leaves out: another slot's refill read
-- (variant 0), and a skid of three or four events while this slot's refill
-- of that type waits, behind another slot's write (variant 1) or, without
-- the hold, this slot's own write (variant 2).
ruleset arrival0: 0..FLOWS; arrival1: 0..FLOWS; pick: type_t; u: type_t;
        variant: 0..2 do
rule "cycle, B-step"
  REFILL_FIRST
  & (variant > 0 -> refill[u] = REFILL_READ)
  & (variant = 2 -> !REFILL_HOLD)
  & (pick = 0 | both_miss())
  & (variant = 0 -> FOREIGN & foreign_allowed(u, true, true))
  & (variant = 1 -> FOREIGN & foreign_allowed(u, false, false))
==>
begin
  if variant = 0 then
    cycle(arrival0, arrival1, pick, u, true, TYPES);
  elsif variant = 1 then
    cycle(arrival0, arrival1, pick, u, false, u);
  else
    cycle(arrival0, arrival1, pick, TYPES, false, u);
  end;
end;
end;

-- ownership
invariant "resident flow keeps no counts lane"
  resident & phase = SWAP_IDLE -> forall t: type_t do counts[tag][t] = 0 end;

invariant "resident flow is not pending"
  resident & phase = SWAP_IDLE -> !pending[tag];

invariant "every event held in exactly one place"
  forall f: flow_t do forall t: type_t do
    owed[f][t] = held(f, t)
  end end;

-- storage convention of a resident flow
invariant "a counted head is in the head or being refilled"
  resident & phase = SWAP_IDLE ->
  forall t: type_t do
    (count[t] > 0) = (head_valid[t] | refill_pending[t])
  end;

invariant "a second event sits in position 1"
  resident & phase = SWAP_IDLE ->
  forall t: type_t do
    (count[t] = 2 & !refill_pending[t]) -> !isundefined(backlog[tag][t][1])
  end;
