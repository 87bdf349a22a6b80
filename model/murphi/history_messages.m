-- the index may hold any entry, so a lookup finds either no hit or any
-- position in its peer's window. slots, bursts and memory hold the name of
-- a segment instead of its data, with a stale bit that is set when its
-- sequence number comes round again. one peer, since two run past five
-- minutes; peers share slots and bursts in the pipeline model.

const
  PEERS: 1;
  SEQS: 4;
  WINDOW: 2;
  SEGMENT: 2;
  PRINTS: 2;
  SLOTS: 2;
  PARK: 2;
  IN_FLIGHT: 2;
  WRITES: 2;

  -- each rule below closes one counterexample of the plan as first written;
  -- set it false to see the trace
  REFILL_WAITS_FOR_READ: true;
  SPILL_WAITS_FOR_REFILL: true;
  RETIRE_ON_WINDOW: true;

type
  peer_t: scalarset(PEERS);
  slot_t: scalarset(SLOTS);
  park_t: scalarset(PARK);
  seq_t: 0..SEQS-1;
  offset_t: 0..SEGMENT-1;
  count_t: 0..SEGMENT;
  print_t: 0..PRINTS-1;
  distance_t: 0..WINDOW;
  ring_t: 0..WINDOW-1;

  segment_t: array [offset_t] of print_t;

  kind_t: enum { LITERAL, NEW, REFERENCE, PARKED };
  slot_state_t: enum { EMPTY, FILLING, RESIDENT, RETIRED };
  check_t: enum { UNCHECKED, MATCHED, FAILED };

  decision_t: record
    kind: kind_t;
    peer: peer_t;
    print: print_t;
    seq: seq_t;
    offset: offset_t;
    entry: park_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    peer: peer_t;
    seq: seq_t;
    retire: boolean;
    stale: boolean;
  end;

  park_rec_t: record
    valid: boolean;
    peer: peer_t;
    seq: seq_t;
    offset: offset_t;
    print: print_t;
    slot: slot_t;
    check: check_t;
  end;

  peer_rec_t: record
    open_seq: seq_t;
    closed: 0..WINDOW-1;
    fill: offset_t;
    words: segment_t;
    spill_queued: boolean;
    spill_seq: seq_t;
  end;

  write_t: record
    peer: peer_t;
    seq: seq_t;
    done: boolean;
    stale: boolean;
  end;

  refill_t: record
    peer: peer_t;
    seq: seq_t;
    slot: slot_t;
    issued: boolean;
    sampled: boolean;
    correct: boolean;
  end;

  memory_t: record
    valid: boolean;
    seq: seq_t;
    stale: boolean;
  end;

  far_rec_t: record
    open_seq: seq_t;
    fill: offset_t;
    ring: array [ring_t] of segment_t;
  end;

var
  peers: array [peer_t] of peer_rec_t;
  -- what the lookup inserted, for the current pass of the sequence numbers
  written: array [peer_t] of array [seq_t] of segment_t;
  slots: array [slot_t] of slot_rec_t;
  park: array [park_t] of park_rec_t;
  decisions: array [0..IN_FLIGHT-1] of decision_t;
  decision_count: 0..IN_FLIGHT;
  buffer_busy: boolean;
  buffer_peer: peer_t;
  buffer_seq: seq_t;
  buffer_read: count_t;
  writes: array [0..WRITES-1] of write_t;
  write_count: 0..WRITES;
  refills: array [0..SLOTS-1] of refill_t;
  refill_count: 0..SLOTS;
  memory: array [peer_t] of array [ring_t] of memory_t;
  far: array [peer_t] of far_rec_t;

-- window and slots

function in_window(open_seq: seq_t; seq: seq_t): boolean;
begin
  return (open_seq + SEQS - seq) % SEQS < WINDOW;
end;

function visible(r: slot_t; p: peer_t; s: seq_t; state: slot_state_t): boolean;
begin
  return slots[r].state = state & slots[r].peer = p & slots[r].seq = s & !slots[r].retire;
end;

function found_slot(p: peer_t; s: seq_t; state: slot_state_t): boolean;
begin
  for r: slot_t do
    if visible(r, p, s, state) then
      return true;
    end;
  end;
  return false;
end;

function slot_of(p: peer_t; s: seq_t; state: slot_state_t): slot_t;
begin
  for r: slot_t do
    if visible(r, p, s, state) then
      return r;
    end;
  end;
  error "no such slot";
end;

function named_by_park(r: slot_t): boolean;
begin
  for e: park_t do
    if park[e].valid then
      if park[e].slot = r then
        return true;
      end;
    end;
  end;
  return false;
end;

function free_slot(r: slot_t): boolean;
begin
  return slots[r].state != FILLING & !named_by_park(r);
end;

function park_space(): boolean;
begin
  for e: park_t do
    if !park[e].valid then
      return true;
    end;
  end;
  return false;
end;

function free_entry(): park_t;
begin
  for e: park_t do
    if !park[e].valid then
      return e;
    end;
  end;
  error "park queue full";
end;

procedure release_slot(r: slot_t);
begin
  slots[r].state := EMPTY;
  undefine slots[r].peer;
  undefine slots[r].seq;
  slots[r].retire := false;
  slots[r].stale := false;
end;

-- spill and refill ordering

function spill_pending(p: peer_t; s: seq_t): boolean;
begin
  if peers[p].spill_queued then
    if peers[p].spill_seq = s then
      return true;
    end;
  end;
  if REFILL_WAITS_FOR_READ & buffer_busy then
    if buffer_peer = p & buffer_seq = s then
      return true;
    end;
  end;
  for i := 0 to WRITES-1 do
    if i < write_count then
      if writes[i].peer = p & writes[i].seq = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function refill_blocks_spill(p: peer_t; s: seq_t): boolean;
begin
  if !SPILL_WAITS_FOR_REFILL then
    return false;
  end;
  for i := 0 to SLOTS-1 do
    if i < refill_count then
      if refills[i].peer = p & refills[i].seq != s & refills[i].seq % WINDOW = s % WINDOW then
        return true;
      end;
    end;
  end;
  return false;
end;

-- lookup

procedure send(kind: kind_t; p: peer_t; f: print_t; s: seq_t; o: offset_t);
begin
  assert decision_count < IN_FLIGHT "decision queue overflow";
  decisions[decision_count].kind := kind;
  decisions[decision_count].peer := p;
  decisions[decision_count].print := f;
  if kind != LITERAL then
    decisions[decision_count].seq := s;
    decisions[decision_count].offset := o;
  end;
  decision_count := decision_count + 1;
end;

procedure retire_segment(p: peer_t; s: seq_t);
begin
  for r: slot_t do
    if slots[r].state != EMPTY then
      if slots[r].peer = p & slots[r].seq = s then
        if slots[r].state = RESIDENT then
          slots[r].state := RETIRED;
          if !named_by_park(r) then
            release_slot(r);
          end;
        end;
        if slots[r].state = FILLING then
          slots[r].retire := true;
        end;
      end;
    end;
  end;
end;

procedure come_round(p: peer_t; s: seq_t);
begin
  for r: slot_t do
    if slots[r].state != EMPTY then
      if slots[r].peer = p & slots[r].seq = s then
        slots[r].stale := true;
      end;
    end;
  end;
  for i := 0 to WRITES-1 do
    if i < write_count then
      if writes[i].peer = p & writes[i].seq = s then
        writes[i].stale := true;
      end;
    end;
  end;
  if memory[p][s % WINDOW].valid then
    if memory[p][s % WINDOW].seq = s then
      memory[p][s % WINDOW].stale := true;
    end;
  end;
end;

procedure insert(p: peer_t; f: print_t);
var
  s: seq_t;
  o: offset_t;
begin
  s := peers[p].open_seq;
  o := peers[p].fill;

  -- rule 6
  if peers[p].spill_queued then
    send(LITERAL, p, f, 0, 0);
    return;
  end;
  if buffer_busy then
    if buffer_peer = p & buffer_read <= o then
      send(LITERAL, p, f, 0, 0);
      return;
    end;
  end;

  peers[p].words[o] := f;
  if o = 0 then
    undefine written[p][s];
    come_round(p, s);
  end;
  written[p][s][o] := f;
  send(NEW, p, f, s, o);
  if o < SEGMENT-1 then
    peers[p].fill := o + 1;
    return;
  end;

  -- close the segment
  assert !peers[p].spill_queued "second spill queued for one peer";
  peers[p].spill_queued := true;
  peers[p].spill_seq := s;
  peers[p].open_seq := (s + 1) % SEQS;
  peers[p].fill := 0;
  if peers[p].closed < WINDOW-1 then
    peers[p].closed := peers[p].closed + 1;
  end;
  if RETIRE_ON_WINDOW then
    retire_segment(p, (s + 1 + SEQS - WINDOW) % SEQS);
  end;
end;

procedure park_hit(p: peer_t; f: print_t; s: seq_t; o: offset_t; r: slot_t);
var
  e: park_t;
begin
  e := free_entry();
  park[e].valid := true;
  park[e].peer := p;
  park[e].seq := s;
  park[e].offset := o;
  park[e].print := f;
  park[e].slot := r;
  park[e].check := UNCHECKED;
  send(PARKED, p, f, s, o);
  decisions[decision_count - 1].entry := e;
end;

procedure verify_against(r: slot_t; p: peer_t; s: seq_t);
begin
  assert slots[r].peer = p & slots[r].seq = s "slot read for another segment";
  assert !slots[r].stale "slot holds data of an earlier pass of its sequence number";
end;


-- egress and far end

procedure far_append(p: peer_t; s: seq_t; o: offset_t; f: print_t);
begin
  assert s = far[p].open_seq & o = far[p].fill "new chunk out of order at the far end";
  if o = 0 then
    undefine far[p].ring[s % WINDOW];
    undefine written[p][(s + SEQS - WINDOW) % SEQS];
  end;
  far[p].ring[s % WINDOW][o] := f;
  if o < SEGMENT-1 then
    far[p].fill := o + 1;
  else
    far[p].open_seq := (s + 1) % SEQS;
    far[p].fill := 0;
  end;
end;

function far_holds(p: peer_t; s: seq_t; o: offset_t): boolean;
begin
  if !in_window(far[p].open_seq, s) then
    return false;
  end;
  if s = far[p].open_seq & o >= far[p].fill then
    return false;
  end;
  return true;
end;

procedure far_reference(p: peer_t; s: seq_t; o: offset_t; f: print_t);
begin
  assert far[p].ring[s % WINDOW][o] = f "reference names other data at the far end";
end;

procedure pop_decision();
begin
  for i := 0 to IN_FLIGHT-2 do
    decisions[i] := decisions[i+1];
  end;
  undefine decisions[IN_FLIGHT-1];
  decision_count := decision_count - 1;
end;

startstate
begin
  for p: peer_t do
    peers[p].open_seq := 0;
    peers[p].closed := 0;
    peers[p].fill := 0;
    undefine peers[p].words;
    peers[p].spill_queued := false;
    undefine peers[p].spill_seq;
    undefine written[p];
    far[p].open_seq := 0;
    far[p].fill := 0;
    undefine far[p].ring;
    for k: ring_t do
      memory[p][k].valid := false;
      undefine memory[p][k].seq;
      undefine memory[p][k].stale;
    end;
  end;
  for r: slot_t do
    release_slot(r);
  end;
  for e: park_t do
    park[e].valid := false;
    undefine park[e].peer;
    undefine park[e].seq;
    undefine park[e].offset;
    undefine park[e].print;
    undefine park[e].slot;
    undefine park[e].check;
  end;
  undefine decisions;
  decision_count := 0;
  buffer_busy := false;
  undefine buffer_peer;
  undefine buffer_seq;
  undefine buffer_read;
  undefine writes;
  write_count := 0;
  undefine refills;
  refill_count := 0;
end;

-- a chunk reaches the lookup: d is how far back in the window the index
-- points (WINDOW for no hit), o the offset it names, c the slot that the
-- round-robin pointer gives. no entry names a segment older than the
-- peer's first, since the index is swept after reset

ruleset p: peer_t; f: print_t; d: distance_t; o: offset_t; c: slot_t do
  rule "lookup"
    decision_count < IN_FLIGHT & (d < WINDOW | o = 0) & (d = WINDOW | d <= peers[p].closed)
  ==>
  var
    s: seq_t;
    r: slot_t;
    taken: boolean;
  begin
    s := (peers[p].open_seq + SEQS - d) % SEQS;
    if d = WINDOW then
      insert(p, f);
    elsif d = 0 then
      if o >= peers[p].fill then
        insert(p, f);
      elsif peers[p].words[o] = f then
        send(REFERENCE, p, f, s, o);
      else
        insert(p, f);
      end;
    elsif found_slot(p, s, RESIDENT) then
      r := slot_of(p, s, RESIDENT);
      verify_against(r, p, s);
      if written[p][s][o] = f then
        send(REFERENCE, p, f, s, o);
      else
        insert(p, f);
      end;
    elsif found_slot(p, s, FILLING) then
      if park_space() then
        park_hit(p, f, s, o, slot_of(p, s, FILLING));
      else
        send(LITERAL, p, f, 0, 0);
      end;
    else
      taken := false;
      if park_space() then
        if free_slot(c) then
          taken := true;
          r := c;
        end;
      end;
      if taken then
        slots[r].state := FILLING;
        slots[r].peer := p;
        slots[r].seq := s;
        slots[r].retire := false;
        slots[r].stale := false;
        assert refill_count < SLOTS "refill queue overflow";
        refills[refill_count].peer := p;
        refills[refill_count].seq := s;
        refills[refill_count].slot := r;
        refills[refill_count].issued := false;
        refills[refill_count].sampled := false;
        undefine refills[refill_count].correct;
        refill_count := refill_count + 1;
        park_hit(p, f, s, o, r);
      elsif !park_space() | !exists q: slot_t do free_slot(q) end then
        send(LITERAL, p, f, 0, 0);
      end;
    end;
  end;
end;

-- spill: take a queued peer, read its words, send AW and W

ruleset p: peer_t do
  rule "spill take"
    !buffer_busy & peers[p].spill_queued & write_count < WRITES
    & !refill_blocks_spill(p, peers[p].spill_seq)
  ==>
  begin
    buffer_busy := true;
    buffer_peer := p;
    buffer_seq := peers[p].spill_seq;
    buffer_read := 0;
    peers[p].spill_queued := false;
    undefine peers[p].spill_seq;
  end;
end;

rule "spill read"
  buffer_busy & buffer_read < SEGMENT
==>
var
  p: peer_t;
  k: offset_t;
begin
  p := buffer_peer;
  k := buffer_read;
  assert k >= peers[p].fill "spill reads a word of the open segment";
  assert peers[p].words[k] = written[p][buffer_seq][k] "spill reads a word overwritten by an insert";
  buffer_read := k + 1;
  undefine peers[p].words[k];
end;

rule "spill send"
  buffer_busy & buffer_read = SEGMENT
==>
begin
  writes[write_count].peer := buffer_peer;
  writes[write_count].seq := buffer_seq;
  writes[write_count].done := false;
  writes[write_count].stale := false;
  write_count := write_count + 1;
  buffer_busy := false;
  undefine buffer_peer;
  undefine buffer_seq;
  undefine buffer_read;
end;

-- writes take effect in order, but a read may see memory before or after
-- any write that is in flight, since the fabric orders reads and writes
-- only through B

ruleset i: 0..WRITES-1 do
  rule "memory write"
    i < write_count & !writes[i].done & (i = 0 | writes[(i + WRITES - 1) % WRITES].done)
  ==>
  begin
    memory[writes[i].peer][writes[i].seq % WINDOW].valid := true;
    memory[writes[i].peer][writes[i].seq % WINDOW].seq := writes[i].seq;
    memory[writes[i].peer][writes[i].seq % WINDOW].stale := writes[i].stale;
    writes[i].done := true;
  end;
end;

rule "write response"
  write_count > 0 & writes[0].done
==>
begin
  for i := 0 to WRITES-2 do
    writes[i] := writes[i+1];
  end;
  undefine writes[WRITES-1];
  write_count := write_count - 1;
end;

-- refill: AR in request order, the read, then R into the slot

ruleset i: 0..SLOTS-1 do
  rule "refill address"
    i < refill_count & !refills[i].issued
    & (i = 0 | refills[(i + SLOTS - 1) % SLOTS].issued)
    & !spill_pending(refills[i].peer, refills[i].seq)
  ==>
  begin
    refills[i].issued := true;
  end;

  rule "memory read"
    i < refill_count & refills[i].issued & !refills[i].sampled
  ==>
  var
    word: memory_t;
  begin
    word := memory[refills[i].peer][refills[i].seq % WINDOW];
    refills[i].correct := word.valid;
    if word.valid then
      refills[i].correct := word.seq = refills[i].seq & !word.stale;
    end;
    refills[i].sampled := true;
  end;
end;

rule "refill data"
  refill_count > 0 & refills[0].sampled
==>
var
  r: slot_t;
begin
  r := refills[0].slot;
  assert slots[r].state = FILLING & slots[r].peer = refills[0].peer & slots[r].seq = refills[0].seq
    "refill data for a slot that does not expect it";
  assert refills[0].correct "refill returns other data than its segment";
  if slots[r].retire then
    slots[r].state := RETIRED;
    if !named_by_park(r) then
      release_slot(r);
    end;
  else
    slots[r].state := RESIDENT;
  end;
  slots[r].retire := false;
  for i := 0 to SLOTS-2 do
    refills[i] := refills[i+1];
  end;
  undefine refills[SLOTS-1];
  refill_count := refill_count - 1;
end;

-- parked hits are verified once their slot holds its segment

ruleset e: park_t do
  rule "park verify"
    park[e].valid & park[e].check = UNCHECKED
    & (slots[park[e].slot].state = RESIDENT | slots[park[e].slot].state = RETIRED)
  ==>
  var
    r: slot_t;
  begin
    r := park[e].slot;
    verify_against(r, park[e].peer, park[e].seq);
    if written[park[e].peer][park[e].seq][park[e].offset] = park[e].print then
      park[e].check := MATCHED;
    else
      park[e].check := FAILED;
    end;
  end;
end;

-- egress: the head decision leaves, checked again against the far end's window

rule "egress"
  decision_count > 0
==>
var
  head: decision_t;
  e: park_t;
  r: slot_t;
begin
  head := decisions[0];
  pop_decision();
  if head.kind = NEW then
    far_append(head.peer, head.seq, head.offset, head.print);
  elsif head.kind = REFERENCE then
    if far_holds(head.peer, head.seq, head.offset) then
      far_reference(head.peer, head.seq, head.offset, head.print);
    end;
  elsif head.kind = PARKED then
    e := head.entry;
    assert park[e].valid "parked decision without its entry";
    if park[e].check = MATCHED & far_holds(head.peer, head.seq, head.offset) then
      far_reference(head.peer, head.seq, head.offset, head.print);
    end;
    r := park[e].slot;
    park[e].valid := false;
    undefine park[e].peer;
    undefine park[e].seq;
    undefine park[e].offset;
    undefine park[e].print;
    undefine park[e].slot;
    undefine park[e].check;
    if slots[r].state = RETIRED & !named_by_park(r) then
      release_slot(r);
    end;
  end;
end;

-- ownership

invariant "a parked hit names a slot of its own segment"
  forall e: park_t do
    park[e].valid ->
      (slots[park[e].slot].state != EMPTY
       & slots[park[e].slot].peer = park[e].peer
       & slots[park[e].slot].seq = park[e].seq)
  end;

invariant "a filling slot has one refill"
  forall r: slot_t do
    slots[r].state = FILLING ->
      exists i: 0..SLOTS-1 do i < refill_count & refills[i].slot = r end
  end;

invariant "the lookup finds a segment in one slot at most"
  forall r: slot_t do forall q: slot_t do
    (r != q & (slots[r].state = FILLING | slots[r].state = RESIDENT)
     & (slots[q].state = FILLING | slots[q].state = RESIDENT)
     & !slots[r].retire & !slots[q].retire)
    -> !(slots[r].peer = slots[q].peer & slots[r].seq = slots[q].seq)
  end end;

-- progress

liveness "every parked hit leaves"
  forall e: park_t do !park[e].valid end;

liveness "every refill completes"
  refill_count = 0;

liveness "every spill completes"
  write_count = 0 & !buffer_busy & forall p: peer_t do !peers[p].spill_queued end;
