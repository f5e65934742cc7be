-- Itapua-LQM lock protocol between requesters and one slice

const
  ENDPOINTS: 3;
  TAGS: 2;
  LOCKS: 2;
  CHANNELS: 2;
  HALF_RECORDS: 1;
  RECORDS: 2 * HALF_RECORDS;
  REQUESTS: 6;
  OUTSTANDING: 3;

type
  Endpoint: scalarset(ENDPOINTS);
  Tag: scalarset(TAGS);
  Lock: scalarset(LOCKS);
  Channel: scalarset(CHANNELS);
  RecordId: 0..RECORDS-1;
  Half: 0..1;
  Count: 0..REQUESTS;

  Op: enum { ACQUIRE, TRY, RELEASE };
  Status: enum { GRANTED, HANDOFF, FAILED, RELEASED,
                 ERR_OWNER, ERR_NOT_HELD, ERR_NOT_OWNER, ERR_BUSY };
  Phase: enum { IDLE, SENT, WAITING, ANSWERED };

  -- one outstanding request of an endpoint, named by its tag
  Slot: record
    phase: Phase;
    op: Op;
    lock: Lock;
    held: boolean;  -- sent while holding the lock
    status: Status;
  end;

  Request: record
    endpoint: Endpoint;
    tag: Tag;
  end;

  Waiter: record
    endpoint: Endpoint;
    tag: Tag;
    half: Half;
  end;

  LockWord: record
    owned: boolean;
    owner: Endpoint;
    queued: boolean;
    successor: RecordId;
    tail: RecordId;
  end;

  WaiterRecord: record
    endpoint: Endpoint;
    tag: Tag;
    next: RecordId;
  end;

var
  -- requesters
  slot: array [Endpoint] of array [Tag] of Slot;
  holds: array [Endpoint] of array [Lock] of boolean;
  spare: array [Endpoint] of 0..TAGS;
  in_flight: Count;

  -- request channels, each in acceptance order
  channel: array [Channel] of array [0..REQUESTS-1] of Request;
  depth: array [Channel] of Count;

  -- slice
  word: array [Lock] of LockWord;
  waiter: array [RecordId] of WaiterRecord;
  free: array [RecordId] of boolean;

  -- specification: owner and FIFO of each lock
  spec_owned: array [Lock] of boolean;
  spec_owner: array [Lock] of Endpoint;
  spec_count: array [Lock] of 0..RECORDS;
  spec_queue: array [Lock] of array [0..RECORDS-1] of Waiter;

-- requesters

function idle_slots(e: Endpoint): Count;
var n: Count;
begin
  n := 0;
  for t: Tag do
    if slot[e][t].phase = IDLE then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_locks(e: Endpoint): Count;
var n: Count;
begin
  n := 0;
  for l: Lock do
    if holds[e][l] then
      n := n + 1;
    end;
  end;
  return n;
end;

function busy_on(e: Endpoint; l: Lock): boolean;
begin
  return exists t: Tag do slot[e][t].phase != IDLE & slot[e][t].lock = l end;
end;

function stray_release_on(e: Endpoint; l: Lock): boolean;
begin
  return exists t: Tag do
    slot[e][t].phase != IDLE & slot[e][t].lock = l
    & slot[e][t].op = RELEASE & !slot[e][t].held
  end;
end;

-- specification

function spec_used(h: Half): Count;
var n: Count;
begin
  n := 0;
  for l: Lock do
    for i := 0 to RECORDS - 1 do
      if i < spec_count[l] then
        if spec_queue[l][i].half = h then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- half that a queued acquire on l takes its record from
function spec_half(l: Lock): Half;
begin
  if spec_count[l] = 0 then
    return spec_used(0) < HALF_RECORDS ? 0 : 1;
  end;
  return 1 - spec_queue[l][spec_count[l] - 1].half;
end;

-- Returns the status that the specification gives request (e, t) when it
-- takes effect, and HANDOFF for an acquire that must queue.
function spec_status(e: Endpoint; t: Tag): Status;
var l: Lock;
begin
  l := slot[e][t].lock;
  switch slot[e][t].op
  case ACQUIRE:
    if !spec_owned[l] then
      return GRANTED;
    elsif spec_owner[l] = e then
      return ERR_OWNER;
    elsif spec_used(spec_half(l)) = HALF_RECORDS then
      return ERR_BUSY;
    else
      return HANDOFF;
    end;
  case TRY:
    if !spec_owned[l] then
      return GRANTED;
    elsif spec_owner[l] = e then
      return ERR_OWNER;
    else
      return FAILED;
    end;
  case RELEASE:
    if !spec_owned[l] then
      return ERR_NOT_HELD;
    elsif spec_owner[l] != e then
      return ERR_NOT_OWNER;
    else
      return RELEASED;
    end;
  end;
end;

-- slice allocator

function half_of(r: RecordId): Half;
begin
  return r / HALF_RECORDS;
end;

function half_full(h: Half): boolean;
begin
  return forall r: RecordId do half_of(r) != h | !free[r] end;
end;

function lowest_free(h: Half): RecordId;
var found: RecordId;
begin
  for r := RECORDS - 1 to 0 by -1 do
    if half_of(r) = h & free[r] then
      found := r;
    end;
  end;
  return found;
end;

-- Puts a response in flight to the slot that the slice names.  The slot
-- must expect exactly this answer.
procedure respond(e: Endpoint; t: Tag; l: Lock; op: Op; st: Status);
begin
  alias s: slot[e][t] do
    assert s.phase != IDLE "response to an endpoint with nothing outstanding";
    assert s.phase != ANSWERED "second response to one request";
    assert s.lock = l "response names the wrong lock";
    assert s.op = op "response names the wrong opcode";
    if st = HANDOFF then
      assert s.phase = WAITING "HANDOFF to an endpoint with no queued acquire";
      assert spec_queue[l][0].endpoint = e & spec_queue[l][0].tag = t "HANDOFF out of FIFO order";
    else
      assert s.phase = SENT "immediate response to a queued acquire";
    end;
    s.phase := ANSWERED;
    s.status := st;
  end;
end;

-- slice, as the architecture's operations table

procedure slice_acquire(e: Endpoint; t: Tag; l: Lock);
var h: Half;
var r: RecordId;
begin
  alias w: word[l] do
    if !w.owned then
      w.owned := true;
      w.owner := e;
      respond(e, t, l, ACQUIRE, GRANTED);
    elsif w.owner = e then
      respond(e, t, l, ACQUIRE, ERR_OWNER);
    else
      if w.queued then
        h := 1 - half_of(w.tail);
      elsif !half_full(0) then
        h := 0;
      else
        h := 1;
      end;
      if half_full(h) then
        -- never the case with one record a half
        if !half_full(1 - h) | HALF_RECORDS = 1 then
          cover "ERR_BUSY with a free record in the other half" true;
        end;
        respond(e, t, l, ACQUIRE, ERR_BUSY);
      else
        r := lowest_free(h);
        free[r] := false;
        waiter[r].endpoint := e;
        waiter[r].tag := t;
        undefine waiter[r].next;
        if w.queued then
          waiter[w.tail].next := r;
        else
          w.queued := true;
          w.successor := r;
        end;
        w.tail := r;
      end;
    end;
  end;
end;

procedure slice_try(e: Endpoint; t: Tag; l: Lock);
begin
  alias w: word[l] do
    if !w.owned then
      w.owned := true;
      w.owner := e;
      respond(e, t, l, TRY, GRANTED);
    elsif w.owner = e then
      respond(e, t, l, TRY, ERR_OWNER);
    else
      respond(e, t, l, TRY, FAILED);
    end;
  end;
end;

procedure slice_release(e: Endpoint; t: Tag; l: Lock);
var s: RecordId;
begin
  alias w: word[l] do
    if !w.owned then
      respond(e, t, l, RELEASE, ERR_NOT_HELD);
    elsif w.owner != e then
      respond(e, t, l, RELEASE, ERR_NOT_OWNER);
    elsif !w.queued then
      respond(e, t, l, RELEASE, RELEASED);
      w.owned := false;
      undefine w.owner;
    else
      respond(e, t, l, RELEASE, RELEASED);
      s := w.successor;
      w.owner := waiter[s].endpoint;
      respond(waiter[s].endpoint, waiter[s].tag, l, ACQUIRE, HANDOFF);
      if s = w.tail then
        w.queued := false;
        undefine w.successor;
        undefine w.tail;
      else
        w.successor := waiter[s].next;
      end;
      free[s] := true;
      undefine waiter[s];
    end;
  end;
end;

-- slice against the specification

function slice_matches(l: Lock): boolean;
var r: RecordId;
begin
  alias w: word[l] do
    if w.owned != spec_owned[l] then
      return false;
    end;
    if w.owned & w.owner != spec_owner[l] then
      return false;
    end;
    if w.queued != (spec_count[l] > 0) then
      return false;
    end;
    if !w.queued then
      return true;
    end;
    r := w.successor;
    for i := 0 to RECORDS - 1 do
      if i < spec_count[l] then
        if free[r] then
          return false;
        end;
        if waiter[r].endpoint != spec_queue[l][i].endpoint
           | waiter[r].tag != spec_queue[l][i].tag
           | half_of(r) != spec_queue[l][i].half then
          return false;
        end;
        if slot[waiter[r].endpoint][waiter[r].tag].phase != WAITING then
          return false;
        end;
        if i < spec_count[l] - 1 then
          r := waiter[r].next;
        end;
      end;
    end;
    return r = w.tail;
  end;
end;

-- every record in use is on exactly one queue, and no free one on any
function records_once(): boolean;
var uses: array [RecordId] of Count;
var r: RecordId;
begin
  for q: RecordId do
    uses[q] := 0;
  end;
  for l: Lock do
    if word[l].queued then
      r := word[l].successor;
      for i := 0 to RECORDS - 1 do
        if i < spec_count[l] then
          uses[r] := uses[r] + 1;
          if i < spec_count[l] - 1 then
            r := waiter[r].next;
          end;
        end;
      end;
    end;
  end;
  return forall q: RecordId do uses[q] = (free[q] ? 0 : 1) end;
end;

function waiting_slots(): Count;
var n: Count;
begin
  n := 0;
  for e: Endpoint do
    for t: Tag do
      if slot[e][t].phase = WAITING then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function queued(): Count;
var n: Count;
begin
  n := 0;
  for l: Lock do
    n := n + spec_count[l];
  end;
  return n;
end;

startstate "reset"
begin
  for e: Endpoint do
    for t: Tag do
      undefine slot[e][t];
      slot[e][t].phase := IDLE;
    end;
    for l: Lock do
      holds[e][l] := false;
    end;
    spare[e] := TAGS;
  end;
  in_flight := 0;
  for c: Channel do
    undefine channel[c];
    depth[c] := 0;
  end;
  for l: Lock do
    undefine word[l];
    word[l].owned := false;
    word[l].queued := false;
    spec_owned[l] := false;
    undefine spec_owner[l];
    spec_count[l] := 0;
    undefine spec_queue[l];
  end;
  for r: RecordId do
    undefine waiter[r];
    free[r] := true;
  end;
end;

-- requesters send

-- An endpoint keeps a free tag for every lock it holds, so that it can
-- always release.  A release that it sends without holding the lock goes
-- only to a lock it has nothing outstanding on, and it then sends nothing
-- more to that lock until the answer arrives, so that the answer must be
-- an error.  OUTSTANDING bounds the other requests in flight.
ruleset e: Endpoint; t: Tag; l: Lock; c: Channel; op: Op do
  rule "send"
    slot[e][t].phase = IDLE
    & (op = RELEASE & holds[e][l]
       | spare[e] > 0 & in_flight < OUTSTANDING
         & (op = RELEASE ? !busy_on(e, l) : !stray_release_on(e, l)))
  ==>
  begin
    alias s: slot[e][t] do
      s.phase := SENT;
      s.op := op;
      s.lock := l;
      s.held := holds[e][l];
    end;
    in_flight := in_flight + 1;
    if !(op = RELEASE & holds[e][l]) then
      spare[e] := spare[e] - 1;
    end;

    -- an earlier acquire of ours no longer comes from the owner
    if op = RELEASE & holds[e][l] then
      holds[e][l] := false;
      for u: Tag do
        if slot[e][u].phase != IDLE & slot[e][u].op != RELEASE & slot[e][u].lock = l then
          slot[e][u].held := false;
        end;
      end;
    end;

    channel[c][depth[c]].endpoint := e;
    channel[c][depth[c]].tag := t;
    depth[c] := depth[c] + 1;
  end;
end;

-- the slice takes the oldest request of either channel

ruleset c: Channel do
  rule "take effect"
    depth[c] > 0
  ==>
  var e: Endpoint;
  var t: Tag;
  var l: Lock;
  var expected: Status;
  begin
    e := channel[c][0].endpoint;
    t := channel[c][0].tag;
    for i := 1 to REQUESTS - 1 do
      channel[c][i - 1] := channel[c][i];
    end;
    undefine channel[c][REQUESTS - 1];
    depth[c] := depth[c] - 1;

    assert slot[e][t].phase = SENT "request taken twice";
    l := slot[e][t].lock;
    expected := spec_status(e, t);

    -- slice
    switch slot[e][t].op
    case ACQUIRE:
      slice_acquire(e, t, l);
    case TRY:
      slice_try(e, t, l);
    case RELEASE:
      slice_release(e, t, l);
    end;

    -- specification
    if expected = HANDOFF then
      assert slot[e][t].phase = SENT "acquire answered that should queue";
      slot[e][t].phase := WAITING;
      spec_queue[l][spec_count[l]].endpoint := e;
      spec_queue[l][spec_count[l]].tag := t;
      spec_queue[l][spec_count[l]].half := spec_half(l);
      spec_count[l] := spec_count[l] + 1;
      cover "acquire queued behind another waiter" spec_count[l] = 2;
    else
      assert slot[e][t].phase = ANSWERED "request not answered at once";
      assert slot[e][t].status = expected "wrong status";
      cover "ERR_BUSY" expected = ERR_BUSY;
      cover "ERR_NOT_OWNER" expected = ERR_NOT_OWNER;
      cover "ERR_NOT_HELD" expected = ERR_NOT_HELD;
      cover "ERR_OWNER" expected = ERR_OWNER;
      cover "FAILED" expected = FAILED;
    end;
    if expected = GRANTED then
      spec_owned[l] := true;
      spec_owner[l] := e;
    end;
    if expected = RELEASED & spec_count[l] = 0 then
      spec_owned[l] := false;
      undefine spec_owner[l];
    end;
    if expected = RELEASED & spec_count[l] > 0 then
      assert slot[spec_queue[l][0].endpoint][spec_queue[l][0].tag].phase = ANSWERED "first waiter not granted";
      cover "HANDOFF with a waiter left" spec_count[l] > 1;
      spec_owner[l] := spec_queue[l][0].endpoint;
      for i := 1 to RECORDS - 1 do
        spec_queue[l][i - 1] := spec_queue[l][i];
      end;
      undefine spec_queue[l][RECORDS - 1];
      spec_count[l] := spec_count[l] - 1;
    end;
  end;
end;

-- a response leaves the block and reaches its endpoint

ruleset e: Endpoint; t: Tag do
  rule "receive"
    slot[e][t].phase = ANSWERED
  ==>
  var l: Lock;
  var st: Status;
  begin
    alias s: slot[e][t] do
      l := s.lock;
      st := s.status;
      switch s.op
      case ACQUIRE:
        assert st = GRANTED | st = HANDOFF | st = ERR_OWNER | st = ERR_BUSY "status not allowed for acquire";
      case TRY:
        assert st = GRANTED | st = FAILED | st = ERR_OWNER "status not allowed for try-acquire";
      case RELEASE:
        if s.held then
          assert st = RELEASED "release by the owner refused";
        else
          assert st = ERR_NOT_HELD | st = ERR_NOT_OWNER "release by a non-owner accepted";
        end;
      end;
      if s.op != RELEASE & s.held & holds[e][l] then
        assert st = ERR_OWNER "acquire by the owner not refused";
      end;
      if st = GRANTED | st = HANDOFF then
        assert !holds[e][l] "second grant to the owner";
        assert forall e2: Endpoint do !holds[e2][l] end "two owners of one lock";
        holds[e][l] := true;
      else
        spare[e] := spare[e] + 1;
      end;
      in_flight := in_flight - 1;
      undefine s;
      s.phase := IDLE;
    end;
  end;
end;

invariant "slice agrees with the specification"
  forall l: Lock do slice_matches(l) end;

invariant "records in use are exactly the queued acquires"
  records_once();

invariant "every waiting acquire is queued"
  waiting_slots() = queued();

invariant "a tag kept for every held lock"
  forall e: Endpoint do idle_slots(e) = held_locks(e) + spare[e] end;

-- With nothing in flight, every queue has an owner that knows it holds the
-- lock and so will release it.
invariant "no queue behind a silent owner"
  (exists c: Channel do depth[c] > 0 end)
  | (exists e: Endpoint do exists t: Tag do slot[e][t].phase = ANSWERED end end)
  | (forall l: Lock do
       spec_count[l] = 0 | (spec_owned[l] & holds[spec_owner[l]][l])
     end);
