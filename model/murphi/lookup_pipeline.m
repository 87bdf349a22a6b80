-- one rule firing is one clock edge, at which the lookup runs its stage of
-- the plan, from the request at edge 7 to the insert at edge 13. a segment
-- is named by its age, so sequence numbers never come round here; that
-- case, slot data and partial tags are left to the message model, and
-- every hit verifies.

const
  PEERS: 2;
  WINDOW: 2;
  SEGMENT: 2;
  PRINTS: 2;
  WAYS: 2;
  SLOTS: 2;
  PARK: 2;
  RECORDS: 2;
  SPACING: 8;
  CUTOFF: 8;
  REFILL_BUFFER: 2;
  OLDEST: 3;

  -- edges from the request to the egress: one too few for an insert, and
  -- just enough, which also lets the next chunk be decided first
  DELAY_LATE: 12;
  DELAY_ON_TIME: 13;

  -- set false to see the counterexample of the plan as first written
  LATE_DECISION_TAKES_NOTHING: true;

type
  peer_t: scalarset(PEERS);
  slot_t: scalarset(SLOTS);
  park_t: scalarset(PARK);
  age_t: 0..OLDEST;
  offset_t: 0..SEGMENT-1;
  count_t: 0..SEGMENT;
  print_t: 0..PRINTS-1;
  way_t: 0..WAYS-1;
  left_t: 0..DELAY_ON_TIME;
  stage_t: 7..13;
  delay_choice_t: 0..1;

  kind_t: enum { LITERAL, NEW, REFERENCE, PARKED };
  target_t: enum { NO_HIT, OPEN_HIT, RESIDENT_HIT, FILLING_HIT, CLOSED_HIT };
  slot_state_t: enum { EMPTY, FILLING, RESIDENT };
  master_t: enum { MASTER_IDLE, MASTER_READING, MASTER_READY };

  way_rec_t: record
    valid: boolean;
    peer: peer_t;
    tag: print_t;
    age: age_t;
    offset: offset_t;
  end;

  request_t: record
    busy: boolean;
    stage: stage_t;
    peer: peer_t;
    print: print_t;
    left: left_t;
    gone: boolean;
    age: age_t;
    offset: offset_t;
    target: target_t;
    slot: slot_t;
    inserting: boolean;
  end;

  record_t: record
    kind: kind_t;
    peer: peer_t;
    age: age_t;
    offset: offset_t;
    entry: park_t;
    left: left_t;
    in_time: boolean;
  end;

  peer_rec_t: record
    fill: offset_t;
    spill_queued: boolean;
    spill_age: age_t;
    lag: age_t;
    egress_fill: offset_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    peer: peer_t;
    age: age_t;
  end;

  park_rec_t: record
    valid: boolean;
    peer: peer_t;
    age: age_t;
    offset: offset_t;
    slot: slot_t;
    verified: boolean;
  end;

  refill_t: record
    peer: peer_t;
    age: age_t;
    slot: slot_t;
    issued: boolean;
    beats: count_t;
  end;

  beat_t: record
    slot: slot_t;
    offset: offset_t;
  end;

var
  lookup: request_t;
  since: 0..SPACING;
  ways: array [way_t] of way_rec_t;
  round_robin: way_t;
  peers: array [peer_t] of peer_rec_t;
  slots: array [slot_t] of slot_rec_t;
  park: array [park_t] of park_rec_t;
  verifying: boolean;
  verify_entry: park_t;
  records: array [0..RECORDS-1] of record_t;
  record_count: 0..RECORDS;
  master: master_t;
  master_peer: peer_t;
  master_age: age_t;
  master_read: count_t;
  write_busy: boolean;
  write_peer: peer_t;
  write_age: age_t;
  refills: array [0..SLOTS-1] of refill_t;
  refill_count: 0..SLOTS;
  buffer: array [0..REFILL_BUFFER-1] of beat_t;
  buffer_count: 0..REFILL_BUFFER;

  -- macro ports taken in the current cycle
  open_port: boolean;
  resident_port: boolean;

-- slots and park entries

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
  undefine slots[r].age;
end;

-- a resident slot that has left the window and that no parked hit names is
-- the same as an empty one
procedure tidy_slot(r: slot_t);
begin
  if slots[r].state = RESIDENT then
    if slots[r].age >= WINDOW & !named_by_park(r) then
      release_slot(r);
    end;
  end;
end;

function older(a: age_t): age_t;
begin
  if a = OLDEST then
    return OLDEST;
  end;
  return a + 1;
end;

function exact_older(a: age_t): age_t;
begin
  assert a < OLDEST "segment older than the model tracks";
  return a + 1;
end;

-- a peer opens a segment: every segment of the peer ages by one

procedure age_peer(p: peer_t);
begin
  -- an entry outside the window counts only as a stale entry of its tag
  for w: way_t do
    if ways[w].valid then
      if ways[w].peer = p & ways[w].age < WINDOW then
        ways[w].age := ways[w].age + 1;
        if ways[w].age = WINDOW then
          undefine ways[w].offset;
        end;
      end;
    end;
  end;
  for e: park_t do
    if park[e].valid then
      if park[e].peer = p then
        park[e].age := exact_older(park[e].age);
      end;
    end;
  end;
  for r: slot_t do
    if slots[r].state != EMPTY then
      if slots[r].peer = p then
        if slots[r].state = FILLING | named_by_park(r) then
          slots[r].age := exact_older(slots[r].age);
        else
          slots[r].age := older(slots[r].age);
        end;
      end;
    end;
  end;
  for r: slot_t do
    tidy_slot(r);
  end;
  for i := 0 to RECORDS-1 do
    if i < record_count then
      if records[i].peer = p & records[i].kind != LITERAL then
        records[i].age := exact_older(records[i].age);
      end;
    end;
  end;
  for i := 0 to SLOTS-1 do
    if i < refill_count then
      if refills[i].peer = p then
        refills[i].age := exact_older(refills[i].age);
      end;
    end;
  end;
  if peers[p].spill_queued then
    peers[p].spill_age := exact_older(peers[p].spill_age);
  end;
  if master != MASTER_IDLE then
    if master_peer = p then
      master_age := exact_older(master_age);
    end;
  end;
  if write_busy then
    if write_peer = p then
      write_age := older(write_age);
    end;
  end;
  if lookup.busy & lookup.target != NO_HIT then
    if lookup.peer = p then
      lookup.age := exact_older(lookup.age);
    end;
  end;
  peers[p].lag := exact_older(peers[p].lag);
end;

-- spill and refill order

function spill_pending(p: peer_t; a: age_t): boolean;
begin
  if peers[p].spill_queued then
    if peers[p].spill_age = a then
      return true;
    end;
  end;
  if master != MASTER_IDLE then
    if master_peer = p & master_age = a then
      return true;
    end;
  end;
  if write_busy then
    if write_peer = p & write_age = a then
      return true;
    end;
  end;
  return false;
end;

function refill_blocks_spill(p: peer_t; a: age_t): boolean;
begin
  for i := 0 to SLOTS-1 do
    if i < refill_count then
      if refills[i].peer = p & refills[i].age != a & (refills[i].age + WINDOW - a % WINDOW) % WINDOW = 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

-- records to the egress

procedure push_record(kind: kind_t);
begin
  if lookup.gone then
    return;
  end;
  assert record_count < RECORDS "decision queue overflow";
  records[record_count].kind := kind;
  records[record_count].peer := lookup.peer;
  if kind != LITERAL then
    records[record_count].age := lookup.age;
    records[record_count].offset := lookup.offset;
  end;
  records[record_count].left := lookup.left;
  records[record_count].in_time := lookup.left >= CUTOFF;
  record_count := record_count + 1;
end;

-- lookup stages

procedure index_read();
begin
  lookup.target := NO_HIT;
  for w: way_t do
    if ways[w].valid then
      if ways[w].peer = lookup.peer & ways[w].tag = lookup.print then
        lookup.age := ways[w].age;
        lookup.offset := ways[w].offset;
        lookup.target := CLOSED_HIT;
      end;
    end;
  end;
end;

procedure window_check();
begin
  if lookup.target = CLOSED_HIT then
    if lookup.age >= WINDOW then
      lookup.target := NO_HIT;
      undefine lookup.age;
      undefine lookup.offset;
    end;
  end;
end;

procedure residency_check();
var
  p: peer_t;
begin
  if lookup.target = CLOSED_HIT then
    p := lookup.peer;
    if lookup.age = 0 then
      assert lookup.offset < peers[p].fill "index names an open-segment word not yet written";
      lookup.target := OPEN_HIT;
    else
      for r: slot_t do
        if slots[r].state != EMPTY then
          if slots[r].peer = p & slots[r].age = lookup.age then
            if slots[r].state = RESIDENT then
              lookup.target := RESIDENT_HIT;
            else
              lookup.target := FILLING_HIT;
            end;
            lookup.slot := r;
          end;
        end;
      end;
    end;
  end;
end;

procedure verify_read();
var
  r: slot_t;
begin
  if lookup.target = OPEN_HIT then
    assert !open_port "open macros taken at the lookup's verify read";
    open_port := true;
  end;
  if lookup.target = RESIDENT_HIT then
    assert !resident_port "resident macros taken at the lookup's verify read";
    resident_port := true;
    r := lookup.slot;
    assert slots[r].state = RESIDENT & slots[r].peer = lookup.peer & slots[r].age = lookup.age
      "lookup reads a slot that changed after its residency check";
  end;
end;

procedure take_slot(r: slot_t);
begin
  slots[r].state := FILLING;
  slots[r].peer := lookup.peer;
  slots[r].age := lookup.age;
  assert refill_count < SLOTS "refill queue overflow";
  refills[refill_count].peer := lookup.peer;
  refills[refill_count].age := lookup.age;
  refills[refill_count].slot := r;
  refills[refill_count].issued := false;
  refills[refill_count].beats := 0;
  refill_count := refill_count + 1;
end;

procedure park_hit(r: slot_t);
var
  e: park_t;
begin
  e := free_entry();
  park[e].valid := true;
  park[e].peer := lookup.peer;
  park[e].age := lookup.age;
  park[e].offset := lookup.offset;
  park[e].slot := r;
  park[e].verified := false;
  push_record(PARKED);
  if !lookup.gone then
    records[record_count - 1].entry := e;
  end;
end;

function spill_unread(p: peer_t; o: offset_t): boolean;
begin
  if peers[p].spill_queued then
    return true;
  end;
  if master != MASTER_IDLE then
    if master_peer = p & master_read <= o then
      return true;
    end;
  end;
  return false;
end;

procedure decide();
var
  p: peer_t;
  late: boolean;
  taken: boolean;
begin
  p := lookup.peer;
  late := lookup.gone;
  if !late then
    late := lookup.left < CUTOFF;
  end;

  -- verified hit
  if lookup.target = OPEN_HIT | lookup.target = RESIDENT_HIT then
    push_record(REFERENCE);
    return;
  end;

  -- parkable hit
  if lookup.target = FILLING_HIT | lookup.target = CLOSED_HIT then
    taken := false;
    if !(LATE_DECISION_TAKES_NOTHING & late) & park_space() then
      if lookup.target = FILLING_HIT then
        park_hit(lookup.slot);
        taken := true;
      else
        for r: slot_t do
          if !taken & free_slot(r) then
            taken := true;
            take_slot(r);
            park_hit(r);
          end;
        end;
      end;
    end;
    if !taken then
      push_record(LITERAL);
    end;
    return;
  end;

  -- rules 4 and 6
  if late | spill_unread(p, peers[p].fill) then
    push_record(LITERAL);
  else
    lookup.age := 0;
    lookup.offset := peers[p].fill;
    lookup.inserting := true;
    push_record(NEW);
  end;
end;

procedure insert();
var
  p: peer_t;
  o: offset_t;
  chosen: way_t;
  found: boolean;
begin
  p := lookup.peer;
  o := lookup.offset;
  assert lookup.age = 0 & o = peers[p].fill "insert at a position the decision did not give";

  -- index way
  found := false;
  for w: way_t do
    if !found & ways[w].valid then
      if ways[w].peer = p & ways[w].tag = lookup.print then
        chosen := w;
        found := true;
      end;
    end;
  end;
  for w: way_t do
    if !found & !ways[w].valid then
      chosen := w;
      found := true;
    end;
  end;
  if !found then
    chosen := round_robin;
  end;
  round_robin := (round_robin + 1) % WAYS;
  ways[chosen].valid := true;
  ways[chosen].peer := p;
  ways[chosen].tag := lookup.print;
  ways[chosen].age := 0;
  ways[chosen].offset := o;

  -- open slot word
  assert !open_port "open macros taken at the insert";
  open_port := true;
  if o < SEGMENT-1 then
    peers[p].fill := o + 1;
    return;
  end;

  -- close the segment
  assert !peers[p].spill_queued "second spill queued for one peer";
  peers[p].fill := 0;
  age_peer(p);
  peers[p].spill_queued := true;
  peers[p].spill_age := 1;
end;

procedure clear_lookup();
begin
  lookup.busy := false;
  undefine lookup.stage;
  undefine lookup.peer;
  undefine lookup.print;
  undefine lookup.left;
  lookup.gone := false;
  undefine lookup.age;
  undefine lookup.offset;
  undefine lookup.target;
  undefine lookup.slot;
  lookup.inserting := false;
end;

procedure advance_lookup();
begin
  if lookup.stage = 7 then
    index_read();
  elsif lookup.stage = 9 then
    window_check();
    residency_check();
  elsif lookup.stage = 10 then
    verify_read();
  elsif lookup.stage = 11 then
    decide();
  elsif lookup.stage = 12 then
    insert();
  end;

  if lookup.stage = 12 | (lookup.stage = 11 & !lookup.inserting) then
    clear_lookup();
  else
    lookup.stage := lookup.stage + 1;
  end;
end;

-- egress and far end

procedure egress_append(p: peer_t; a: age_t; o: offset_t);
begin
  assert a = peers[p].lag & o = peers[p].egress_fill "new chunk out of order at the far end";
  if o < SEGMENT-1 then
    peers[p].egress_fill := o + 1;
  else
    assert peers[p].lag > 0 "far end ahead of the lookup";
    peers[p].egress_fill := 0;
    peers[p].lag := peers[p].lag - 1;
  end;
end;

function far_holds(p: peer_t; a: age_t; o: offset_t): boolean;
begin
  if a < peers[p].lag | a >= peers[p].lag + WINDOW then
    return false;
  end;
  if a = peers[p].lag & o >= peers[p].egress_fill then
    return false;
  end;
  return true;
end;

procedure free_park(e: park_t);
var
  r: slot_t;
begin
  r := park[e].slot;
  park[e].valid := false;
  undefine park[e].peer;
  undefine park[e].age;
  undefine park[e].offset;
  undefine park[e].slot;
  undefine park[e].verified;
  if verifying then
    if verify_entry = e then
      verifying := false;
      undefine verify_entry;
    end;
  end;
  tidy_slot(r);
end;

procedure pop_record();
begin
  for i := 0 to RECORDS-2 do
    records[i] := records[i+1];
  end;
  undefine records[RECORDS-1];
  record_count := record_count - 1;
end;

procedure count_down();
begin
  for i := 0 to RECORDS-1 do
    if i < record_count then
      assert records[i].left > 0 "decision records out of stream order";
      records[i].left := records[i].left - 1;
    end;
  end;
  if lookup.busy & !lookup.gone then
    lookup.left := lookup.left - 1;
  end;
end;

procedure egress_step();
var
  head: record_t;
begin
  if record_count > 0 then
    if records[0].left = 0 then
      head := records[0];
      pop_record();
      if head.in_time then
        if head.kind = NEW then
          egress_append(head.peer, head.age, head.offset);
        elsif head.kind = REFERENCE then
          assert far_holds(head.peer, head.age, head.offset) "reference outside the far end's window";
        elsif head.kind = PARKED then
          assert park[head.entry].valid "parked record without its entry";
          if park[head.entry].verified then
            assert far_holds(head.peer, head.age, head.offset) "reference outside the far end's window";
          end;
          free_park(head.entry);
        end;
      else
        assert head.kind != NEW "new chunk decided after the cutoff";
      end;
    end;
  end;

  -- the chunk's first beat leaves before its decision
  if lookup.busy & !lookup.gone then
    if lookup.left = 0 then
      lookup.gone := true;
      undefine lookup.left;
    end;
  end;
end;

-- parked hits, refill writes, spill reads

function can_verify(e: park_t): boolean;
begin
  if !park[e].valid then
    return false;
  end;
  return !park[e].verified & slots[park[e].slot].state = RESIDENT;
end;

procedure verify_step();
var
  e: park_t;
  r: slot_t;
  issued: boolean;
begin
  if verifying then
    e := verify_entry;
    r := park[e].slot;
    assert slots[r].state = RESIDENT & slots[r].peer = park[e].peer & slots[r].age = park[e].age
      "parked hit verified from another segment";
    park[e].verified := true;
    verifying := false;
    undefine verify_entry;
  end;
  issued := false;
  for v: park_t do
    if !resident_port & !issued & can_verify(v) then
      resident_port := true;
      verifying := true;
      verify_entry := v;
      issued := true;
    end;
  end;
end;

procedure refill_write();
var
  r: slot_t;
  o: offset_t;
begin
  if buffer_count > 0 & !resident_port then
    resident_port := true;
    r := buffer[0].slot;
    o := buffer[0].offset;
    for i := 0 to REFILL_BUFFER-2 do
      buffer[i] := buffer[i+1];
    end;
    undefine buffer[REFILL_BUFFER-1];
    buffer_count := buffer_count - 1;
    assert slots[r].state = FILLING "refill data for a slot that does not expect it";
    if o = SEGMENT-1 then
      slots[r].state := RESIDENT;
      tidy_slot(r);
    end;
  end;
end;

function can_take(p: peer_t): boolean;
begin
  return master = MASTER_IDLE & peers[p].spill_queued & !refill_blocks_spill(p, peers[p].spill_age);
end;

procedure spill_step();
var
  p: peer_t;
  k: offset_t;
begin
  if master = MASTER_READING & !open_port then
    open_port := true;
    p := master_peer;
    k := master_read;
    assert master_age = 1 "spill reads a segment that is no longer in the open slot";
    assert k >= peers[p].fill "spill reads a word overwritten by an insert";
    master_read := k + 1;
    if k = SEGMENT-1 then
      master := MASTER_READY;
    end;
  end;
  for sp: peer_t do
    if can_take(sp) then
      master := MASTER_READING;
      master_peer := sp;
      master_age := peers[sp].spill_age;
      master_read := 0;
      peers[sp].spill_queued := false;
      undefine peers[sp].spill_age;
    end;
  end;
end;

-- the fabric: in a cycle it either serves every channel or stalls them
-- all. stalls of one channel alone take more than five minutes to check

function can_send(): boolean;
begin
  return master = MASTER_READY & !write_busy;
end;

function can_address(): boolean;
begin
  for i := 0 to SLOTS-1 do
    if i < refill_count then
      if !refills[i].issued then
        return !spill_pending(refills[i].peer, refills[i].age);
      end;
    end;
  end;
  return false;
end;

function can_return(): boolean;
begin
  if buffer_count = REFILL_BUFFER | refill_count = 0 then
    return false;
  end;
  return refills[0].issued;
end;

function fabric_allowed(go: boolean): boolean;
begin
  return !go | can_send() | write_busy | can_address() | can_return();
end;

procedure fabric_step(go: boolean);
var
  send: boolean;
  address: boolean;
  data: boolean;
begin
  send := go & can_send();
  address := go & can_address();
  data := go & can_return();

  if go & write_busy then
    write_busy := false;
    undefine write_peer;
    undefine write_age;
  end;
  if send then
    write_busy := true;
    write_peer := master_peer;
    write_age := master_age;
    master := MASTER_IDLE;
    undefine master_peer;
    undefine master_age;
    undefine master_read;
  end;

  if data then
    buffer[buffer_count].slot := refills[0].slot;
    buffer[buffer_count].offset := refills[0].beats;
    buffer_count := buffer_count + 1;
    if refills[0].beats = SEGMENT-1 then
      for i := 0 to SLOTS-2 do
        refills[i] := refills[i+1];
      end;
      undefine refills[SLOTS-1];
      refill_count := refill_count - 1;
    else
      refills[0].beats := refills[0].beats + 1;
    end;
  end;
  for i := 0 to SLOTS-1 do
    if address & i < refill_count then
      if !refills[i].issued then
        refills[i].issued := true;
        address := false;
      end;
    end;
  end;
end;

-- one clock edge

function delay_of(d: delay_choice_t): left_t;
begin
  if d = 0 then
    return DELAY_LATE;
  end;
  return DELAY_ON_TIME;
end;

procedure edge(go: boolean);
begin
  open_port := false;
  resident_port := false;
  if since < SPACING then
    since := since + 1;
  end;

  count_down();
  if lookup.busy then
    advance_lookup();
  end;
  egress_step();
  refill_write();
  verify_step();
  spill_step();
  fabric_step(go);
  open_port := false;
  resident_port := false;
end;

startstate
begin
  clear_lookup();
  since := SPACING;
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].peer;
    undefine ways[w].tag;
    undefine ways[w].age;
    undefine ways[w].offset;
  end;
  round_robin := 0;
  for p: peer_t do
    peers[p].fill := 0;
    peers[p].spill_queued := false;
    undefine peers[p].spill_age;
    peers[p].lag := 0;
    peers[p].egress_fill := 0;
  end;
  for r: slot_t do
    release_slot(r);
  end;
  for e: park_t do
    park[e].valid := false;
    undefine park[e].peer;
    undefine park[e].age;
    undefine park[e].offset;
    undefine park[e].slot;
    undefine park[e].verified;
  end;
  verifying := false;
  undefine verify_entry;
  undefine records;
  record_count := 0;
  master := MASTER_IDLE;
  undefine master_peer;
  undefine master_age;
  undefine master_read;
  write_busy := false;
  undefine write_peer;
  undefine write_age;
  undefine refills;
  refill_count := 0;
  undefine buffer;
  buffer_count := 0;
  open_port := false;
  resident_port := false;
end;

ruleset go: boolean do
  rule "edge"
    fabric_allowed(go)
  ==>
  begin
    edge(go);
  end;

  ruleset p: peer_t; f: print_t; d: delay_choice_t do
    rule "edge with a lookup request"
      fabric_allowed(go) & !lookup.busy & since = SPACING
    ==>
    begin
      edge(go);
      lookup.busy := true;
      lookup.stage := 7;
      lookup.peer := p;
      lookup.print := f;
      lookup.left := delay_of(d);
      lookup.gone := false;
      lookup.inserting := false;
      since := 0;
    end;
  end;
end;

-- ownership

invariant "a parked hit names a slot of its own segment"
  forall e: park_t do
    park[e].valid ->
      (slots[park[e].slot].state != EMPTY
       & slots[park[e].slot].peer = park[e].peer
       & slots[park[e].slot].age = park[e].age)
  end;

invariant "the lookup finds a segment in one slot at most"
  forall r: slot_t do forall q: slot_t do
    (r != q & slots[r].state != EMPTY & slots[q].state != EMPTY
     & slots[r].age < WINDOW & slots[q].age < WINDOW)
    -> !(slots[r].peer = slots[q].peer & slots[r].age = slots[q].age)
  end end;

invariant "every park entry is held by a chunk on its way to the egress"
  forall e: park_t do
    park[e].valid ->
      exists i: 0..RECORDS-1 do
        i < record_count & records[i].kind = PARKED & records[i].entry = e
      end
  end;

invariant "a filling slot has its refill under way"
  forall r: slot_t do
    slots[r].state = FILLING ->
      (exists i: 0..SLOTS-1 do i < refill_count & refills[i].slot = r end
       | exists i: 0..REFILL_BUFFER-1 do i < buffer_count & buffer[i].slot = r end)
  end;
