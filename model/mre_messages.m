const
  SLOTS: 2;
  DESTS: 2;
  RING: 2;                   -- window entries per destination
  PSN_MOD: 16;               -- stands in for 2^24
  HALF: 8;
  MAX_AGE: 1;                -- a message lags the head by at most this many PSNs
  RETRY_LIMIT: 2;
  REP_DEPTH: 1;              -- replicas in flight
  ACK_DEPTH: 1;              -- acks in flight
  CREDIT_CLOSES: false;      -- receivers may take their credit back to 0
  QUEUE_DEPTH: 1;            -- replicas between pick and TX store read
  SACK_BITS: 1;              -- RING - 1

type
  slot_t: scalarset(SLOTS);
  dest_t: scalarset(DESTS);
  group_t: array [dest_t] of boolean;
  pos_t: 0..RING-1;
  ptr_t: 0..2*RING-1;
  dist_t: 0..2*RING-1;
  psn_t: 0..PSN_MOD-1;
  credit_t: 0..RING;
  limit_t: 0..2*RING;
  high_t: 0..RING;
  retry_t: 0..RETRY_LIMIT;
  count_t: 0..DESTS;
  rep_index_t: 0..REP_DEPTH-1;
  rep_count_t: 0..REP_DEPTH;
  ack_index_t: 0..ACK_DEPTH-1;
  ack_count_t: 0..ACK_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  sack_t: array [0..SACK_BITS-1] of boolean;

  slot_state_t: enum { FREE, POSTED, ACTIVE };
  ack_kind_t: enum { ACK, SACK, CREDIT };

  -- one window ring entry; retx and sacked only while in [head, sent)
  entry_t: record
    slot: slot_t;
    data: boolean;           -- descriptor of the occupant when appended
    failed: boolean;
    retx: boolean;
    sacked: boolean;
  end;

  dest_state_t: record
    ring: array [pos_t] of entry_t;
    walked: ptr_t;
    head: ptr_t;
    sent: ptr_t;
    tail: ptr_t;
    base: psn_t;             -- PSN of the head entry
    limit: limit_t;          -- credit limit less the base PSN
    high: high_t;            -- highest SACKed entry plus one, from head
    retry: retry_t;
    failed: boolean;
  end;

  receiver_t: record
    expected: psn_t;         -- cumulative PSN
    held: sack_t;            -- PSN expected+1+i received
    credit: credit_t;
    granted: psn_t;          -- latest limit it announced
  end;

  replica_t: record
    dest: dest_t;
    slot: slot_t;
    data: boolean;
    psn: psn_t;
    retx: boolean;
  end;

  ack_t: record
    dest: dest_t;
    kind: ack_kind_t;
    cum: psn_t;
    bits: sack_t;
    credit: credit_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    group: group_t;
    count: count_t;          -- retire counter
    fail: boolean;
    member: array [dest_t] of boolean;   -- counted at the bitmap read
    received: array [dest_t] of boolean; -- the receiver holds its replica
  end;

var
  store: array [slot_t] of boolean;     -- TX store, one bit tells occupants apart
  slots: array [slot_t] of slot_rec_t;
  dest: array [dest_t] of dest_state_t;
  rcv: array [dest_t] of receiver_t;

  expanding: boolean;
  exp_slot: slot_t;
  exp_left: array [dest_t] of boolean;

  queue: array [0..QUEUE_DEPTH-1] of replica_t;
  queue_count: queue_count_t;
  next_first: array [dest_t] of psn_t;  -- PSN the next first send must carry

  rep_net: array [rep_index_t] of replica_t;
  rep_count: rep_count_t;
  ack_net: array [ack_index_t] of ack_t;
  ack_count: ack_count_t;

-- FUNCTIONS AND PROCEDURES

function ptr_add(p: ptr_t; n: dist_t): ptr_t;
begin
  return (p + n) % (2 * RING);
end;

function ptr_dist(a: ptr_t; b: ptr_t): dist_t;
begin
  return (a + 2 * RING - b) % (2 * RING);
end;

function pos(p: ptr_t): pos_t;
begin
  return p % RING;
end;

function psn_add(p: psn_t; n: 0..PSN_MOD-1): psn_t;
begin
  return (p + n) % PSN_MOD;
end;

function psn_diff(a: psn_t; b: psn_t): psn_t;
begin
  return (a + PSN_MOD - b) % PSN_MOD;
end;

function min_credit(l: limit_t): limit_t;
begin
  if l < RING then
    return l;
  end;
  return RING;
end;

function queued_for_slot(s: slot_t): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].slot = s then
      return true;
    end;
  end;
  return false;
end;

function queued_for_dest(d: dest_t): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].dest = d then
      return true;
    end;
  end;
  return false;
end;

function retx_pending(d: dest_t): boolean;
var p: ptr_t;
begin
  p := dest[d].head;
  while p != dest[d].sent do
    if dest[d].ring[pos(p)].retx then
      return true;
    end;
    p := ptr_add(p, 1);
  end;
  return false;
end;

function unsent_without_credit(d: dest_t): boolean;
begin
  return dest[d].sent != dest[d].tail
       & ptr_dist(dest[d].sent, dest[d].head) >= min_credit(dest[d].limit);
end;

function credit_later(candidate: psn_t; held: psn_t): boolean;
var diff: psn_t;
begin
  diff := psn_diff(candidate, held);
  return diff != 0 & diff < HALF;
end;

-- NETWORK

procedure send_replica(r: replica_t);
begin
  if rep_count < REP_DEPTH then
    rep_net[rep_count] := r;
    rep_count := rep_count + 1;
  end;
end;

procedure send_ack(a: ack_t);
begin
  if ack_count < ACK_DEPTH then
    ack_net[ack_count] := a;
    ack_count := ack_count + 1;
  end;
end;

procedure drop_replica(i: rep_index_t);
var j: 0..REP_DEPTH;
begin
  j := i + 1;
  while j < rep_count do
    rep_net[j - 1] := rep_net[j];
    j := j + 1;
  end;
  rep_count := rep_count - 1;
  undefine rep_net[rep_count];
end;

procedure drop_ack(i: ack_index_t);
var j: 0..ACK_DEPTH;
begin
  j := i + 1;
  while j < ack_count do
    ack_net[j - 1] := ack_net[j];
    j := j + 1;
  end;
  ack_count := ack_count - 1;
  undefine ack_net[ack_count];
end;

-- The network never delivers a message that lags the head by more than
-- MAX_AGE PSNs, which stands in for the packet lifetime being far shorter
-- than a wrap of the 24-bit PSN.
procedure age_out(d: dest_t);
var i: 0..ACK_DEPTH;
begin
  i := 0;
  while i < rep_count do
    if rep_net[i].dest = d
     & psn_diff(dest[d].base, rep_net[i].psn) > MAX_AGE
     & psn_diff(dest[d].base, rep_net[i].psn) < HALF then
      drop_replica(i);
    else
      i := i + 1;
    end;
  end;
  i := 0;
  while i < ack_count do
    if ack_net[i].dest = d
     & psn_diff(dest[d].base, ack_net[i].cum) > MAX_AGE
     & psn_diff(dest[d].base, ack_net[i].cum) < HALF then
      drop_ack(i);
    else
      i := i + 1;
    end;
  end;
end;

-- Every rule uses PSNs and ring pointers only through modular differences,
-- so each destination is kept with its head PSN at 0 and walked at 0.
-- Shifting all of its PSNs and rotating its ring is exact and keeps states
-- that differ only by where they stand in the PSN space from counting apart.
procedure normalize(d: dest_t);
var shift: psn_t;
var turn: ptr_t;
var old: array [pos_t] of entry_t;
begin
  shift := dest[d].base;
  if shift != 0 then
    dest[d].base := 0;
    rcv[d].expected := psn_diff(rcv[d].expected, shift);
    rcv[d].granted := psn_diff(rcv[d].granted, shift);
    next_first[d] := psn_diff(next_first[d], shift);
    for i := 0 to REP_DEPTH-1 do
      if i < rep_count then
        if rep_net[i].dest = d then
          rep_net[i].psn := psn_diff(rep_net[i].psn, shift);
        end;
      end;
    end;
    for i := 0 to ACK_DEPTH-1 do
      if i < ack_count then
        if ack_net[i].dest = d then
          ack_net[i].cum := psn_diff(ack_net[i].cum, shift);
        end;
      end;
    end;
    for i := 0 to QUEUE_DEPTH-1 do
      if i < queue_count then
        if queue[i].dest = d then
          queue[i].psn := psn_diff(queue[i].psn, shift);
        end;
      end;
    end;
  end;

  turn := dest[d].walked;
  if turn != 0 then
    old := dest[d].ring;
    undefine dest[d].ring;
    for p: pos_t do
      if !isundefined(old[p].slot) then
        dest[d].ring[(p + RING - pos(turn)) % RING] := old[p];
      end;
    end;
    dest[d].walked := 0;
    dest[d].head := ptr_dist(dest[d].head, turn);
    dest[d].sent := ptr_dist(dest[d].sent, turn);
    dest[d].tail := ptr_dist(dest[d].tail, turn);
  end;
end;

-- ENGINE STEPS

procedure move_head(d: dest_t; n: dist_t);
begin
  for k := 1 to 2*RING-1 do
    if k <= n then
      undefine dest[d].ring[pos(dest[d].head)].retx;
      undefine dest[d].ring[pos(dest[d].head)].sacked;
      dest[d].head := ptr_add(dest[d].head, 1);
    end;
  end;
  assert dest[d].limit >= n | dest[d].failed "credit limit behind the head";
  if dest[d].limit >= n then
    dest[d].limit := dest[d].limit - n;
  else
    dest[d].limit := 0;
  end;
  dest[d].base := psn_add(dest[d].base, n);
  if dest[d].high > n then
    dest[d].high := dest[d].high - n;
  else
    dest[d].high := 0;
  end;
  age_out(d);
  normalize(d);
end;

-- Failure walks the ring up to tail, unsent entries included, with the failure flag.
procedure fail_dest(d: dest_t);
var p: ptr_t;
begin
  dest[d].failed := true;
  p := dest[d].head;
  while p != dest[d].tail do
    dest[d].ring[pos(p)].failed := true;
    p := ptr_add(p, 1);
  end;
  dest[d].sent := dest[d].tail;
  move_head(d, ptr_dist(dest[d].tail, dest[d].head));
  dest[d].retry := 0;
  dest[d].limit := 0;
  next_first[d] := dest[d].base;
end;

procedure take_credit(d: dest_t; cum: psn_t; credit: credit_t);
var candidate: psn_t;
begin
  candidate := psn_add(cum, credit);
  if credit_later(candidate, psn_add(dest[d].base, dest[d].limit)) then
    assert psn_diff(candidate, dest[d].base) <= 2*RING "credit limit out of range";
    dest[d].limit := psn_diff(candidate, dest[d].base);
    dest[d].retry := 0;
  end;
end;

procedure receiver_ack(d: dest_t; kind: ack_kind_t);
var a: ack_t;
begin
  a.dest := d;
  a.kind := kind;
  a.cum := rcv[d].expected;
  a.bits := rcv[d].held;
  a.credit := rcv[d].credit;
  if kind = ACK then
    for i := 0 to SACK_BITS-1 do
      if rcv[d].held[i] then
        a.kind := SACK;
      end;
    end;
  end;
  if credit_later(psn_add(rcv[d].expected, rcv[d].credit), rcv[d].granted) then
    rcv[d].granted := psn_add(rcv[d].expected, rcv[d].credit);
  end;
  send_ack(a);
end;

procedure shift_held(d: dest_t);
var k: 0..SACK_BITS;
begin
  k := 1;
  while k < SACK_BITS do
    rcv[d].held[k - 1] := rcv[d].held[k];
    k := k + 1;
  end;
  rcv[d].held[SACK_BITS-1] := false;
end;

-- START

startstate
begin
  for s: slot_t do
    store[s] := false;
    slots[s].state := FREE;
    undefine slots[s].group;
    undefine slots[s].count;
    undefine slots[s].fail;
    undefine slots[s].member;
    undefine slots[s].received;
  end;
  for d: dest_t do
    undefine dest[d].ring;
    dest[d].walked := 0;
    dest[d].head := 0;
    dest[d].sent := 0;
    dest[d].tail := 0;
    dest[d].base := 0;
    dest[d].limit := RING;
    dest[d].high := 0;
    dest[d].retry := 0;
    dest[d].failed := false;
    rcv[d].expected := 0;
    next_first[d] := 0;
    for i := 0 to SACK_BITS-1 do
      rcv[d].held[i] := false;
    end;
    rcv[d].credit := RING;
    rcv[d].granted := RING;
  end;
  undefine rep_net;
  rep_count := 0;
  undefine ack_net;
  ack_count := 0;
  expanding := false;
  undefine exp_slot;
  undefine exp_left;
  undefine queue;
  queue_count := 0;
end;

-- POST AND ANNOUNCE

procedure post(s: slot_t; g: group_t);
begin
  store[s] := !store[s];
  slots[s].state := POSTED;
  slots[s].group := g;
end;

ruleset s: slot_t do
  rule "post to an empty group"
    slots[s].state = FREE
  ==>
  var g: group_t;
  begin
    for d: dest_t do
      g[d] := false;
    end;
    post(s, g);
  end;

  rule "post to every destination"
    slots[s].state = FREE
  ==>
  var g: group_t;
  begin
    for d: dest_t do
      g[d] := true;
    end;
    post(s, g);
  end;
end;

ruleset s: slot_t; m: dest_t do
  rule "post to one destination"
    slots[s].state = FREE
  ==>
  var g: group_t;
  begin
    for d: dest_t do
      g[d] := d = m;
    end;
    post(s, g);
  end;
end;

ruleset s: slot_t do
  rule "announce"
    slots[s].state = POSTED & !expanding
  ==>
  var n: count_t;
  begin
    n := 0;
    slots[s].fail := false;
    for d: dest_t do
      slots[s].received[d] := false;
      slots[s].member[d] := slots[s].group[d] & !dest[d].failed;
      if slots[s].member[d] then
        n := n + 1;
      elsif slots[s].group[d] then
        slots[s].fail := true;
      end;
    end;
    slots[s].count := n;
    slots[s].state := ACTIVE;
    if n > 0 then
      expanding := true;
      exp_slot := s;
      for d: dest_t do
        exp_left[d] := slots[s].member[d];
      end;
    end;
  end;
end;

-- A member that failed since the bitmap read is still appended, with head
-- and sent moving along with tail, so the walk retires it with the flag.
ruleset d: dest_t do
  rule "append"
    expanding & exp_left[d]
    & ptr_dist(dest[d].tail, dest[d].walked) < RING
  ==>
  var p: pos_t;
  begin
    p := pos(dest[d].tail);
    dest[d].ring[p].slot := exp_slot;
    dest[d].ring[p].data := store[exp_slot];
    dest[d].ring[p].failed := dest[d].failed;
    dest[d].ring[p].retx := false;
    dest[d].ring[p].sacked := false;
    dest[d].tail := ptr_add(dest[d].tail, 1);
    if dest[d].failed then
      dest[d].sent := dest[d].tail;
      move_head(d, 1);
      next_first[d] := dest[d].base;
    end;
    exp_left[d] := false;
    if forall e: dest_t do !exp_left[e] endforall then
      expanding := false;
      undefine exp_slot;
      undefine exp_left;
    end;
  end;
end;

-- WALK AND RETIRE

ruleset d: dest_t do
  rule "walk"
    dest[d].walked != dest[d].head
  ==>
  var e: entry_t;
  begin
    e := dest[d].ring[pos(dest[d].walked)];
    assert slots[e.slot].state = ACTIVE & slots[e.slot].count > 0
      "walk of an entry whose slot has retired";
    assert slots[e.slot].member[d] "walk of an entry for a non-member";
    slots[e.slot].count := slots[e.slot].count - 1;
    if e.failed then
      slots[e.slot].fail := true;
    end;
    undefine dest[d].ring[pos(dest[d].walked)];
    dest[d].walked := ptr_add(dest[d].walked, 1);
    normalize(d);
  end;
end;

-- The slice holds the retire while a replica of the slot waits for its TX read.
ruleset s: slot_t do
  rule "retire and complete"
    slots[s].state = ACTIVE & slots[s].count = 0
    & !(expanding & exp_slot = s) & !queued_for_slot(s)
  ==>
  var p: ptr_t;
  begin
    for d: dest_t do
      assert !slots[s].member[d] | slots[s].received[d] | dest[d].failed
        "completion before every member received or failed";
      p := dest[d].walked;
      while p != dest[d].tail do
        assert dest[d].ring[pos(p)].slot != s "slot freed under a ring entry";
        p := ptr_add(p, 1);
      end;
    end;
    slots[s].state := FREE;
    undefine slots[s].group;
    undefine slots[s].count;
    undefine slots[s].fail;
    undefine slots[s].member;
    undefine slots[s].received;
  end;
end;

-- ISSUE

ruleset d: dest_t do
  rule "pick retransmission"
    !dest[d].failed & queue_count < QUEUE_DEPTH & retx_pending(d)
  ==>
  var p: ptr_t;
  var r: replica_t;
  begin
    p := dest[d].head;
    while !dest[d].ring[pos(p)].retx do
      p := ptr_add(p, 1);
    end;
    dest[d].ring[pos(p)].retx := false;
    r.dest := d;
    r.slot := dest[d].ring[pos(p)].slot;
    r.data := dest[d].ring[pos(p)].data;
    r.psn := psn_add(dest[d].base, ptr_dist(p, dest[d].head));
    r.retx := true;
    queue[queue_count] := r;
    queue_count := queue_count + 1;
  end;

  rule "pick first send"
    !dest[d].failed & queue_count < QUEUE_DEPTH & !retx_pending(d)
    & dest[d].sent != dest[d].tail
    & ptr_dist(dest[d].sent, dest[d].head) < min_credit(dest[d].limit)
  ==>
  var r: replica_t;
  begin
    r.dest := d;
    r.slot := dest[d].ring[pos(dest[d].sent)].slot;
    r.data := dest[d].ring[pos(dest[d].sent)].data;
    r.psn := psn_add(dest[d].base, ptr_dist(dest[d].sent, dest[d].head));
    r.retx := false;
    dest[d].sent := ptr_add(dest[d].sent, 1);
    queue[queue_count] := r;
    queue_count := queue_count + 1;
  end;
end;

rule "TX store read"
  queue_count > 0
==>
var r: replica_t;
var k: 0..QUEUE_DEPTH;
begin
  r := queue[0];
  assert slots[r.slot].state = ACTIVE "TX read of a retired slot";
  assert store[r.slot] = r.data "replica carries another chunk's descriptor";
  if !r.retx then
    assert r.psn = next_first[r.dest] "first sends out of PSN order";
    next_first[r.dest] := psn_add(r.psn, 1);
  end;
  k := 1;
  while k < QUEUE_DEPTH do
    queue[k - 1] := queue[k];
    k := k + 1;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  send_replica(r);
end;

-- RECEIVERS

ruleset i: rep_index_t do
  rule "receive replica"
    i < rep_count
  ==>
  var r: replica_t;
  var d: dest_t;
  var offset: psn_t;
  begin
    r := rep_net[i];
    d := r.dest;
    drop_replica(i);
    offset := psn_diff(r.psn, rcv[d].expected);
    if offset < HALF then
      assert psn_diff(rcv[d].granted, rcv[d].expected) > offset
        "replica beyond the credit granted";
      assert offset < RING "replica beyond the receive window";
      if slots[r.slot].state = ACTIVE & store[r.slot] = r.data then
        slots[r.slot].received[d] := true;
      end;
      if offset = 0 then
        rcv[d].expected := psn_add(rcv[d].expected, 1);
        while rcv[d].held[0] do
          shift_held(d);
          rcv[d].expected := psn_add(rcv[d].expected, 1);
        end;
        shift_held(d);
      else
        rcv[d].held[offset - 1] := true;
      end;
    end;
    receiver_ack(d, ACK);
  end;

  rule "lose replica"
    i < rep_count
  ==>
  begin
    drop_replica(i);
  end;
end;

ruleset i: ack_index_t do
  rule "lose ack"
    i < ack_count
  ==>
  begin
    drop_ack(i);
  end;
end;

-- Receivers repeat credit updates, and may change the credit at any time.
ruleset d: dest_t; open: boolean do
  rule "credit update"
    ack_count < ACK_DEPTH & (open | CREDIT_CLOSES)
  ==>
  begin
    rcv[d].credit := open ? RING : 0;
    receiver_ack(d, CREDIT);
  end;
end;

-- ACK PIPELINE

ruleset i: ack_index_t do
  rule "receive ack"
    i < ack_count
  ==>
  var a: ack_t;
  var d: dest_t;
  var advance: psn_t;
  var outstanding: dist_t;
  var old_high: high_t;
  var new_high: high_t;
  var j: dist_t;
  begin
    a := ack_net[i];
    d := a.dest;
    drop_ack(i);
    if !dest[d].failed then
      advance := psn_diff(a.cum, dest[d].base);
      outstanding := ptr_dist(dest[d].sent, dest[d].head);
      if a.kind != CREDIT & advance <= outstanding then
        if advance > 0 then
          move_head(d, advance);
          dest[d].retry := 0;
          a.cum := psn_diff(a.cum, advance);
        end;
        if a.kind = SACK then
          old_high := dest[d].high;
          new_high := old_high;
          outstanding := ptr_dist(dest[d].sent, dest[d].head);
          for b := 0 to SACK_BITS-1 do
            if a.bits[b] then
              j := b + 1;
              assert j < outstanding "SACK of a PSN never sent";
              dest[d].ring[pos(ptr_add(dest[d].head, j))].sacked := true;
              if j + 1 > new_high then
                new_high := j + 1;
              end;
            end;
          end;
          for k := 0 to RING-1 do
            if k >= old_high & k + 1 < new_high then
              if !dest[d].ring[pos(ptr_add(dest[d].head, k))].sacked then
                dest[d].ring[pos(ptr_add(dest[d].head, k))].retx := true;
              end;
            end;
          end;
          dest[d].high := new_high;
        end;
      end;
      take_credit(d, a.cum, a.credit);
    end;
  end;
end;

-- TIMEOUT

-- Ignored, and not counted, while a replica of the destination waits for
-- its TX read or a retransmission is marked.
ruleset d: dest_t do
  rule "timeout"
    !dest[d].failed
    & (dest[d].sent != dest[d].head | unsent_without_credit(d))
    & !queued_for_dest(d) & !retx_pending(d)
  ==>
  var p: ptr_t;
  begin
    dest[d].retry := dest[d].retry + 1;
    if dest[d].retry = RETRY_LIMIT then
      fail_dest(d);
    else
      p := dest[d].head;
      while p != dest[d].sent do
        if !dest[d].ring[pos(p)].sacked then
          dest[d].ring[pos(p)].retx := true;
        end;
        p := ptr_add(p, 1);
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "pointers in order"
  forall d: dest_t do
    ptr_dist(dest[d].head, dest[d].walked) <= ptr_dist(dest[d].tail, dest[d].walked)
    & ptr_dist(dest[d].sent, dest[d].walked) <= ptr_dist(dest[d].tail, dest[d].walked)
    & ptr_dist(dest[d].head, dest[d].walked) <= ptr_dist(dest[d].sent, dest[d].walked)
    & ptr_dist(dest[d].tail, dest[d].walked) <= RING
  endforall;

invariant "receiver never ahead of the sends"
  forall d: dest_t do
    dest[d].failed
    | psn_diff(rcv[d].expected, dest[d].base) <= ptr_dist(dest[d].sent, dest[d].head)
  endforall;

invariant "credit limit never beyond the grant"
  forall d: dest_t do
    dest[d].failed
    | psn_diff(psn_add(dest[d].base, dest[d].limit), rcv[d].granted) = 0
    | !credit_later(psn_add(dest[d].base, dest[d].limit), rcv[d].granted)
  endforall;

liveness "engine drains"
  !expanding & queue_count = 0
  & forall s: slot_t do slots[s].state = FREE endforall;
