-- Messages of the storage protocol between ingress, slot control, backlog
-- and swap control: one slot, two flows, two types

const
  TYPES: 2;
  FLOWS: 2;
  VALUES: 4;
  FED_BOUND: 2;

  -- the drain of DR-4
  DR4_FIX: true;
  -- the miss path refuses a flow that became resident after its lookup
  MISS_RECHECK: true;
  -- a refill read waits for the position-1 write of its row
  WRITE_ORDER: true;
  -- a swap blocks miss-path entries and waits for the miss path (DR-3)
  DR3_FIX: true;

type
  type_t: 0..TYPES-1;
  flow_t: 0..FLOWS-1;
  value_t: 0..VALUES-1;
  count_t: 0..2;
  lane_t: array [type_t] of count_t;
  row_t: array [0..1] of value_t;

  port_state: enum { PORT_EMPTY, PORT_READY, PORT_LOOKUP, PORT_MISS };
  answer_t: enum { ACCEPT, RETRY, MISS };
  miss_state: enum { MISS_IDLE, MISS_MERGE };
  swap_state: enum { SWAP_IDLE, SWAP_ASK, SWAP_WAIT, SWAP_LOAD };

  port_t: record
    state: port_state;
    flow: flow_t;
    value: value_t;
  end;

  -- one channel per message kind, holding at most one message
  flow_message: record
    valid: boolean;
    flow: flow_t;
  end;
  value_message: record
    valid: boolean;
    flow: flow_t;
    value: value_t;
  end;
  answer_message: record
    valid: boolean;
    answer: answer_t;
  end;
  load_message: record
    valid: boolean;
    flow: flow_t;
    lane: lane_t;
    heads: array [type_t] of value_t;
  end;

var
  port: array [type_t] of port_t;

  -- slot control
  resident: boolean;
  tag: flow_t;
  count: lane_t;
  head: array [type_t] of value_t;
  head_valid: array [type_t] of boolean;
  refill_pending: array [type_t] of boolean;
  refill_sent: array [type_t] of boolean;
  write_pending: array [type_t] of boolean;
  in_flight: boolean;
  offer: type_t;
  swapping: boolean;

  -- backlog macros
  backlog: array [flow_t] of array [type_t] of row_t;

  -- swap control with the miss path and the counts macro
  counts: array [flow_t] of lane_t;
  pending: array [flow_t] of boolean;
  known: boolean;
  known_tag: flow_t;
  drain_request: boolean;
  miss: miss_state;
  miss_port: type_t;
  miss_flow: flow_t;
  miss_lane: lane_t;
  miss_row: row_t;
  swap: swap_state;
  arriving: flow_t;

  -- channels
  lookup: array [type_t] of flow_message;
  reply: array [type_t] of answer_message;
  write: array [type_t] of value_message;
  write_done: array [type_t] of boolean;
  refill: array [type_t] of flow_message;
  refill_data: array [type_t] of value_message;
  miss_request: array [type_t] of flow_message;
  miss_reply: array [type_t] of answer_message;
  swap_ask: flow_message;
  swap_answer: answer_message;
  load: load_message;
  loaded: boolean;

  -- checker, values count the owed events ahead, so the next issue is 0
  owed: array [flow_t] of array [type_t] of value_t;
  stalled: boolean;
  fed: 0..FED_BOUND;

function holds(f: flow_t): boolean;
begin
  return resident & tag = f;
end;

function idle(): boolean;
begin
  return !in_flight
       & forall t: type_t do count[t] = 0 & !refill_pending[t] end;
end;

-- the skid still holds its event until an accept or done reaches the port
function in_skid(f: flow_t; t: type_t): 0..1;
begin
  if port[t].state = PORT_EMPTY | port[t].flow != f then
    return 0;
  end;
  if reply[t].valid & reply[t].answer = ACCEPT then
    return 0;
  end;
  if miss_reply[t].valid & miss_reply[t].answer = ACCEPT then
    return 0;
  end;
  return 1;
end;

function held(f: flow_t; t: type_t): 0..3;
begin
  if load.valid & load.flow = f then
    return load.lane[t] + in_skid(f, t);
  elsif holds(f) then
    return count[t] + in_skid(f, t);
  else
    return counts[f][t] + in_skid(f, t);
  end;
end;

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
  -- a port whose accept is still on its way keeps a dead copy
  if in_skid(f, t) = 1 then
    lower(port[t].value);
  elsif port[t].state != PORT_EMPTY & port[t].flow = f then
    undefine port[t].value;
  end;
  lower(head[t]);
  if write[t].valid & write[t].flow = f then
    lower(write[t].value);
  end;
  if refill_data[t].valid & refill_data[t].flow = f then
    lower(refill_data[t].value);
  end;
  lower(backlog[f][t][0]);
  lower(backlog[f][t][1]);
end;

procedure send_flow(var channel: flow_message; f: flow_t);
begin
  assert !channel.valid "a message is sent before the last one was taken";
  channel.valid := true;
  channel.flow := f;
end;

procedure send_answer(var channel: answer_message; a: answer_t);
begin
  assert !channel.valid "a message is sent before the last one was taken";
  channel.valid := true;
  channel.answer := a;
end;

procedure take_flow(var channel: flow_message);
begin
  undefine channel;
  channel.valid := false;
end;

procedure take_answer(var channel: answer_message);
begin
  undefine channel;
  channel.valid := false;
end;

procedure take_value(var channel: value_message);
begin
  undefine channel;
  channel.valid := false;
end;


startstate "reset"
begin
  undefine port;
  for t: type_t do
    port[t].state := PORT_EMPTY;
  end;

  resident := false;
  undefine tag;
  undefine head;
  for t: type_t do
    count[t] := 0;
    head_valid[t] := false;
    refill_pending[t] := false;
    refill_sent[t] := false;
    write_pending[t] := false;
  end;
  in_flight := false;
  offer := 0;
  swapping := false;

  undefine backlog;

  for f: flow_t do
    pending[f] := false;
    for t: type_t do
      counts[f][t] := 0;
      owed[f][t] := 0;
    end;
  end;
  known := false;
  undefine known_tag;
  drain_request := false;
  miss := MISS_IDLE;
  undefine miss_port;
  undefine miss_flow;
  undefine miss_lane;
  undefine miss_row;
  swap := SWAP_IDLE;
  undefine arriving;

  for t: type_t do
    take_flow(lookup[t]);
    take_answer(reply[t]);
    take_value(write[t]);
    write_done[t] := false;
    take_flow(refill[t]);
    take_value(refill_data[t]);
    take_flow(miss_request[t]);
    take_answer(miss_reply[t]);
  end;
  take_flow(swap_ask);
  take_answer(swap_answer);
  undefine load;
  load.valid := false;
  loaded := false;

  stalled := false;
  fed := 0;
end;

-- ingress

ruleset t: type_t; f: flow_t do
  rule "event arrives"
    port[t].state = PORT_EMPTY & owed[f][t] < VALUES - 1
  ==>
  begin
    port[t].state := PORT_READY;
    port[t].flow := f;
    port[t].value := owed[f][t];
    owed[f][t] := owed[f][t] + 1;
  end;
end;

ruleset t: type_t do
  rule "ingress looks up"
    port[t].state = PORT_READY
  ==>
  begin
    send_flow(lookup[t], port[t].flow);
    port[t].state := PORT_LOOKUP;
  end;

  rule "ingress takes the answer"
    reply[t].valid
  ==>
  begin
    assert port[t].state = PORT_LOOKUP "unexpected lookup answer";
    switch reply[t].answer
    case ACCEPT:
      undefine port[t];
      port[t].state := PORT_EMPTY;
    case RETRY:
      port[t].state := PORT_READY;
    case MISS:
      send_flow(miss_request[t], port[t].flow);
      port[t].state := PORT_MISS;
    end;
    take_answer(reply[t]);
  end;

  rule "ingress takes the miss-path answer"
    miss_reply[t].valid
  ==>
  begin
    assert port[t].state = PORT_MISS "unexpected miss-path answer";
    if miss_reply[t].answer = ACCEPT then
      undefine port[t];
      port[t].state := PORT_EMPTY;
    else
      port[t].state := PORT_READY;
    end;
    take_answer(miss_reply[t]);
  end;
end;

-- slot control

ruleset t: type_t do
  rule "slot control commits a lookup"
    lookup[t].valid
  ==>
  var f: flow_t;
  begin
    f := lookup[t].flow;
    assert port[t].state = PORT_LOOKUP & port[t].flow = f "unexpected lookup";
    if !holds(f) then
      send_answer(reply[t], MISS);
    elsif swapping | drain_request | refill_pending[t] | count[t] = 2 then
      send_answer(reply[t], RETRY);
    else
      if count[t] = 0 then
        head[t] := port[t].value;
        head_valid[t] := true;
      else
        write_pending[t] := true;
        assert !write[t].valid "a message is sent before the last one was taken";
        write[t].valid := true;
        write[t].flow := f;
        write[t].value := port[t].value;
      end;
      count[t] := count[t] + 1;
      if stalled & fed < FED_BOUND then
        fed := fed + 1;
      end;
      send_answer(reply[t], ACCEPT);
    end;
    take_flow(lookup[t]);
  end;

  rule "slot control sees the write done"
    write_done[t]
  ==>
  begin
    assert write_pending[t] "unexpected write done";
    write_pending[t] := false;
    write_done[t] := false;
  end;

  rule "slot control asks a refill"
    refill_pending[t] & !refill_sent[t] & !(WRITE_ORDER & write_pending[t])
  ==>
  begin
    send_flow(refill[t], tag);
    refill_sent[t] := true;
  end;

  rule "slot control takes the refill"
    refill_data[t].valid
  ==>
  begin
    assert refill_sent[t] & holds(refill_data[t].flow) "unexpected refill data";
    head[t] := refill_data[t].value;
    head_valid[t] := true;
    refill_pending[t] := false;
    refill_sent[t] := false;
    take_value(refill_data[t]);
  end;
end;

rule "slot control grants"
  resident & !in_flight & !swapping
  & exists t: type_t do head_valid[t] end
==>
var t: type_t;
begin
  t := offer;
  if !head_valid[t] then
    t := (t + 1) % TYPES;
  end;
  assert head[t] = 0 "event issued twice, out of order or with another value";
  undefine head[t];
  head_valid[t] := false;
  if count[t] = 2 then
    refill_pending[t] := true;
  end;
  count[t] := count[t] - 1;
  renumber(tag, t);
  in_flight := true;
  offer := (t + 1) % TYPES;
end;

rule "latency ends"
  in_flight
==>
begin
  in_flight := false;
end;

rule "slot control answers a swap"
  swap_ask.valid
==>
begin
  assert !swapping "unexpected swap request";
  if !resident | idle() then
    swapping := true;
    send_answer(swap_answer, ACCEPT);
  else
    send_answer(swap_answer, RETRY);
  end;
  take_flow(swap_ask);
end;

rule "slot control loads the arriving flow"
  load.valid
==>
begin
  assert swapping "unexpected load";
  if resident then
    undefine backlog[tag];
  end;
  resident := true;
  tag := load.flow;
  count := load.lane;
  for t: type_t do
    head_valid[t] := count[t] > 0;
    if count[t] > 0 then
      head[t] := load.heads[t];
    else
      undefine head[t];
    end;
  end;
  swapping := false;
  undefine load;
  load.valid := false;
  assert !loaded "a message is sent before the last one was taken";
  loaded := true;
end;

-- backlog macros, one access at a time in any order

ruleset t: type_t do
  rule "backlog writes position 1"
    write[t].valid
  ==>
  begin
    undefine backlog[write[t].flow][t][0];
    backlog[write[t].flow][t][1] := write[t].value;
    take_value(write[t]);
    assert !write_done[t] "a message is sent before the last one was taken";
    write_done[t] := true;
  end;

  rule "backlog reads a refill"
    refill[t].valid
  ==>
  var f: flow_t;
  begin
    f := refill[t].flow;
    assert !refill_data[t].valid "a message is sent before the last one was taken";
    refill_data[t].valid := true;
    refill_data[t].flow := f;
    refill_data[t].value := backlog[f][t][1];
    undefine backlog[f][t][1];
    take_flow(refill[t]);
  end;

end;

-- swap control: miss path, with its own backlog reads and writes

ruleset t: type_t do
  rule "miss path takes a request"
    miss_request[t].valid
  ==>
  var f: flow_t;
  begin
    f := miss_request[t].flow;
    assert port[t].state = PORT_MISS & port[t].flow = f "unexpected miss request";
    if miss != MISS_IDLE
       | (DR3_FIX & swap != SWAP_IDLE)
       | (MISS_RECHECK & known & known_tag = f) then
      send_answer(miss_reply[t], RETRY);
    elsif counts[f][t] = 2 then
      -- a full waiting flow drains the slot in the same step
      send_answer(miss_reply[t], RETRY);
      if known then
        stalled := true;
        if DR4_FIX then
          drain_request := true;
        end;
      end;
    else
      -- read counts and row, merge into the holding area
      miss := MISS_MERGE;
      miss_port := t;
      miss_flow := f;
      miss_lane := counts[f];
      miss_row := backlog[f][t];
      miss_row[miss_lane[t]] := port[t].value;
    end;
    take_flow(miss_request[t]);
  end;
end;

rule "miss path writes back"
  miss = MISS_MERGE
==>
begin
  backlog[miss_flow][miss_port] := miss_row;
  miss_lane[miss_port] := miss_lane[miss_port] + 1;
  counts[miss_flow] := miss_lane;
  pending[miss_flow] := true;
  send_answer(miss_reply[miss_port], ACCEPT);
  miss := MISS_IDLE;
  undefine miss_port;
  undefine miss_flow;
  undefine miss_lane;
  undefine miss_row;
end;

-- swap control: age rule, taken at any time as the limit is programmable
rule "oldest waiting flow ages out"
  DR4_FIX & known & !drain_request
  & exists f: flow_t do pending[f] & f != known_tag end
==>
begin
  drain_request := true;
end;

-- swap control: swap and fill

ruleset f: flow_t do
  rule "swap control asks for the slot"
    swap = SWAP_IDLE & pending[f] & !(known & known_tag = f)
    & forall g: flow_t do g < f -> !(pending[g] & !(known & known_tag = g)) end
  ==>
  begin
    send_flow(swap_ask, f);
    swap := SWAP_ASK;
    arriving := f;
  end;
end;

rule "swap control takes the answer"
  swap_answer.valid
==>
begin
  assert swap = SWAP_ASK "unexpected swap answer";
  if swap_answer.answer = ACCEPT then
    swap := SWAP_WAIT;
  else
    swap := SWAP_IDLE;
    undefine arriving;
  end;
  take_answer(swap_answer);
end;

rule "swap reads once the miss path is clear"
  swap = SWAP_WAIT & !(DR3_FIX & miss != MISS_IDLE)
==>
begin
  assert !load.valid "a message is sent before the last one was taken";
  load.valid := true;
  load.flow := arriving;
  load.lane := counts[arriving];
  for t: type_t do
    if counts[arriving][t] > 0 then
      load.heads[t] := backlog[arriving][t][0];
    else
      undefine load.heads[t];
    end;
    undefine backlog[arriving][t][0];
    counts[arriving][t] := 0;
  end;
  pending[arriving] := false;
  known := true;
  known_tag := arriving;
  swap := SWAP_LOAD;
end;

rule "swap control sees the load done"
  loaded
==>
begin
  assert swap = SWAP_LOAD "unexpected load done";
  swap := SWAP_IDLE;
  undefine arriving;
  drain_request := false;
  stalled := false;
  fed := 0;
  loaded := false;
end;

-- ownership
invariant "one resident flow, known alike to slot control and swap control"
  swap != SWAP_LOAD -> (resident = known & (resident -> tag = known_tag));

invariant "resident flow keeps no counts lane"
  resident & swap != SWAP_LOAD -> forall t: type_t do counts[tag][t] = 0 end;

invariant "every event held in exactly one place"
  forall f: flow_t do forall t: type_t do
    owed[f][t] = held(f, t)
  end end;

invariant "a counted head is in the head or being refilled"
  resident -> forall t: type_t do
    (count[t] > 0) = (head_valid[t] | refill_pending[t])
  end;

-- drain: a full waiting flow stops new events of the resident flow
invariant "the resident flow is not fed while a waiting flow is full"
  fed < FED_BOUND;
