const
  DESTS: 1;
  RING: 4;
  PSN_MOD: 16;
  CREDIT: 3;                 -- credit carried by every ack
  RETRY_LIMIT: 2;
  MAX_ADVANCE: 2;            -- entries one ack may acknowledge

type
  dest_t: 0..DESTS-1;
  pos_t: 0..RING-1;
  ptr_t: 0..2*RING-1;
  dist_t: 0..2*RING-1;
  psn_t: 0..PSN_MOD-1;
  slot_t: ptr_t;             -- stands for the slot: the ring pointer it was appended at
  limit_t: 0..2*RING;
  retry_t: 0..RETRY_LIMIT;
  high_t: 0..RING;
  hold_t: 0..2;
  mask_t: array [pos_t] of boolean;

  ack_op_t: enum { NONE, ACK, SACK, TIMEOUT };
  in_op_t: enum { IDLE, IN_ACK, IN_SACK };

  -- PSN context word: base PSN, the head pointer that goes with it, retransmit mask
  psn_ctx_t: record
    base: psn_t;
    head: ptr_t;
    retx: mask_t;
  end;

  -- SACK context word: base copy, highest SACKed entry plus one, SACKed mask, retries
  sack_ctx_t: record
    base: psn_t;
    high: high_t;
    sacked: mask_t;
    retry: retry_t;
  end;

  psn_write_t: record
    valid: boolean;
    addr: dest_t;
    data: psn_ctx_t;
  end;

  sack_write_t: record
    valid: boolean;
    addr: dest_t;
    data: sack_ctx_t;
  end;

  dest_flops_t: record
    walked: ptr_t;
    head: ptr_t;
    sent: ptr_t;
    tail: ptr_t;
    limit: limit_t;          -- credit limit less the head PSN
    retx_pending: boolean;
    first_hole: pos_t;
    failed: boolean;
    hold: hold_t;            -- cycles left before a retransmission pick
    eligible: boolean;       -- first send, registered
    room_two: boolean;       -- look-ahead: room for two more sends
    pending_two: boolean;    -- look-ahead: two entries pending
    timeout_pending: boolean;
  end;

  pick_t: record
    valid: boolean;
    dest: dest_t;
    retx: boolean;
    ptr: ptr_t;
  end;

  read_t: record
    valid: boolean;
    dest: dest_t;
    retx: boolean;
    ptr: ptr_t;
    ctx: psn_ctx_t;
    slot: slot_t;
  end;

  ack_stage_t: record
    op: ack_op_t;
    dest: dest_t;
    cum: psn_t;
    bit: boolean;            -- SACK bit 0: PSN cum+1 received
  end;

  ack_read_t: record
    op: ack_op_t;
    dest: dest_t;
    cum: psn_t;
    bit: boolean;
    ctx: sack_ctx_t;
  end;

var
  flops: array [dest_t] of dest_flops_t;
  psn_rf: array [dest_t] of psn_ctx_t;
  sack_rf: array [dest_t] of sack_ctx_t;
  psn_wq: psn_write_t;       -- write register in front of the regfile
  sack_wq: sack_write_t;
  window: array [dest_t] of array [pos_t] of slot_t;

  pick: pick_t;
  read: read_t;
  ack0: ack_stage_t;
  ack1: ack_read_t;

  -- reference state, updated at once, against which the pipeline is checked
  ref_base: array [dest_t] of psn_t;
  ref_owed: array [dest_t] of mask_t;       -- marked and not picked since
  issued: array [dest_t] of ptr_t;          -- first sends out of the slice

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

function in_window(p: ptr_t; lo: ptr_t; hi: ptr_t): boolean;
begin
  return ptr_dist(p, lo) < ptr_dist(hi, lo);
end;

function min_credit(l: limit_t): limit_t;
begin
  if l < RING then
    return l;
  end;
  return RING;
end;

-- lowest marked entry in [head, sent) at or after from, as a ring position
function lowest_mark(d: dest_t; m: mask_t; from: ptr_t; head: ptr_t; sent: ptr_t): dist_t;
var p: ptr_t;
begin
  p := from;
  while in_window(p, head, sent) do
    if m[pos(p)] then
      return ptr_dist(p, head);
    end;
    p := ptr_add(p, 1);
  end;
  return 2*RING-1;
end;

-- REGFILE READS
-- A read of the address written in this cycle or in the one before takes
-- the write data, since the regfile lands a write one cycle after it.

function read_psn(d: dest_t; w: psn_write_t): psn_ctx_t;
begin
  if w.valid & w.addr = d then
    return w.data;
  end;
  if psn_wq.valid & psn_wq.addr = d then
    return psn_wq.data;
  end;
  return psn_rf[d];
end;

function read_sack(d: dest_t; w: sack_write_t): sack_ctx_t;
begin
  if w.valid & w.addr = d then
    return w.data;
  end;
  if sack_wq.valid & sack_wq.addr = d then
    return sack_wq.data;
  end;
  return sack_rf[d];
end;

function in_flight(d: dest_t): boolean;
begin
  return (pick.valid & pick.dest = d) | (read.valid & read.dest = d);
end;

-- START

startstate
begin
  for d: dest_t do
    flops[d].walked := 0;
    flops[d].head := 0;
    flops[d].sent := 0;
    flops[d].tail := 0;
    flops[d].limit := CREDIT;
    flops[d].retx_pending := false;
    undefine flops[d].first_hole;
    flops[d].failed := false;
    flops[d].hold := 0;
    flops[d].eligible := false;
    flops[d].room_two := true;
    flops[d].pending_two := false;
    flops[d].timeout_pending := false;
    psn_rf[d].base := 0;
    psn_rf[d].head := 0;
    sack_rf[d].base := 0;
    sack_rf[d].high := 0;
    sack_rf[d].retry := 0;
    for p: pos_t do
      psn_rf[d].retx[p] := false;
      sack_rf[d].sacked[p] := false;
      ref_owed[d][p] := false;
    end;
    undefine window[d];
    ref_base[d] := 0;
    issued[d] := 0;
  end;
  undefine psn_wq;
  psn_wq.valid := false;
  undefine sack_wq;
  sack_wq.valid := false;
  undefine pick;
  pick.valid := false;
  undefine read;
  read.valid := false;
  undefine ack0;
  ack0.op := NONE;
  undefine ack1;
  ack1.op := NONE;
end;

-- ONE CLOCK CYCLE
-- Inputs: an ack or a timeout for one destination, and an expansion append.
-- Every register below takes its next value from the state before the edge.

ruleset op: in_op_t; ad: dest_t; advance: 0..MAX_ADVANCE; bit: boolean;
        tmo: boolean; td: dest_t; append: boolean; xd: dest_t do
  rule "cycle"
    (op = IDLE -> (ad = 0 & advance = 0 & !bit))
    & (op = IN_ACK -> !bit)
    & (op != IDLE -> ptr_dist(issued[ad], flops[ad].head) >= advance
                     & !flops[ad].failed)
    & (op = IN_SACK -> bit & ptr_dist(issued[ad], flops[ad].head) > advance + 1)
    & (!tmo -> td = 0)
    & (tmo -> !flops[td].timeout_pending
              & !(ack0.op = TIMEOUT & ack0.dest = td)
              & !(ack1.op = TIMEOUT & ack1.dest = td))
    & (!append -> xd = 0)
    & (append -> op = IDLE)
  ==>
  var nf: array [dest_t] of dest_flops_t;
  var psn_w: psn_write_t;
  var sack_w: sack_write_t;
  var pctx: psn_ctx_t;
  var sctx: sack_ctx_t;
  var new_pick: pick_t;
  var new_read: read_t;
  var new_ack0: ack_stage_t;
  var new_ack1: ack_read_t;
  var d: dest_t;
  var p: ptr_t;
  var psn: psn_t;
  var advance_ack: psn_t;
  var candidate: psn_t;
  var base_in: psn_t;
  var old_high: high_t;
  var new_high: high_t;
  var hole: dist_t;
  var ack_hole: pos_t;
  var ack_sets_hole: boolean;
  var issue_hole: pos_t;
  var issue_sets_hole: boolean;
  var keep: boolean;
  var got_pick: boolean;
  var room: dist_t;
  var pending: dist_t;
  begin
    base_in := ref_base[ad];
    nf := flops;
    psn_w.valid := false;
    undefine psn_w.addr;
    undefine psn_w.data;
    sack_w.valid := false;
    undefine sack_w.addr;
    undefine sack_w.data;
    ack_sets_hole := false;
    issue_sets_hole := false;
    undefine ack_hole;
    undefine issue_hole;

    -- ACK STAGE 2: window advance, hole search, regfile writes
    if ack1.op != NONE & !flops[ack1.dest].failed then
      d := ack1.dest;
      sctx := ack1.ctx;
      assert sctx.base = ref_base[d] "SACK context read stale base";
      pctx := read_psn(d, psn_w);
      if ack1.op = TIMEOUT then
          sctx.retry := sctx.retry + 1;
          if sctx.retry = RETRY_LIMIT then
            -- failure walks up to tail, unsent entries included
            nf[d].failed := true;
            p := flops[d].head;
            while p != flops[d].tail do
              pctx.retx[pos(p)] := false;
              sctx.sacked[pos(p)] := false;
              ref_owed[d][pos(p)] := false;
              p := ptr_add(p, 1);
            end;
            ref_base[d] := psn_add(ref_base[d], ptr_dist(flops[d].tail, flops[d].head));
            nf[d].head := flops[d].tail;
            nf[d].sent := flops[d].tail;
            issued[d] := flops[d].tail;
            nf[d].retx_pending := false;
            undefine nf[d].first_hole;
            sctx.retry := 0;
            sctx.high := 0;
            nf[d].limit := 0;
          else
            p := flops[d].head;
            while p != flops[d].sent do
              if !sctx.sacked[pos(p)] then
                pctx.retx[pos(p)] := true;
                ref_owed[d][pos(p)] := true;
              end;
              p := ptr_add(p, 1);
            end;
            hole := lowest_mark(d, pctx.retx, flops[d].head, flops[d].head, flops[d].sent);
            if hole < RING then
              ack_sets_hole := true;
              ack_hole := pos(ptr_add(flops[d].head, hole));
            end;
          end;
          sctx.base := ref_base[d];
          pctx.base := ref_base[d];
          pctx.head := nf[d].head;
      elsif psn_diff(ack1.cum, sctx.base) <= ptr_dist(flops[d].sent, flops[d].head) then
        advance_ack := psn_diff(ack1.cum, sctx.base);
        -- accepted: head, both base copies and the masks move together
        p := flops[d].head;
        for k := 1 to RING do
          if k <= advance_ack then
            pctx.retx[pos(p)] := false;
            sctx.sacked[pos(p)] := false;
            ref_owed[d][pos(p)] := false;
            p := ptr_add(p, 1);
          end;
        end;
        nf[d].head := p;
        ref_base[d] := psn_add(ref_base[d], advance_ack);
        if advance_ack > 0 then
          sctx.retry := 0;
        end;
        if sctx.high > advance_ack then
          sctx.high := sctx.high - advance_ack;
        else
          sctx.high := 0;
        end;
        if ack1.op = SACK then
          old_high := sctx.high;
          new_high := old_high;
          if ack1.bit then
            sctx.sacked[pos(ptr_add(p, 1))] := true;
            if new_high < 2 then
              new_high := 2;
            end;
          end;
          for k := 0 to RING-1 do
            if k >= old_high & k + 1 < new_high then
              if !sctx.sacked[pos(ptr_add(p, k))] then
                pctx.retx[pos(ptr_add(p, k))] := true;
                ref_owed[d][pos(ptr_add(p, k))] := true;
              end;
            end;
          end;
          sctx.high := new_high;
        end;
        hole := lowest_mark(d, pctx.retx, p, p, flops[d].sent);
        if hole < RING then
          ack_sets_hole := true;
          ack_hole := pos(ptr_add(p, hole));
        else
          nf[d].retx_pending := false;
          undefine nf[d].first_hole;
        end;
        if flops[d].limit >= advance_ack then
          nf[d].limit := flops[d].limit - advance_ack;
        else
          nf[d].limit := 0;
        end;
        sctx.base := ref_base[d];
        pctx.base := ref_base[d];
        pctx.head := p;
      end;
      -- the credit limit moves only forward
      if ack1.op != TIMEOUT & !nf[d].failed then
        candidate := psn_diff(psn_add(ack1.cum, CREDIT), ref_base[d]);
        if psn_diff(candidate, nf[d].limit) != 0 & psn_diff(candidate, nf[d].limit) < PSN_MOD / 2 then
          nf[d].limit := candidate;
        end;
      end;
      psn_w.valid := true;
      psn_w.addr := d;
      psn_w.data := pctx;
      sack_w.valid := true;
      sack_w.addr := d;
      sack_w.data := sctx;
    end;

    -- ISSUE STAGE 2: PSN formation, first-hole update from the mask read
    if read.valid then
      d := read.dest;
      if in_window(read.ptr, nf[d].head, nf[d].sent) then
        psn := psn_add(read.ctx.base, ptr_dist(read.ptr, read.ctx.head));
        assert psn = psn_add(ref_base[d], ptr_dist(read.ptr, nf[d].head))
          "replica PSN does not match its entry";
        assert read.slot = read.ptr "replica carries another entry's slot";
        if read.retx then
          ref_owed[d][pos(read.ptr)] := false;
        else
          assert read.ptr = issued[d] "first sends out of order";
          issued[d] := ptr_add(issued[d], 1);
        end;
      end;
      if read.retx then
        issue_sets_hole := true;
        hole := lowest_mark(d, read.ctx.retx, ptr_add(read.ptr, 1), read.ctx.head, flops[d].sent);
        if hole < RING then
          if in_window(ptr_add(read.ctx.head, hole), nf[d].head, nf[d].sent) then
            issue_hole := pos(ptr_add(read.ctx.head, hole));
          end;
        end;
      end;
    end;

    -- first-hole index: the ack pipeline wins and takes the lower index
    if ack_sets_hole then
      d := ack1.dest;
      nf[d].retx_pending := true;
      nf[d].first_hole := ack_hole;
      if issue_sets_hole & read.dest = d & !isundefined(issue_hole) then
        if (issue_hole + RING - pos(nf[d].head)) % RING
           < (ack_hole + RING - pos(nf[d].head)) % RING then
          nf[d].first_hole := issue_hole;
        end;
      end;
    end;
    -- An index that the ack pipeline set after the pick is kept if it is the
    -- lower one, because the mask read may predate it.
    if issue_sets_hole & !(ack_sets_hole & ack1.dest = read.dest) then
      d := read.dest;
      keep := flops[d].retx_pending & flops[d].first_hole != pos(read.ptr)
              & in_window(ptr_add(nf[d].head, (flops[d].first_hole + RING - pos(nf[d].head)) % RING),
                          nf[d].head, nf[d].sent);
      if !isundefined(issue_hole) then
        nf[d].retx_pending := true;
        nf[d].first_hole := issue_hole;
        if keep then
          if (flops[d].first_hole + RING - pos(nf[d].head)) % RING
             < (issue_hole + RING - pos(nf[d].head)) % RING then
            nf[d].first_hole := flops[d].first_hole;
          end;
        end;
      elsif !keep then
        nf[d].retx_pending := false;
        undefine nf[d].first_hole;
      end;
    end;

    -- ISSUE STAGE 1: PSN context and window bank read
    new_read.valid := pick.valid;
    if pick.valid then
      new_read.dest := pick.dest;
      new_read.retx := pick.retx;
      new_read.ptr := pick.ptr;
      new_read.ctx := read_psn(pick.dest, psn_w);
      new_read.slot := window[pick.dest][pos(pick.ptr)];
    else
      undefine new_read.dest;
      undefine new_read.retx;
      undefine new_read.ptr;
      undefine new_read.ctx.head;
      undefine new_read.ctx;
      undefine new_read.slot;
    end;

    -- ISSUE STAGE 0: pick, retransmissions first
    got_pick := false;
    undefine new_pick;
    new_pick.valid := false;
    for e: dest_t do
      if !got_pick & flops[e].retx_pending & flops[e].hold = 0 & !flops[e].failed then
        got_pick := true;
        new_pick.valid := true;
        new_pick.dest := e;
        new_pick.retx := true;
        new_pick.ptr := ptr_add(flops[e].head,
                                (flops[e].first_hole + RING - pos(flops[e].head)) % RING);
        nf[e].hold := 2;
      end;
    end;
    for e: dest_t do
      if !got_pick & flops[e].eligible then
        got_pick := true;
        assert flops[e].sent != flops[e].tail "first send granted with nothing pending";
        assert ptr_dist(flops[e].sent, flops[e].head) < min_credit(flops[e].limit)
          "first send granted without credit";
        assert !flops[e].failed "first send granted to a failed destination";
        new_pick.valid := true;
        new_pick.dest := e;
        new_pick.retx := false;
        new_pick.ptr := flops[e].sent;
        -- a failure in the same cycle wins, and the replica is dropped later
        if !nf[e].failed then
          nf[e].sent := ptr_add(flops[e].sent, 1);
        end;
      end;
    end;
    for e: dest_t do
      if flops[e].hold > 0 & !(new_pick.valid & new_pick.dest = e & new_pick.retx) then
        nf[e].hold := flops[e].hold - 1;
      end;
    end;

    -- ACK STAGE 1: SACK context read
    if ack0.op != NONE then
      new_ack1.op := ack0.op;
      new_ack1.dest := ack0.dest;
      new_ack1.cum := ack0.cum;
      new_ack1.bit := ack0.bit;
      new_ack1.ctx := read_sack(ack0.dest, sack_w);
    else
      undefine new_ack1;
      new_ack1.op := NONE;
    end;

    -- ACK STAGE 0: input register, a timeout waits behind an ack
    undefine new_ack0;
    new_ack0.op := NONE;
    if tmo then
      nf[td].timeout_pending := true;
    end;
    if op != IDLE then
      new_ack0.op := op = IN_ACK ? ACK : SACK;
      new_ack0.dest := ad;
      new_ack0.cum := psn_add(base_in, advance);
      new_ack0.bit := bit;
    else
      for e: dest_t do
        if new_ack0.op = NONE & nf[e].timeout_pending then
          nf[e].timeout_pending := false;
          -- ignored, and not counted, with nothing outstanding, while a
          -- replica waits for its read, or while a retransmission is marked
          if !flops[e].failed
             & (flops[e].sent != flops[e].head
                | (flops[e].sent != flops[e].tail
                   & ptr_dist(flops[e].sent, flops[e].head) >= min_credit(flops[e].limit)))
             & !in_flight(e) & !flops[e].retx_pending then
            new_ack0.op := TIMEOUT;
            new_ack0.dest := e;
            new_ack0.cum := ref_base[e];
            new_ack0.bit := false;
          end;
        end;
      end;
    end;

    -- WALK: one entry a cycle, reading the slot back from the window bank
    for e: dest_t do
      if flops[e].walked != flops[e].head then
        assert window[e][pos(flops[e].walked)] = flops[e].walked
          "walk read another entry's slot";
        undefine window[e][pos(flops[e].walked)];

        nf[e].walked := ptr_add(flops[e].walked, 1);
      end;
    end;

    -- EXPANSION: ring space counts from walked
    if append & ptr_dist(flops[xd].tail, flops[xd].walked) < RING then
      window[xd][pos(flops[xd].tail)] := flops[xd].tail;
      nf[xd].tail := ptr_add(flops[xd].tail, 1);
      if flops[xd].failed | nf[xd].failed then
        nf[xd].head := nf[xd].tail;
        nf[xd].sent := nf[xd].tail;
        issued[xd] := nf[xd].tail;
        ref_base[xd] := psn_add(ref_base[xd], 1);
      end;
    end;

    -- ELIGIBILITY FLOPS
    -- The granted destination takes the look-ahead flags, so the grant and
    -- the next cycle's eligibility need no carry chain.
    for e: dest_t do
      pending := ptr_dist(nf[e].tail, nf[e].sent);
      room := 0;
      if ptr_dist(nf[e].sent, nf[e].head) < min_credit(nf[e].limit) then
        room := min_credit(nf[e].limit) - ptr_dist(nf[e].sent, nf[e].head);
      end;
      if new_pick.valid & new_pick.dest = e & !new_pick.retx then
        nf[e].eligible := flops[e].pending_two & flops[e].room_two & !nf[e].failed;
      else
        nf[e].eligible := pending >= 1 & room >= 1 & !nf[e].failed;
      end;
      nf[e].pending_two := pending >= 2;
      nf[e].room_two := room >= 2;
    end;

    -- REGFILE WRITES land one cycle late
    if psn_wq.valid then
      psn_rf[psn_wq.addr] := psn_wq.data;
    end;
    if sack_wq.valid then
      sack_rf[sack_wq.addr] := sack_wq.data;
    end;
    psn_wq := psn_w;
    sack_wq := sack_w;
    if !psn_w.valid then
      undefine psn_wq;
      psn_wq.valid := false;
    end;
    if !sack_w.valid then
      undefine sack_wq;
      sack_wq.valid := false;
    end;

    flops := nf;
    pick := new_pick;
    read := new_read;
    ack0 := new_ack0;
    ack1 := new_ack1;
  end;
end;

-- PROPERTIES

invariant "pointers in order"
  forall d: dest_t do
    ptr_dist(flops[d].head, flops[d].walked) <= ptr_dist(flops[d].sent, flops[d].walked)
    & ptr_dist(flops[d].sent, flops[d].walked) <= ptr_dist(flops[d].tail, flops[d].walked)
    & ptr_dist(flops[d].tail, flops[d].walked) <= RING
  endforall;

-- every marked hole stays reachable by the first-hole index
invariant "no retransmission lost"
  forall d: dest_t do
    in_flight(d) | ack1.op != NONE & ack1.dest = d | flops[d].failed
    | forall q: pos_t do
        !ref_owed[d][q]
        | flops[d].retx_pending
          & ptr_dist(ptr_add(flops[d].head, (flops[d].first_hole + RING - pos(flops[d].head)) % RING),
                     flops[d].head)
            <= ptr_dist(ptr_add(flops[d].head, (q + RING - pos(flops[d].head)) % RING),
                        flops[d].head)
      endforall
  endforall;
