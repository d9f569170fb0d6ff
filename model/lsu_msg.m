const
  LANES: 2;
  ENTRIES: 2;
  WORDS: 2;
  BYTES: 2;
  VALUES: 2;
  MAX_REQUESTS: 3;

  -- 1 holds an entry back from draining while its own group is in the
  -- address stage, 0 is the drain rule as first written
  DRAIN_GUARD: 1;

  BUG_YOUNGEST_ONLY: 0;
  BUG_NO_OLDER_MASK: 0;
  BUG_DRAIN_YOUNGEST: 0;
  BUG_LOAD_WAITS_DRAIN: 0;

  SHAPES: 3;
  LOAD_INPUTS: WORDS * SHAPES;
  INPUTS: 1 + LOAD_INPUTS + WORDS * SHAPES;
  DRAIN: LANES;

type
  lane_t: 0..LANES-1;
  requester_t: 0..LANES;
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  word_t: 0..WORDS-1;
  bank_t: 0..WORDS-1;
  byte_t: 0..BYTES-1;
  value_t: 0..VALUES-1;
  input_t: 0..INPUTS-1;
  issued_t: 0..MAX_REQUESTS;

  data_t: array [byte_t] of value_t;
  mask_t: array [byte_t] of boolean;
  older_t: array [entry_t] of boolean;

  kind_t: enum { REQUEST, GRANT, ALLOCATE, ALLOCATED, DRAIN_WRITE, READ, READ_DATA, RESPONSE };

  message_t: record
    full: boolean;
    kind: kind_t;
    bank: bank_t;
    word: word_t;
    mask: mask_t;
    data: data_t;
    older: older_t;
    entry: entry_t;
    lane: lane_t;
  end;

  store_slot_t: record
    store: boolean;
    word: word_t;
    mask: mask_t;
    data: data_t;
  end;

  allocate_t: record
    full: boolean;
    lanes: array [lane_t] of store_slot_t;
    valid: array [lane_t] of boolean;
  end;

  address_state_t: enum { A_IDLE, A_STORE, A_LOAD_ALLOC, A_LOAD_READY, A_LOAD_REQUESTED };
  read_state_t: enum { R_IDLE, R_WAIT_DATA };

  lane_rec_t: record
    address: address_state_t;
    word: word_t;
    mask: mask_t;
    expect: data_t;
    older: older_t;
    read: read_state_t;
    read_mask: mask_t;
    read_expect: data_t;
    fwd_mask: mask_t;
    fwd_data: data_t;
  end;

  entry_rec_t: record
    valid: boolean;
    young: boolean;
    word: word_t;
    mask: mask_t;
    data: data_t;
  end;

var
  lane: array [lane_t] of lane_rec_t;
  sb: array [entry_t] of entry_rec_t;
  head: entry_t;
  count: count_t;
  drain_pending: boolean;
  sram: array [word_t] of data_t;
  issued: issued_t;

  -- channels, one message each
  to_arbiter: array [requester_t] of message_t;
  grant_to: array [requester_t] of message_t;
  allocate: allocate_t;
  allocated_to: array [lane_t] of message_t;
  bank_access: array [bank_t] of message_t;
  read_data_to: array [lane_t] of message_t;
  response: array [lane_t] of message_t;

  -- program-order value of every byte, written at issue
  ghost: array [word_t] of data_t;
  expect_out: array [lane_t] of data_t;

procedure empty(var m: message_t);
begin
  undefine m;
  m.full := false;
end;

function group_in_address(): boolean;
begin
  return exists l: lane_t do lane[l].address != A_IDLE end;
end;

function shape_mask(shape: 0..SHAPES-1): mask_t;
var m: mask_t;
begin
  m[0] := shape != 1;
  m[1] := shape != 0;
  return m;
end;

procedure lookup(w: word_t; older: older_t; load_mask: mask_t;
                 var fwd_mask: mask_t; var fwd_data: data_t);
var e: entry_t;
begin
  for b: byte_t do
    fwd_mask[b] := false;
    undefine fwd_data[b];
  end;

  -- oldest to youngest, so the youngest older entry wins each byte
  for k: 0..ENTRIES-1 do
    if k < count then
      e := (head + k) % ENTRIES;
      if sb[e].valid & sb[e].word = w & (older[e] | BUG_NO_OLDER_MASK = 1) then
        if BUG_YOUNGEST_ONLY = 1 then
          for b: byte_t do
            fwd_mask[b] := false;
            undefine fwd_data[b];
          end;
        end;
        for b: byte_t do
          if sb[e].mask[b] then
            fwd_mask[b] := true;
            fwd_data[b] := sb[e].data[b];
          end;
        end;
      end;
    end;
  end;

  for b: byte_t do
    if !load_mask[b] then
      fwd_mask[b] := false;
      undefine fwd_data[b];
    end;
  end;
end;

-- a request enters its lane in program order, lane 0 first
procedure issue(l: lane_t; i: input_t);
var
  k: 0..INPUTS;
  w: word_t;
begin
  undefine allocate.lanes[l];
  allocate.valid[l] := i != 0;
  if i != 0 & i <= LOAD_INPUTS then
    k := i - 1;
    w := k / SHAPES;
    allocate.lanes[l].store := false;
    lane[l].address := A_LOAD_ALLOC;
    lane[l].word := w;
    lane[l].mask := shape_mask(k % SHAPES);
    for b: byte_t do
      if lane[l].mask[b] then
        lane[l].expect[b] := ghost[w][b];
      end;
    end;
  elsif i > LOAD_INPUTS then
    k := i - 1 - LOAD_INPUTS;
    w := k / SHAPES;
    lane[l].address := A_STORE;
    allocate.lanes[l].store := true;
    allocate.lanes[l].word := w;
    allocate.lanes[l].mask := shape_mask(k % SHAPES);
    -- a store flips every byte it covers, so that each store changes what
    -- a later load must return
    for b: byte_t do
      if allocate.lanes[l].mask[b] then
        allocate.lanes[l].data[b] := 1 - ghost[w][b];
      end;
    end;
    for b: byte_t do
      if allocate.lanes[l].mask[b] then
        ghost[w][b] := allocate.lanes[l].data[b];
      end;
    end;
  end;
end;

-- a group enters the address stage once the previous one has left
ruleset in0: input_t; in1: input_t do
rule "issue group"
  !group_in_address() & !allocate.full & (in0 != 0 | in1 != 0)
  & issued + (in0 != 0 ? 1 : 0) + (in1 != 0 ? 1 : 0) <= MAX_REQUESTS
==>
begin
  for e: entry_t do
    if sb[e].valid then
      sb[e].young := false;
    end;
  end;
  issue(0, in0);
  issue(1, in1);
  allocate.full := true;
  issued := issued + (in0 != 0 ? 1 : 0) + (in1 != 0 ? 1 : 0);
end;
end;

-- store buffer takes a group's stores together, or not at all
rule "allocate"
  allocate.full
==>
var
  stores: count_t;
  older: older_t;
  e: entry_t;
begin
  stores := 0;
  for l: lane_t do
    if allocate.valid[l] & allocate.lanes[l].store then
      stores := stores + 1;
    end;
  end;

  if ENTRIES - count >= stores then
    for x: entry_t do
      older[x] := sb[x].valid;
    end;
    for l: lane_t do
      if allocate.valid[l] then
        if allocated_to[l].full then
          error "allocated message finds its channel busy";
        end;
        allocated_to[l].full := true;
        allocated_to[l].kind := ALLOCATED;
        if !allocate.lanes[l].store then
          allocated_to[l].older := older;
        else
          e := (head + count) % ENTRIES;
          sb[e].valid := true;
          sb[e].young := true;
          sb[e].word := allocate.lanes[l].word;
          sb[e].mask := allocate.lanes[l].mask;
          sb[e].data := allocate.lanes[l].data;
          count := count + 1;
          older[e] := true;
        end;
      end;
    end;
    undefine allocate;
    allocate.full := false;
    for l: lane_t do
      allocate.valid[l] := false;
    end;
  end;
end;

ruleset l: lane_t do

rule "lane takes allocated"
  allocated_to[l].full
==>
begin
  if allocated_to[l].kind != ALLOCATED then
    error "lane receives an unexpected message from the store buffer";
  end;
  switch lane[l].address
  case A_STORE:
    undefine lane[l].word;
    undefine lane[l].mask;
    lane[l].address := A_IDLE;
  case A_LOAD_ALLOC:
    lane[l].older := allocated_to[l].older;
    lane[l].address := A_LOAD_READY;
  else
    error "allocated message reaches a lane that is not waiting for it";
  end;
  empty(allocated_to[l]);
end;

rule "lane requests its bank"
  lane[l].address = A_LOAD_READY & !to_arbiter[l].full & lane[l].read = R_IDLE
  & (BUG_LOAD_WAITS_DRAIN = 0
     | !(exists e: entry_t do sb[e].valid & sb[e].word = lane[l].word end))
==>
begin
  to_arbiter[l].full := true;
  to_arbiter[l].kind := REQUEST;
  to_arbiter[l].bank := lane[l].word;
  to_arbiter[l].word := lane[l].word;
  to_arbiter[l].mask := lane[l].mask;
  to_arbiter[l].older := lane[l].older;
  lane[l].address := A_LOAD_REQUESTED;
end;

rule "lane takes grant"
  grant_to[l].full
==>
begin
  if grant_to[l].kind != GRANT | lane[l].address != A_LOAD_REQUESTED | lane[l].read != R_IDLE then
    error "grant reaches a lane that is not requesting";
  end;
  lane[l].read := R_WAIT_DATA;
  lane[l].read_mask := lane[l].mask;
  lane[l].read_expect := lane[l].expect;
  lane[l].fwd_mask := grant_to[l].mask;
  lane[l].fwd_data := grant_to[l].data;
  lane[l].address := A_IDLE;
  undefine lane[l].word;
  undefine lane[l].mask;
  undefine lane[l].expect;
  undefine lane[l].older;
  empty(grant_to[l]);
end;

rule "lane merges read data"
  read_data_to[l].full & !response[l].full
==>
begin
  if read_data_to[l].kind != READ_DATA | lane[l].read != R_WAIT_DATA then
    error "read data reaches a lane that is not reading";
  end;
  response[l].full := true;
  response[l].kind := RESPONSE;
  for b: byte_t do
    if lane[l].read_mask[b] then
      if lane[l].fwd_mask[b] then
        response[l].data[b] := lane[l].fwd_data[b];
      else
        response[l].data[b] := read_data_to[l].data[b];
      end;
    end;
  end;
  response[l].mask := lane[l].read_mask;
  expect_out[l] := lane[l].read_expect;
  lane[l].read := R_IDLE;
  undefine lane[l].read_mask;
  undefine lane[l].read_expect;
  undefine lane[l].fwd_mask;
  undefine lane[l].fwd_data;
  empty(read_data_to[l]);
end;

rule "response"
  response[l].full
==>
begin
  if response[l].kind != RESPONSE then
    error "lane output carries an unexpected message";
  end;
  for b: byte_t do
    if response[l].mask[b] & response[l].data[b] != expect_out[l][b] then
      error "load byte differs from the youngest older store";
    end;
  end;
  empty(response[l]);
  undefine expect_out[l];
end;

end;

-- drain request for the head entry
function drain_index(): entry_t;
begin
  if BUG_DRAIN_YOUNGEST = 1 then
    return (head + count + ENTRIES - 1) % ENTRIES;
  end;
  return head;
end;

rule "store buffer requests a drain"
  count > 0 & !drain_pending & !to_arbiter[DRAIN].full
  & (DRAIN_GUARD = 0 | !(sb[drain_index()].young & group_in_address()))
==>
var e: entry_t;
begin
  e := drain_index();
  to_arbiter[DRAIN].full := true;
  to_arbiter[DRAIN].kind := REQUEST;
  to_arbiter[DRAIN].bank := sb[e].word;
  to_arbiter[DRAIN].word := sb[e].word;
  to_arbiter[DRAIN].mask := sb[e].mask;
  to_arbiter[DRAIN].data := sb[e].data;
  to_arbiter[DRAIN].entry := e;
  drain_pending := true;
end;

rule "store buffer takes drain grant"
  grant_to[DRAIN].full
==>
var
  e: entry_t;
  d: entry_t;
begin
  if grant_to[DRAIN].kind != GRANT | !drain_pending then
    error "grant reaches a store buffer that is not draining";
  end;
  d := grant_to[DRAIN].entry;
  for k: 0..ENTRIES-1 do
    e := (head + k) % ENTRIES;
    if k < (d + ENTRIES - head) % ENTRIES & sb[e].valid & sb[e].word = sb[d].word then
      error "store reaches the sram ahead of an older store to its word";
    end;
  end;
  undefine sb[d];
  sb[d].valid := false;
  if d = head then
    head := (head + 1) % ENTRIES;
  end;
  count := count - 1;
  drain_pending := false;
  empty(grant_to[DRAIN]);
end;

-- one grant per bank; the bank access register keeps grant order

-- a read is served only after its lane has taken the grant, as the lane info
-- register is loaded at the same edge as the bank access register
ruleset b: bank_t; r: requester_t do
rule "arbiter grants"
  to_arbiter[r].full & to_arbiter[r].bank = b & !bank_access[b].full & !grant_to[r].full
==>
begin
  if to_arbiter[r].kind != REQUEST then
    error "arbiter receives an unexpected message";
  end;
  grant_to[r].full := true;
  grant_to[r].kind := GRANT;
  bank_access[b].full := true;
  bank_access[b].word := to_arbiter[r].word;
  if r = DRAIN then
    bank_access[b].kind := DRAIN_WRITE;
    bank_access[b].mask := to_arbiter[r].mask;
    bank_access[b].data := to_arbiter[r].data;
    grant_to[r].entry := to_arbiter[r].entry;
  else
    bank_access[b].kind := READ;
    bank_access[b].lane := r;
    bank_access[b].mask := to_arbiter[r].mask;
    lookup(to_arbiter[r].word, to_arbiter[r].older, to_arbiter[r].mask,
           grant_to[r].mask, grant_to[r].data);
  end;
  empty(to_arbiter[r]);
end;
end;

ruleset b: bank_t do
rule "bank serves its access"
  bank_access[b].full
  & (bank_access[b].kind != READ
     | (!read_data_to[bank_access[b].lane].full & !grant_to[bank_access[b].lane].full))
==>
var l: lane_t;
begin
  switch bank_access[b].kind
  case DRAIN_WRITE:
    for x: byte_t do
      if bank_access[b].mask[x] then
        sram[bank_access[b].word][x] := bank_access[b].data[x];
      end;
    end;
  case READ:
    l := bank_access[b].lane;
    read_data_to[l].full := true;
    read_data_to[l].kind := READ_DATA;
    for x: byte_t do
      if bank_access[b].mask[x] then
        read_data_to[l].data[x] := sram[bank_access[b].word][x];
      end;
    end;
  else
    error "bank receives an unexpected message";
  end;
  empty(bank_access[b]);
end;
end;

startstate
begin
  for l: lane_t do
    undefine lane[l];
    lane[l].address := A_IDLE;
    lane[l].read := R_IDLE;
    empty(allocated_to[l]);
    empty(read_data_to[l]);
    empty(response[l]);
    undefine expect_out[l];
  end;
  for r: requester_t do
    empty(to_arbiter[r]);
    empty(grant_to[r]);
  end;
  for b: bank_t do
    empty(bank_access[b]);
  end;
  undefine allocate;
  allocate.full := false;
  for l: lane_t do
    allocate.valid[l] := false;
  end;
  for e: entry_t do
    undefine sb[e];
    sb[e].valid := false;
  end;
  head := 0;
  count := 0;
  drain_pending := false;
  issued := 0;
  for w: word_t do
    for x: byte_t do
      sram[w][x] := 0;
      ghost[w][x] := 0;
    end;
  end;
end;

invariant "an idle store path leaves the sram equal to program order"
  (!allocate.full & count = 0
   & (forall l: lane_t do lane[l].address != A_STORE end)
   & (forall b: bank_t do !bank_access[b].full | bank_access[b].kind != DRAIN_WRITE end))
  -> (forall w: word_t do forall x: byte_t do sram[w][x] = ghost[w][x] end end);

ruleset l: lane_t do
liveness "a held lane leaves the address stage"
  lane[l].address = A_IDLE;

liveness "a load in flight responds"
  lane[l].read = R_IDLE & !response[l].full;
end;

liveness "a waiting drain reaches its bank"
  count = 0;
