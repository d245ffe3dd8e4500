const
  PORT_COUNT: 2;
  SLICE_COUNT: 2;
  WAY_COUNT: 2;
  ADDRESS_COUNT: 2;
  OUTSTANDING: 2;
  TOTAL_OUTSTANDING: 2;
  QUEUE_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  EGRESS_DEPTH: 3;
  DECODER: SLICE_COUNT;

type
  port_t: 0..PORT_COUNT-1;
  slice_t: 0..SLICE_COUNT-1;
  requester_t: 0..SLICE_COUNT;
  way_t: 0..WAY_COUNT-1;
  address_t: 0..ADDRESS_COUNT-1;
  bit_t: 0..1;
  slot_t: 0..OUTSTANDING-1;
  length_t: 1..3;
  opcode_t: enum { READ, FILL, WRITE, INVALIDATE, UNKNOWN };
  status_t: enum { DATA, MISS, ACK, VICTIM_ADDRESS, VICTIM, ERROR_STATUS };

  request_t: record
    opcode: opcode_t;
    address: address_t;
    data: bit_t;
    port: port_t;
    slot: slot_t;
  end;

  -- value is the line data (DATA) or the victim data (VICTIM_ADDRESS)
  response_t: record
    port: port_t;
    slot: slot_t;
    status: status_t;
    value: bit_t;
    address: address_t;
  end;

  beat_t: record
    slot: slot_t;
    status: status_t;
    beat: bit_t;
    slice: slice_t;
    value: bit_t;
    address: address_t;
  end;

  line_t: record
    valid: boolean;
    dirty: boolean;
    address: address_t;
    data: bit_t;
  end;

  request_register_t: record
    active: boolean;
    port: port_t;
    beats: length_t;
  end;

  grant_t: record
    active: boolean;
    requester: requester_t;
    beats: length_t;
  end;

  entry_t: record
    slot: slot_t;
    target: requester_t;
    known: boolean;
    status: status_t;
    value: bit_t;
    address: address_t;
  end;

  receiver_t: record
    busy: boolean;
    slot: slot_t;
    status: status_t;
    beat: bit_t;
  end;

var
  cycle_odd: boolean;

  ingress_full: array [port_t] of boolean;
  ingress: array [port_t] of request_t;
  credit: array [port_t] of array [slice_t] of 0..QUEUE_DEPTH;
  credit_pulse: array [slice_t] of array [port_t] of boolean;

  queue: array [slice_t] of array [port_t] of array [0..QUEUE_DEPTH-1] of request_t;
  queue_count: array [slice_t] of array [port_t] of 0..QUEUE_DEPTH;
  issue_last: array [slice_t] of port_t;
  line: array [slice_t] of array [way_t] of line_t;
  replace_next: array [slice_t] of way_t;

  pending: array [requester_t] of array [0..RESPONSE_DEPTH-1] of response_t;
  pending_count: array [requester_t] of 0..RESPONSE_DEPTH;
  request: array [requester_t] of request_register_t;
  sending: array [requester_t] of boolean;
  current: array [requester_t] of response_t;
  beat_index: array [requester_t] of 0..2;

  grant: array [port_t] of grant_t;
  busy: array [port_t] of 0..2;
  last_grant: array [port_t] of requester_t;
  egress_credit: array [port_t] of 0..EGRESS_DEPTH;
  egress: array [port_t] of array [0..EGRESS_DEPTH-1] of beat_t;
  egress_count: array [port_t] of 0..EGRESS_DEPTH;

  outstanding: array [port_t] of array [0..OUTSTANDING-1] of entry_t;
  outstanding_count: array [port_t] of 0..OUTSTANDING;
  receiving: array [port_t] of receiver_t;

function response_length(status: status_t): length_t;
begin
  if status = DATA then
    return 2;
  elsif status = VICTIM_ADDRESS then
    return 3;
  else
    return 1;
  end;
end;

function slice_field(requester: requester_t): slice_t;
begin
  if requester = DECODER then
    return 0;
  else
    return requester;
  end;
end;

function home_slice(address: address_t): slice_t;
begin
  return address % SLICE_COUNT;
end;

function make_beat(response: response_t; index: 0..2; requester: requester_t): beat_t;
var
  b: beat_t;
begin
  undefine b;
  b.slot := response.slot;
  b.slice := slice_field(requester);
  b.beat := 0;
  b.status := response.status;
  if response.status = DATA then
    b.beat := index;
    b.value := response.value;
  elsif response.status = VICTIM_ADDRESS then
    if index = 0 then
      b.address := response.address;
    else
      b.status := VICTIM;
      b.beat := index - 1;
      b.value := response.value;
    end;
  end;
  return b;
end;

function is_header(b: beat_t): boolean;
begin
  return b.beat = 0 & b.status != VICTIM;
end;

function find_entry(p: port_t; slot: slot_t): 0..OUTSTANDING;
begin
  for i := 0 to OUTSTANDING - 1 do
    if i < outstanding_count[p] then
      if outstanding[p][i].slot = slot then
        return i;
      end;
    end;
  end;
  return OUTSTANDING;
end;

procedure remove_entry(p: port_t; index: 0..OUTSTANDING-1);
begin
  for i := 0 to OUTSTANDING - 2 do
    if i >= index & i + 1 < outstanding_count[p] then
      outstanding[p][i] := outstanding[p][i + 1];
    end;
  end;
  outstanding_count[p] := outstanding_count[p] - 1;
  undefine outstanding[p][outstanding_count[p]];
end;

-- home agent receiver: every beat must be the one its port expects next
procedure receive(p: port_t; b: beat_t);
var
  index: 0..OUTSTANDING;
begin
  if !receiving[p].busy then
    if !is_header(b) then
      error "data beat without a header beat";
    end;
    index := find_entry(p, b.slot);
    if index = OUTSTANDING then
      error "response without an outstanding request on this port";
    end;
    for i := 0 to OUTSTANDING - 1 do
      if i < index then
        if outstanding[p][i].target = outstanding[p][index].target then
          error "response overtakes an older request to the same slice";
        end;
      end;
    end;
    assert slice_field(outstanding[p][index].target) = b.slice "response from the wrong slice";
    assert outstanding[p][index].known "response before its lookup";
    assert outstanding[p][index].status = b.status "wrong response status";
    if b.status = DATA then
      assert b.value = outstanding[p][index].value "wrong read data";
      receiving[p].busy := true;
      receiving[p].slot := b.slot;
      receiving[p].status := DATA;
      receiving[p].beat := 1;
    elsif b.status = VICTIM_ADDRESS then
      assert b.address = outstanding[p][index].address "wrong victim address";
      receiving[p].busy := true;
      receiving[p].slot := b.slot;
      receiving[p].status := VICTIM;
      receiving[p].beat := 0;
    else
      remove_entry(p, index);
    end;
  else
    if b.slot != receiving[p].slot | b.status != receiving[p].status | b.beat != receiving[p].beat then
      error "beat out of sequence";
    end;
    index := find_entry(p, b.slot);
    assert index < OUTSTANDING "continuation beat without a request";
    assert b.value = outstanding[p][index].value "wrong data beat";
    if b.status = VICTIM & b.beat = 0 then
      receiving[p].beat := 1;
    else
      remove_entry(p, index);
      undefine receiving[p];
      receiving[p].busy := false;
    end;
  end;
end;

procedure record_expected(response: response_t; target: requester_t);
var
  index: 0..OUTSTANDING;
begin
  index := find_entry(response.port, response.slot);
  assert index < OUTSTANDING "lookup of a request that is not outstanding";
  assert outstanding[response.port][index].target = target "request in the wrong slice";
  assert !outstanding[response.port][index].known "second lookup of one request";
  outstanding[response.port][index].known := true;
  outstanding[response.port][index].status := response.status;
  if !isundefined(response.value) then
    outstanding[response.port][index].value := response.value;
  end;
  if !isundefined(response.address) then
    outstanding[response.port][index].address := response.address;
  end;
end;

procedure push_response(requester: requester_t; response: response_t);
begin
  assert pending_count[requester] < RESPONSE_DEPTH "response queue overflow";
  pending[requester][pending_count[requester]] := response;
  pending_count[requester] := pending_count[requester] + 1;
  record_expected(response, requester);
end;

procedure clear_line(s: slice_t; w: way_t);
begin
  undefine line[s][w];
  line[s][w].valid := false;
end;

procedure lookup(s: slice_t; p: port_t);
var
  r: request_t;
  response: response_t;
  hit: boolean;
  way: way_t;
  victim: way_t;
begin
  r := queue[s][p][0];
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[s][p][i] := queue[s][p][i + 1];
  end;
  queue_count[s][p] := queue_count[s][p] - 1;
  undefine queue[s][p][queue_count[s][p]];
  issue_last[s] := p;

  undefine response;
  response.port := r.port;
  response.slot := r.slot;

  hit := false;
  for w: way_t do
    if line[s][w].valid then
      if line[s][w].address = r.address then
        assert !hit "address held in two ways";
        hit := true;
        way := w;
      end;
    end;
  end;

  if r.opcode = READ then
    if hit then
      response.status := DATA;
      response.value := line[s][way].data;
    else
      response.status := MISS;
    end;
  elsif r.opcode = WRITE then
    if hit then
      line[s][way].data := r.data;
      line[s][way].dirty := true;
      response.status := ACK;
    else
      response.status := MISS;
    end;
  elsif r.opcode = INVALIDATE then
    response.status := ACK;
    if hit then
      if line[s][way].dirty then
        response.status := VICTIM_ADDRESS;
        response.address := r.address;
        response.value := line[s][way].data;
      end;
      clear_line(s, way);
    end;
  elsif r.opcode = FILL then
    response.status := ACK;
    if !hit then
      victim := replace_next[s];
      for w := WAY_COUNT - 1 to 0 by -1 do
        if !line[s][w].valid then
          victim := w;
        end;
      end;
      if line[s][victim].valid then
        replace_next[s] := (victim + 1) % WAY_COUNT;
        if line[s][victim].dirty then
          response.status := VICTIM_ADDRESS;
          response.address := line[s][victim].address;
          response.value := line[s][victim].data;
        end;
      end;
      line[s][victim].valid := true;
      line[s][victim].dirty := false;
      line[s][victim].address := r.address;
      line[s][victim].data := r.data;
    end;
  else
    error "slice received an opcode for the decoder";
  end;

  push_response(s, response);
end;

procedure set_request(requester: requester_t);
begin
  undefine request[requester];
  request[requester].active := pending_count[requester] > 0;
  if pending_count[requester] > 0 then
    request[requester].port := pending[requester][0].port;
    request[requester].beats := response_length(pending[requester][0].status);
  end;
end;

procedure clock(ready_west: boolean; ready_east: boolean);
var
  old_grant: array [port_t] of grant_t;
  new_grant: array [port_t] of grant_t;
  new_pulse: array [slice_t] of array [port_t] of boolean;
  driven: array [port_t] of boolean;
  candidate: requester_t;
  seen: boolean;
  seen_port: port_t;
  p: port_t;
  s: slice_t;
  answer: response_t;
begin
  old_grant := grant;

  -- arbiters
  for q: port_t do
    undefine new_grant[q];
    new_grant[q].active := false;
    if busy[q] > 0 then
      busy[q] := busy[q] - 1;
    else
      for k := 1 to SLICE_COUNT + 1 do
        candidate := (last_grant[q] + k) % (SLICE_COUNT + 1);
        if !new_grant[q].active & request[candidate].active then
          if request[candidate].port = q
             & !(old_grant[q].active & old_grant[q].requester = candidate)
             & egress_credit[q] >= request[candidate].beats then
            new_grant[q].active := true;
            new_grant[q].requester := candidate;
            new_grant[q].beats := request[candidate].beats;
          end;
        end;
      end;
      if new_grant[q].active then
        candidate := new_grant[q].requester;
        last_grant[q] := candidate;
        busy[q] := request[candidate].beats - 1;
        egress_credit[q] := egress_credit[q] - request[candidate].beats;
      end;
    end;
  end;

  -- port output
  for q: port_t do
    if egress_count[q] > 0 & ((q = 0 & ready_west) | (q = 1 & ready_east)) then
      receive(q, egress[q][0]);
      for i := 0 to EGRESS_DEPTH - 2 do
        egress[q][i] := egress[q][i + 1];
      end;
      egress_count[q] := egress_count[q] - 1;
      undefine egress[q][egress_count[q]];
      egress_credit[q] := egress_credit[q] + 1;
    end;
  end;

  -- response merge into egress
  for q: port_t do
    driven[q] := false;
  end;
  for r: requester_t do
    if sending[r] then
      p := current[r].port;
      assert !driven[p] "two beats on one response port in one cycle";
      driven[p] := true;
      assert egress_count[p] < EGRESS_DEPTH "egress overflow";
      egress[p][egress_count[p]] := make_beat(current[r], beat_index[r], r);
      egress_count[p] := egress_count[p] + 1;
      if beat_index[r] + 1 = response_length(current[r].status) then
        sending[r] := false;
        undefine current[r];
        undefine beat_index[r];
      else
        beat_index[r] := beat_index[r] + 1;
      end;
    end;
  end;

  -- grant seen by the requesters
  for r: requester_t do
    seen := false;
    for q: port_t do
      if old_grant[q].active & old_grant[q].requester = r then
        assert !seen "grants from both ports in one cycle";
        seen := true;
        seen_port := q;
      end;
    end;
    if seen then
      assert !sending[r] "grant while the previous response is still leaving";
      assert request[r].active & request[r].port = seen_port "grant without a request";
      assert pending_count[r] > 0 "grant with an empty response queue";
      current[r] := pending[r][0];
      sending[r] := true;
      beat_index[r] := 0;
      for i := 0 to RESPONSE_DEPTH - 2 do
        pending[r][i] := pending[r][i + 1];
      end;
      pending_count[r] := pending_count[r] - 1;
      undefine pending[r][pending_count[r]];
      if response_length(current[r].status) = 3 then
        undefine request[r];
        request[r].active := false;
      else
        set_request(r);
      end;
    else
      set_request(r);
    end;
  end;

  -- lookups on even cycles
  for t: slice_t do
    for q: port_t do
      new_pulse[t][q] := false;
    end;
    if !cycle_odd & pending_count[t] < RESPONSE_DEPTH then
      if queue_count[t][0] > 0 & (queue_count[t][1] = 0 | issue_last[t] = 1) then
        lookup(t, 0);
        new_pulse[t][0] := true;
      elsif queue_count[t][1] > 0 then
        lookup(t, 1);
        new_pulse[t][1] := true;
      end;
    end;
  end;

  -- ingress to slices and decoder
  for q: port_t do
    for t: slice_t do
      if credit_pulse[t][q] then
        assert credit[q][t] < QUEUE_DEPTH "credit returned beyond the queue depth";
        credit[q][t] := credit[q][t] + 1;
      end;
    end;
  end;
  for q: port_t do
    if ingress_full[q] then
      if ingress[q].opcode = UNKNOWN then
        if pending_count[DECODER] = 0 then
          undefine answer;
          answer.port := ingress[q].port;
          answer.slot := ingress[q].slot;
          answer.status := ERROR_STATUS;
          push_response(DECODER, answer);
          ingress_full[q] := false;
          undefine ingress[q];
        end;
      else
        s := home_slice(ingress[q].address);
        if credit[q][s] > 0 then
          assert queue_count[s][q] < QUEUE_DEPTH "request queue overflow";
          queue[s][q][queue_count[s][q]] := ingress[q];
          queue_count[s][q] := queue_count[s][q] + 1;
          credit[q][s] := credit[q][s] - 1;
          ingress_full[q] := false;
          undefine ingress[q];
        end;
      end;
    end;
  end;

  credit_pulse := new_pulse;
  grant := new_grant;
  cycle_odd := !cycle_odd;
end;

function free_slot(p: port_t): slot_t;
var
  used: boolean;
begin
  for k: slot_t do
    used := false;
    for i := 0 to OUTSTANDING - 1 do
      if i < outstanding_count[p] then
        if outstanding[p][i].slot = k then
          used := true;
        end;
      end;
    end;
    if !used then
      return k;
    end;
  end;
  error "no free source ID";
end;

-- every outstanding request sits in exactly one place, and nothing else is in flight
function places(p: port_t; k: slot_t): 0..8;
var
  count: 0..8;
begin
  count := 0;
  if ingress_full[p] then
    if ingress[p].slot = k then
      count := count + 1;
    end;
  end;
  for s: slice_t do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count[s][p] then
        if queue[s][p][i].slot = k then
          count := count + 1;
        end;
      end;
    end;
  end;
  for r: requester_t do
    for i := 0 to RESPONSE_DEPTH - 1 do
      if i < pending_count[r] then
        if pending[r][i].port = p & pending[r][i].slot = k then
          count := count + 1;
        end;
      end;
    end;
    if sending[r] then
      if current[r].port = p & current[r].slot = k & beat_index[r] = 0 then
        count := count + 1;
      end;
    end;
  end;
  for i := 0 to EGRESS_DEPTH - 1 do
    if i < egress_count[p] then
      if egress[p][i].slot = k & is_header(egress[p][i]) then
        count := count + 1;
      end;
    end;
  end;
  if receiving[p].busy then
    if receiving[p].slot = k then
      count := count + 1;
    end;
  end;
  return count;
end;

-- egress credits plus beats granted, in flight or queued equal the FIFO depth
function beats_owed(p: port_t): 0..12;
var
  count: 0..12;
begin
  count := egress_count[p];
  for r: requester_t do
    if sending[r] then
      if current[r].port = p then
        count := count + response_length(current[r].status) - beat_index[r];
      end;
    end;
  end;
  if grant[p].active then
    count := count + grant[p].beats;
  end;
  return count;
end;

startstate "reset"
  undefine ingress;
  undefine queue;
  undefine pending;
  undefine current;
  undefine beat_index;
  undefine egress;
  undefine outstanding;
  cycle_odd := false;
  for p: port_t do
    ingress_full[p] := false;
    for s: slice_t do
      credit[p][s] := QUEUE_DEPTH;
      credit_pulse[s][p] := false;
      queue_count[s][p] := 0;
    end;
    undefine grant[p];
    grant[p].active := false;
    busy[p] := 0;
    last_grant[p] := DECODER;
    egress_credit[p] := EGRESS_DEPTH;
    egress_count[p] := 0;
    outstanding_count[p] := 0;
    undefine receiving[p];
    receiving[p].busy := false;
  end;
  for s: slice_t do
    issue_last[s] := 1;
    replace_next[s] := 0;
    for w: way_t do
      clear_line(s, w);
    end;
  end;
  for r: requester_t do
    pending_count[r] := 0;
    sending[r] := false;
    undefine request[r];
    request[r].active := false;
  end;
endstartstate;

ruleset ready_west: boolean do

  rule "idle"
    true
  ==>
  begin
    clock(ready_west, true);
  end;

  ruleset p: port_t; opcode: opcode_t; address: address_t do
    rule "request"
      !ingress_full[p] & outstanding_count[p] < OUTSTANDING
      & outstanding_count[0] + outstanding_count[1] < TOTAL_OUTSTANDING
      & (opcode != UNKNOWN | (p = 0 & address = 0))
    ==>
    var
      r: request_t;
    begin
      undefine r;
      r.opcode := opcode;
      r.port := p;
      r.slot := free_slot(p);
      if opcode != UNKNOWN then
        r.address := address;
      end;
      if opcode = FILL | opcode = WRITE then
        r.data := p;
      end;
      clock(ready_west, true);
      ingress[p] := r;
      ingress_full[p] := true;
      undefine outstanding[p][outstanding_count[p]];
      outstanding[p][outstanding_count[p]].slot := r.slot;
      outstanding[p][outstanding_count[p]].known := false;
      if opcode = UNKNOWN then
        outstanding[p][outstanding_count[p]].target := DECODER;
      else
        outstanding[p][outstanding_count[p]].target := home_slice(address);
      end;
      outstanding_count[p] := outstanding_count[p] + 1;
    end;
  endruleset;

endruleset;

invariant "each outstanding request in exactly one place"
  forall p: port_t do
    forall k: slot_t do
      places(p, k) = (find_entry(p, k) < OUTSTANDING ? 1 : 0)
    end
  end;

invariant "egress credits balance"
  forall p: port_t do
    egress_credit[p] + beats_owed(p) = EGRESS_DEPTH
  end;

invariant "ownership"
  forall s: slice_t do
    forall v: way_t do
      forall w: way_t do
        (v < w & line[s][v].valid & line[s][w].valid) -> line[s][v].address != line[s][w].address
      end
    end
  end;

invariant "at most one response request per slice"
  forall r: requester_t do
    request[r].active -> pending_count[r] > 0
  end;

liveness "drain"
  outstanding_count[0] = 0 & outstanding_count[1] = 0;
