const
  LANES: 2;
  ENTRIES: 2;
  WORDS: 2;
  BYTES: 2;
  VALUES: 2;
  ONE_BANK: 0;
  FWD_STAGE: 1;
  MAX_REQUESTS: 4;

  -- 1 holds an entry back from draining while its own group is in the
  -- address stage, 0 is the drain rule as first written
  DRAIN_GUARD: 1;

  BUG_YOUNGEST_ONLY: 0;
  BUG_NO_OLDER_MASK: 0;
  BUG_NO_LOAD_STALL: 0;
  BUG_DRAIN_YOUNGEST: 0;
  BUG_FIXED_PRIORITY: 0;

  -- request codes, none then loads then stores, each by word and shape
  SHAPES: 3;
  LOAD_INPUTS: WORDS * SHAPES;
  INPUTS: 1 + LOAD_INPUTS + WORDS * SHAPES;
  NONE: LANES + 1;
  ROOM_LIMIT: ENTRIES * (LANES + 1);

type
  lane_t: 0..LANES-1;
  requester_t: 0..LANES;
  winner_t: 0..LANES+1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  word_t: 0..WORDS-1;
  bank_t: 0..WORDS-1;
  byte_t: 0..BYTES-1;
  value_t: 0..VALUES-1;
  input_t: 0..INPUTS-1;
  wait_t: 0..LANES+1;
  room_wait_t: 0..ROOM_LIMIT+1;
  issued_t: 0..MAX_REQUESTS;

  data_t: array [byte_t] of value_t;
  mask_t: array [byte_t] of boolean;
  older_t: array [entry_t] of boolean;
  winners_t: array [bank_t] of winner_t;

  request_t: record
    valid: boolean;
    store: boolean;
    word: word_t;
    mask: mask_t;
    data: data_t;
    expect: data_t;
    granted: boolean;
    older: older_t;
    wait: wait_t;
  end;

  entry_rec_t: record
    valid: boolean;
    young: boolean;
    word: word_t;
    mask: mask_t;
    data: data_t;
  end;

  op_t: enum { IDLE, READ, WRITE };

  bank_access_t: record
    op: op_t;
    lane: lane_t;
    word: word_t;
    mask: mask_t;
    data: data_t;
  end;

  lane_info_t: record
    valid: boolean;
    word: word_t;
    mask: mask_t;
    expect: data_t;
    older: older_t;
    fwd_mask: mask_t;
    fwd_data: data_t;
    sram: data_t;
  end;

  response_t: record
    valid: boolean;
    data: data_t;
  end;

var
  s0: array [lane_t] of request_t;
  a: array [lane_t] of request_t;
  a_allocated: boolean;
  room_wait: room_wait_t;
  sb: array [entry_t] of entry_rec_t;
  head: entry_t;
  count: count_t;
  drain_wait: wait_t;
  rot: requester_t;
  bank: array [bank_t] of bank_access_t;
  binfo: array [lane_t] of lane_info_t;
  rinfo: array [lane_t] of lane_info_t;
  dreg: array [lane_t] of lane_info_t;
  wreg: array [lane_t] of response_t;
  sram: array [word_t] of data_t;
  issued: issued_t;

  -- req_ready, a function of the registered state kept to make guards cheap
  req_ready: boolean;

  -- program-order value of every byte, written at issue
  ghost: array [word_t] of data_t;

function bank_of(w: word_t): bank_t;
begin
  if ONE_BANK = 1 then
    return 0;
  end;
  return w;
end;

function s0_valid(): boolean;
begin
  return exists l: lane_t do s0[l].valid end;
end;

function group_valid(): boolean;
begin
  return exists l: lane_t do a[l].valid end;
end;

function group_stores(): count_t;
var n: count_t;
begin
  n := 0;
  for l: lane_t do
    if a[l].valid & a[l].store then
      n := n + 1;
    end;
  end;
  return n;
end;

function can_allocate(): boolean;
begin
  return group_valid() & !a_allocated & ENTRIES - count >= group_stores();
end;

function loads_arbitrate(): boolean;
begin
  if !group_valid() then
    return false;
  end;
  if a_allocated | group_stores() = 0 then
    return true;
  end;
  return BUG_NO_LOAD_STALL = 1 & can_allocate();
end;

function drain_index(): entry_t;
begin
  if BUG_DRAIN_YOUNGEST = 1 then
    return (head + count + ENTRIES - 1) % ENTRIES;
  end;
  return head;
end;

function drain_requests(b: bank_t): boolean;
begin
  if count = 0 then
    return false;
  end;
  if DRAIN_GUARD = 1 & sb[drain_index()].young then
    return false;
  end;
  return bank_of(sb[drain_index()].word) = b;
end;

function requests(r: requester_t; b: bank_t): boolean;
begin
  if r = LANES then
    return drain_requests(b);
  end;
  return a[r].valid & !a[r].store & !a[r].granted & loads_arbitrate()
         & bank_of(a[r].word) = b;
end;

procedure arbitrate(var winner: winners_t);
var
  first: requester_t;
  r: requester_t;
begin
  first := rot;
  if BUG_FIXED_PRIORITY = 1 then
    first := 0;
  end;
  for b: bank_t do
    winner[b] := NONE;
    for k: requester_t do
      r := (first + k) % (LANES + 1);
      if winner[b] = NONE & requests(r, b) then
        winner[b] := r;
      end;
    end;
  end;
end;

function group_leaves(winner: winners_t): boolean;
var done: boolean;
begin
  if !group_valid() then
    return false;
  end;
  if !a_allocated & !can_allocate() then
    return false;
  end;
  for l: lane_t do
    if a[l].valid & !a[l].store & !a[l].granted then
      done := false;
      for b: bank_t do
        if winner[b] = l then
          done := true;
        end;
      end;
      if !done then
        return false;
      end;
    end;
  end;
  return true;
end;

-- S0 is empty or moves to A this cycle
function ready(): boolean;
var winner: winners_t;
begin
  if !s0_valid() then
    return true;
  end;
  if !group_valid() then
    return true;
  end;
  arbitrate(winner);
  return group_leaves(winner);
end;

-- older mask as latched at allocation, for a load arbitrating in that cycle
function older_at_allocation(j: lane_t): older_t;
var
  older: older_t;
  e: entry_t;
  n: count_t;
begin
  for x: entry_t do
    older[x] := sb[x].valid;
  end;
  n := 0;
  for l: lane_t do
    if a[l].valid & a[l].store then
      e := (head + count + n) % ENTRIES;
      if l < j then
        older[e] := true;
      end;
      n := n + 1;
    end;
  end;
  return older;
end;

function older_now(l: lane_t): older_t;
begin
  if a_allocated then
    return a[l].older;
  end;
  return older_at_allocation(l);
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

  -- bytes outside the load are dropped by alignment
  for b: byte_t do
    if !load_mask[b] then
      fwd_mask[b] := false;
      undefine fwd_data[b];
    end;
  end;
end;

function shape_mask(shape: 0..SHAPES-1): mask_t;
var m: mask_t;
begin
  m[0] := shape != 1;
  m[1] := shape != 0;
  return m;
end;

-- requests enter S0 in program order, lane 0 first
procedure issue(l: lane_t; i: input_t);
var
  k: 0..INPUTS;
  w: word_t;
begin
  undefine s0[l];
  s0[l].valid := i != 0;
  if i != 0 & i <= LOAD_INPUTS then
    k := i - 1;
    w := k / SHAPES;
    s0[l].store := false;
    s0[l].word := w;
    s0[l].mask := shape_mask(k % SHAPES);
    for b: byte_t do
      if s0[l].mask[b] then
        s0[l].expect[b] := ghost[w][b];
      end;
    end;
  elsif i > LOAD_INPUTS then
    k := i - 1 - LOAD_INPUTS;
    w := k / SHAPES;
    s0[l].store := true;
    s0[l].word := w;
    s0[l].mask := shape_mask(k % SHAPES);
    -- a store flips every byte it covers, so that each store changes what
    -- a later load must return
    for b: byte_t do
      if s0[l].mask[b] then
        s0[l].data[b] := 1 - ghost[w][b];
      end;
    end;
    for b: byte_t do
      if s0[l].mask[b] then
        ghost[w][b] := s0[l].data[b];
      end;
    end;
  end;
end;

procedure clear_lane_info(var info: lane_info_t);
begin
  undefine info;
  info.valid := false;
end;

ruleset in0: input_t; in1: input_t do
rule "cycle"
  (req_ready | (in0 = 0 & in1 = 0))
  & issued + (in0 != 0 ? 1 : 0) + (in1 != 0 ? 1 : 0) <= MAX_REQUESTS
==>
var
  winner: winners_t;
  allocate: boolean;
  leaves: boolean;
  moves: boolean;
  take: boolean;
  drained: boolean;
  e: entry_t;
  d: entry_t;
  l: lane_t;
begin
  arbitrate(winner);
  allocate := can_allocate();
  leaves := group_leaves(winner);
  moves := s0_valid() & (!group_valid() | leaves);
  take := req_ready;

  -- response register, checked against program order
  for j: lane_t do
    if dreg[j].valid then
      wreg[j].valid := true;
      for b: byte_t do
        if dreg[j].mask[b] then
          if dreg[j].fwd_mask[b] then
            wreg[j].data[b] := dreg[j].fwd_data[b];
          else
            wreg[j].data[b] := dreg[j].sram[b];
          end;
          if wreg[j].data[b] != dreg[j].expect[b] then
            error "load byte differs from the youngest older store";
          end;
        else
          undefine wreg[j].data[b];
        end;
      end;
    else
      undefine wreg[j];
      wreg[j].valid := false;
    end;
  end;

  -- read data register
  dreg := rinfo;

  -- sram cycle and late lookup
  for j: lane_t do
    rinfo[j] := binfo[j];
    if binfo[j].valid then
      if bank[bank_of(binfo[j].word)].op != READ | bank[bank_of(binfo[j].word)].lane != j then
        error "bank access register does not hold the lane's read";
      end;
      for b: byte_t do
        if binfo[j].mask[b] then
          rinfo[j].sram[b] := sram[binfo[j].word][b];
        end;
      end;
      if FWD_STAGE = 2 then
        lookup(binfo[j].word, binfo[j].older, binfo[j].mask,
               rinfo[j].fwd_mask, rinfo[j].fwd_data);
      end;
      undefine rinfo[j].older;
      undefine rinfo[j].word;
    end;
  end;

  -- sram writes at the same edge
  for b: bank_t do
    if bank[b].op = WRITE then
      for x: byte_t do
        if bank[b].mask[x] then
          sram[bank[b].word][x] := bank[b].data[x];
        end;
      end;
    end;
  end;

  -- bank access registers from this cycle's grants
  drained := false;
  d := drain_index();
  for j: lane_t do
    clear_lane_info(binfo[j]);
  end;
  for b: bank_t do
    undefine bank[b];
    bank[b].op := IDLE;
    if winner[b] = LANES then
      for k: 0..ENTRIES-1 do
        e := (head + k) % ENTRIES;
        if k < count & e != d & sb[e].valid & sb[e].word = sb[d].word
           & (k < (d + ENTRIES - head) % ENTRIES) then
          error "store reaches the sram ahead of an older store to its word";
        end;
      end;
      bank[b].op := WRITE;
      bank[b].word := sb[d].word;
      bank[b].mask := sb[d].mask;
      bank[b].data := sb[d].data;
      drained := true;
    elsif winner[b] != NONE then
      l := winner[b];
      bank[b].op := READ;
      bank[b].lane := l;
      bank[b].word := a[l].word;
      binfo[l].valid := true;
      binfo[l].word := a[l].word;
      binfo[l].mask := a[l].mask;
      binfo[l].expect := a[l].expect;
      if FWD_STAGE = 1 then
        lookup(a[l].word, older_now(l), a[l].mask, binfo[l].fwd_mask, binfo[l].fwd_data);
      else
        binfo[l].older := older_now(l);
      end;
    end;
  end;

  -- bounded waits
  if count > 0 & (exists b: bank_t do drain_requests(b) end) & !drained then
    drain_wait := drain_wait + 1;
  else
    drain_wait := 0;
  end;
  for j: lane_t do
    if a[j].valid & !a[j].store & !a[j].granted then
      if exists b: bank_t do requests(j, b) & winner[b] = j end then
        a[j].granted := true;
        a[j].wait := 0;
      elsif exists b: bank_t do requests(j, b) end then
        a[j].wait := a[j].wait + 1;
      end;
    end;
  end;
  if group_valid() & !a_allocated & !allocate then
    room_wait := room_wait + 1;
  else
    room_wait := 0;
  end;

  -- older masks latch from the registered buffer state
  if allocate then
    for j: lane_t do
      if a[j].valid & !a[j].store then
        a[j].older := older_at_allocation(j);
      end;
    end;
  end;

  -- drain and allocation
  if drained then
    undefine sb[d];
    sb[d].valid := false;
    if d = head then
      head := (head + 1) % ENTRIES;
    end;
    count := count - 1;
  end;
  if allocate then
    for j: lane_t do
      if a[j].valid & a[j].store then
        e := (head + count) % ENTRIES;
        sb[e].valid := true;
        sb[e].young := true;
        sb[e].word := a[j].word;
        sb[e].mask := a[j].mask;
        sb[e].data := a[j].data;
        count := count + 1;
      end;
    end;
    a_allocated := true;
  end;

  -- address register, group lock step
  if leaves then
    for x: entry_t do
      if sb[x].valid then
        sb[x].young := false;
      end;
    end;
  end;
  if leaves | !group_valid() then
    for j: lane_t do
      undefine a[j];
      a[j].valid := false;
    end;
    a_allocated := false;
  end;
  if moves then
    a := s0;
    for j: lane_t do
      if a[j].valid & !a[j].store then
        a[j].granted := false;
        a[j].wait := 0;
      end;
    end;
  end;

  -- request register
  if take then
    issue(0, in0);
    issue(1, in1);
    issued := issued + (in0 != 0 ? 1 : 0) + (in1 != 0 ? 1 : 0);
  end;

  rot := (rot + 1) % (LANES + 1);
  req_ready := ready();
end;
end;

startstate
begin
  for l: lane_t do
    undefine s0[l];
    s0[l].valid := false;
    undefine a[l];
    a[l].valid := false;
    clear_lane_info(binfo[l]);
    clear_lane_info(rinfo[l]);
    clear_lane_info(dreg[l]);
    undefine wreg[l];
    wreg[l].valid := false;
  end;
  a_allocated := false;
  room_wait := 0;
  for e: entry_t do
    undefine sb[e];
    sb[e].valid := false;
  end;
  head := 0;
  count := 0;
  drain_wait := 0;
  rot := 0;
  issued := 0;
  req_ready := true;
  for b: bank_t do
    undefine bank[b];
    bank[b].op := IDLE;
  end;
  for w: word_t do
    for b: byte_t do
      sram[w][b] := 0;
      ghost[w][b] := 0;
    end;
  end;
end;

invariant "a held lane is granted within LANES cycles"
  forall l: lane_t do
    a[l].valid & !a[l].store -> a[l].wait <= LANES
  end;

invariant "a waiting drain is granted within LANES cycles"
  drain_wait <= LANES;

invariant "a group waiting for room is allocated in time"
  room_wait <= ROOM_LIMIT;

invariant "an idle store path leaves the sram equal to program order"
  ((forall l: lane_t do !(s0[l].valid & s0[l].store) & !(a[l].valid & a[l].store) end)
   & count = 0
   & (forall b: bank_t do bank[b].op != WRITE end))
  -> (forall w: word_t do forall b: byte_t do sram[w][b] = ghost[w][b] end end);
