const
  WAY_COUNT: 2;
  ADDRESS_COUNT: 3;
  SIGNATURE_COUNT: 3;
  WORD_COUNT: 2;
  FIRST_BANK_WORDS: 2;
  BUFFER_DEPTH: 1;
  UPDATE_DEPTH: 3;
  TRAININGS_IN_FLIGHT: 2;

type
  way_t: 0..WAY_COUNT-1;
  address_t: scalarset(ADDRESS_COUNT);
  signature_t: 0..SIGNATURE_COUNT-1;
  word_t: 0..WORD_COUNT-1;
  bank_t: 0..1;
  counter_t: 0..3;
  rrpv_t: 0..3;
  opcode_t: enum { READ, FILL, INVALIDATE };
  status_t: enum { DATA, MISS, ACK };

  tag_t: record
    valid: boolean;
    address: address_t;
    signature: signature_t;
    reuse: boolean;
    rrpv: rrpv_t;
  end;
  row_t: array [way_t] of tag_t;

  response_t: record
    status: status_t;
  end;

  -- counters of one word; counters of other words are undefined
  word_value_t: array [signature_t] of counter_t;

  training_t: record
    signature: signature_t;
    increment: boolean;
  end;

  lookup_t: record
    valid: boolean;
    opcode: opcode_t;
    address: address_t;
    signature: signature_t;
    row: row_t;
    fill_read: counter_t;
    expected: response_t;
    expected_counter: counter_t;
    hit: boolean;
    way: way_t;
    victim: way_t;
  end;

  buffer_entry_t: record
    valid: boolean;
    word: word_t;
    value: word_value_t;
  end;

  write_t: record
    valid: boolean;
    word: word_t;
    value: word_value_t;
  end;

var
  cycle_odd: boolean;
  insert_distant: boolean;

  reference_row: row_t;
  reference_counter: array [signature_t] of counter_t;

  tag_array: row_t;
  bank_counter: array [signature_t] of counter_t;
  compare_stage: lookup_t;
  write_stage: lookup_t;

  buffer: array [0..BUFFER_DEPTH-1] of buffer_entry_t;
  update: array [0..UPDATE_DEPTH-1] of training_t;
  update_count: 0..UPDATE_DEPTH;
  head_reading: boolean;
  fixed_write: array [bank_t] of write_t;
  later_write: array [bank_t] of write_t;
  train_hold: boolean;

-- signatures 0 and 1 share a word, every later signature has a word of its own
function word_of(signature: signature_t): word_t;
begin
  if signature <= 1 then
    return 0;
  else
    return signature - 1;
  end;
end;

function bank_of(word: word_t): bank_t;
begin
  if word < FIRST_BANK_WORDS then
    return 0;
  else
    return 1;
  end;
end;

function trained(value: counter_t; increment: boolean): counter_t;
begin
  if increment then
    if value = 3 then
      return 3;
    else
      return value + 1;
    end;
  else
    if value = 0 then
      return 0;
    else
      return value - 1;
    end;
  end;
end;

procedure clear_tag(var tag: tag_t);
begin
  undefine tag;
  tag.valid := false;
end;

function hit_way(row: row_t; address: address_t): way_t;
begin
  for w: way_t do
    if row[w].valid then
      if row[w].address = address then
        return w;
      end;
    end;
  end;
  error "hit_way called on a miss";
end;

function is_hit(row: row_t; address: address_t): boolean;
begin
  return exists w: way_t do row[w].valid & row[w].address = address end;
end;

-- lowest invalid way, else the lowest way at RRPV 3 after aging
function victim_way(row: row_t): way_t;
var
  oldest: rrpv_t;
begin
  for w: way_t do
    if !row[w].valid then
      return w;
    end;
  end;
  oldest := 0;
  for w: way_t do
    if row[w].rrpv > oldest then
      oldest := row[w].rrpv;
    end;
  end;
  for w: way_t do
    if row[w].rrpv = oldest then
      return w;
    end;
  end;
  error "no victim";
end;

procedure age_row(var row: row_t);
var
  oldest: rrpv_t;
begin
  if forall w: way_t do row[w].valid end then
    oldest := 0;
    for w: way_t do
      if row[w].rrpv > oldest then
        oldest := row[w].rrpv;
      end;
    end;
    for w: way_t do
      row[w].rrpv := row[w].rrpv + 3 - oldest;
    end;
  end;
end;

-- one lookup on a row: sets the new row, the response and the trainings in their order
procedure apply_lookup(opcode: opcode_t; address: address_t; signature: signature_t;
                       counter: counter_t; var row: row_t; var response: response_t;
                       var first: training_t; var has_first: boolean)
var
  w: way_t;
begin
  undefine response;
  undefine first;
  has_first := false;
  if is_hit(row, address) then
    w := hit_way(row, address);
  end;

  if opcode = READ then
    if is_hit(row, address) then
      response.status := DATA;
      row[w].rrpv := 0;
      if !row[w].reuse then
        row[w].reuse := true;
        has_first := true;
        first.signature := row[w].signature;
        first.increment := true;
      end;
    else
      response.status := MISS;
    end;

  elsif opcode = INVALIDATE then
    response.status := ACK;
    if is_hit(row, address) then
      clear_tag(row[w]);
    end;

  else
    response.status := ACK;
    if !is_hit(row, address) & (counter > 0 | insert_distant) then
      age_row(row);
      w := victim_way(row);
      if row[w].valid then
        if !row[w].reuse then
          has_first := true;
          first.signature := row[w].signature;
          first.increment := false;
        end;
      end;
      row[w].valid := true;
      row[w].address := address;
      row[w].signature := signature;
      row[w].reuse := false;
      row[w].rrpv := (counter = 0 ? 3 : 2);
    end;
  end;
end;

function buffer_index(word: word_t): 0..BUFFER_DEPTH;
begin
  for i := 0 to BUFFER_DEPTH - 1 do
    if buffer[i].valid then
      if buffer[i].word = word then
        return i;
      end;
    end;
  end;
  return BUFFER_DEPTH;
end;

-- newest entry at index 0, the oldest drops out
procedure buffer_store(word: word_t; value: word_value_t);
var
  index: 0..BUFFER_DEPTH;
begin
  index := buffer_index(word);
  if index = BUFFER_DEPTH then
    index := BUFFER_DEPTH - 1;
  end;
  for i := BUFFER_DEPTH - 1 to 0 by -1 do
    if i > 0 & i <= index then
      buffer[i] := buffer[i - 1];
    end;
  end;
  buffer[0].valid := true;
  buffer[0].word := word;
  buffer[0].value := value;
end;

function bank_word(word: word_t): word_value_t;
var
  value: word_value_t;
begin
  undefine value;
  for s: signature_t do
    if word_of(s) = word then
      value[s] := bank_counter[s];
    end;
  end;
  return value;
end;

procedure bank_write(write: write_t);
begin
  for s: signature_t do
    if word_of(s) = write.word then
      bank_counter[s] := write.value[s];
      if compare_stage.valid then
        if compare_stage.opcode = FILL & compare_stage.signature = s then
          compare_stage.fill_read := write.value[s];
        end;
      end;
    end;
  end;
end;

-- counter seen by the fill in its compare cycle
function fill_counter(stage: lookup_t): counter_t;
var
  word: word_t;
  value: counter_t;
  index: 0..BUFFER_DEPTH;
begin
  word := word_of(stage.signature);
  value := stage.fill_read;
  if later_write[bank_of(word)].valid then
    if later_write[bank_of(word)].word = word then
      value := later_write[bank_of(word)].value[stage.signature];
    end;
  end;
  if fixed_write[bank_of(word)].valid then
    if fixed_write[bank_of(word)].word = word then
      value := fixed_write[bank_of(word)].value[stage.signature];
    end;
  end;
  index := buffer_index(word);
  if index < BUFFER_DEPTH then
    value := buffer[index].value[stage.signature];
  end;
  for i := 0 to UPDATE_DEPTH - 1 do
    if i < update_count then
      if update[i].signature = stage.signature then
        value := trained(value, update[i].increment);
      end;
    end;
  end;
  return value;
end;

procedure pop_update();
begin
  for i := 0 to UPDATE_DEPTH - 1 do
    if i + 1 < UPDATE_DEPTH then
      update[i] := update[i + 1];
    end;
  end;
  update_count := update_count - 1;
  undefine update[update_count];
  head_reading := false;
end;

-- head of the update queue applied to a known word value
procedure train_head(value: word_value_t; var write: write_t);
var
  signature: signature_t;
  next: word_value_t;
begin
  signature := update[0].signature;
  next := value;
  next[signature] := trained(value[signature], update[0].increment);
  buffer_store(word_of(signature), next);
  undefine write;
  write.valid := false;
  if next[signature] != value[signature] then
    write.valid := true;
    write.word := word_of(signature);
    write.value := next;
  end;
  pop_update();
end;

procedure set_hold();
begin
  train_hold := update_count + TRAININGS_IN_FLIGHT > UPDATE_DEPTH;
end;

procedure odd_edge();
var
  used: array [bank_t] of boolean;
  row: row_t;
  response: response_t;
  training: training_t;
  has_training: boolean;
  counter: counter_t;
  write: write_t;
  bank: bank_t;
  index: 0..BUFFER_DEPTH;
  pushed: boolean;
begin
  -- write-back of the lookup issued three edges ago
  has_training := false;
  if write_stage.valid then
    counter := 0;
    if write_stage.opcode = FILL then
      counter := fill_counter(write_stage);
      if !is_hit(write_stage.row, write_stage.address) then
        assert counter = write_stage.expected_counter "fill counter differs from issue order";
      end;
    end;
    row := write_stage.row;
    apply_lookup(write_stage.opcode, write_stage.address, write_stage.signature,
                 counter, row, response, training, has_training);
    assert response = write_stage.expected "response differs from issue order";
    tag_array := row;
    if compare_stage.valid then
      compare_stage.row := row;
    end;
    undefine write_stage;
    write_stage.valid := false;
  end;

  -- counter bank writes, the fixed step first
  for b: bank_t do
    used[b] := false;
    if fixed_write[b].valid then
      bank_write(fixed_write[b]);
      undefine fixed_write[b];
      fixed_write[b].valid := false;
      used[b] := true;
    elsif later_write[b].valid then
      bank_write(later_write[b]);
      undefine later_write[b];
      later_write[b].valid := false;
      used[b] := true;
    end;
  end;

  -- update queue head
  if update_count > 0 & !head_reading then
    bank := bank_of(word_of(update[0].signature));
    index := buffer_index(word_of(update[0].signature));
    if index < BUFFER_DEPTH then
      if !later_write[bank].valid then
        train_head(buffer[index].value, write);
        if write.valid then
          if used[bank] then
            later_write[bank] := write;
          else
            bank_write(write);
          end;
        end;
      end;
    elsif !used[bank] & !later_write[bank].valid then
      head_reading := true;
    end;
  end;

  if has_training then
    assert update_count < UPDATE_DEPTH "update queue overflow";
    update[update_count] := training;
    update_count := update_count + 1;
  end;

  set_hold();
end;

procedure even_edge();
var
  write: write_t;
  bank: bank_t;
begin
  -- training read data registered
  if head_reading then
    bank := bank_of(word_of(update[0].signature));
    train_head(bank_word(word_of(update[0].signature)), write);
    if write.valid then
      assert !fixed_write[bank].valid "two writes in one fixed slot";
      fixed_write[bank] := write;
    end;
  end;

  -- compare
  if compare_stage.valid then
    write_stage := compare_stage;
    undefine compare_stage;
    compare_stage.valid := false;
  end;

  set_hold();
end;

-- issue: the tag row and the fill counter are read, and the lookup is completed in issue order
procedure issue(opcode: opcode_t; address: address_t; signature: signature_t);
var
  training: training_t;
  has_training: boolean;
begin
  undefine compare_stage;
  compare_stage.valid := true;
  compare_stage.opcode := opcode;
  compare_stage.address := address;
  compare_stage.row := tag_array;
  compare_stage.signature := signature;
  if opcode = FILL then
    compare_stage.fill_read := bank_counter[signature];
    compare_stage.expected_counter := reference_counter[signature];
  end;

  apply_lookup(opcode, address, signature,
               (opcode = FILL ? reference_counter[signature] : 0),
               reference_row, compare_stage.expected, training, has_training);
  if has_training then
    reference_counter[training.signature] := trained(reference_counter[training.signature], training.increment);
  end;
end;

function quiet(): boolean;
begin
  return !compare_stage.valid & !write_stage.valid & update_count = 0
         & !fixed_write[0].valid & !fixed_write[1].valid
         & !later_write[0].valid & !later_write[1].valid;
end;

ruleset distant: boolean do
  startstate "reset"
    cycle_odd := false;
    insert_distant := distant;
    for w: way_t do
      clear_tag(reference_row[w]);
      clear_tag(tag_array[w]);
    end;
    for s: signature_t do
      reference_counter[s] := 1;
      bank_counter[s] := 1;
    end;
    undefine compare_stage;
    compare_stage.valid := false;
    undefine write_stage;
    write_stage.valid := false;
    for i := 0 to BUFFER_DEPTH - 1 do
      undefine buffer[i];
      buffer[i].valid := false;
    end;
    undefine update;
    update_count := 0;
    head_reading := false;
    for b: bank_t do
      undefine fixed_write[b];
      fixed_write[b].valid := false;
      undefine later_write[b];
      later_write[b].valid := false;
    end;
    train_hold := false;
  endstartstate;
endruleset;

rule "odd edge"
  cycle_odd
==>
begin
  odd_edge();
  cycle_odd := false;
end;

rule "even edge, no issue"
  !cycle_odd
==>
begin
  even_edge();
  cycle_odd := true;
end;

ruleset opcode: opcode_t; address: address_t; signature: signature_t do
  rule "even edge, issue"
    !cycle_odd & !train_hold & (signature = 0 | opcode = FILL)
  ==>
  begin
    even_edge();
    issue(opcode, address, signature);
    cycle_odd := true;
  end;
endruleset;

invariant "ownership"
  forall v: way_t do
    forall w: way_t do
      (v != w & tag_array[v].valid & tag_array[w].valid) -> tag_array[v].address != tag_array[w].address
    end
  end;

invariant "state matches issue order when the pipeline is empty"
  quiet() -> (tag_array = reference_row & bank_counter = reference_counter);

function buffer_current(): boolean;
var
  value: word_value_t;
begin
  for i := 0 to BUFFER_DEPTH - 1 do
    if buffer[i].valid then
      value := bank_word(buffer[i].word);
      if value != buffer[i].value then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "buffer holds the newest word"
  quiet() -> buffer_current();

liveness "drain"
  quiet();
