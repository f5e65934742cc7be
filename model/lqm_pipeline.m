-- Itapua-LQM slice pipeline, one rule per core_clk edge

const
  -- sizes
  ENDPOINTS: 2;
  TAGS: 2;
  LOCKS: 2;
  HALF_RECORDS: 1;
  RECORDS: 2 * HALF_RECORDS;

  -- Without RESPONSE_QUEUE, P1 takes a request in any cycle, which gives
  -- every op sequence that the response queue rule allows and more.
  RESPONSE_QUEUE: false;
  RESPONSE_DEPTH: 8;

  -- With LEGAL_ONLY, a release comes only from the owner, GRANT_AGE edges
  -- or more after its grant was written, and an acquire or try-acquire
  -- never comes from the owner.  A real endpoint needs many more edges.
  LEGAL_ONLY: false;
  GRANT_AGE: 1;

type
  Endpoint: scalarset(ENDPOINTS);
  Tag: scalarset(TAGS);
  Lock: scalarset(LOCKS);
  RecordId: 0..RECORDS-1;
  Half: 0..1;
  Count: 0..RECORDS;
  Fill: 0..RESPONSE_DEPTH;
  Pair: 0..2;
  Age: 0..GRANT_AGE;

  Op: enum { ACQUIRE, TRY, RELEASE };
  Status: enum { GRANTED, HANDOFF, FAILED, RELEASED,
                 ERR_OWNER, ERR_NOT_HELD, ERR_NOT_OWNER, ERR_BUSY };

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

  -- P1 lookup
  Lookup: record
    valid: boolean;
    op: Op;
  end;

  -- P2 link read
  LinkRead: record
    valid: boolean;
    op: Op;
    lock: Lock;
    word_poisoned: boolean;
    word: LockWord;
  end;

  -- P3 update
  Update: record
    valid: boolean;
    op: Op;
    lock: Lock;
    endpoint: Endpoint;
    tag: Tag;
    word_poisoned: boolean;
    word: LockWord;
    read: boolean;
    read_address: RecordId;
    read_poisoned: boolean;
    read_data: WaiterRecord;
    held: boolean;
  end;

  -- a finished P3 update, kept for the bypass
  Result: record
    valid: boolean;
    lock: Lock;
    word: LockWord;
    fresh: boolean;
    carried_known: boolean;
    carried: WaiterRecord;
    allocated: boolean;
    allocated_record: RecordId;
    linked: boolean;
    linked_record: RecordId;
  end;

  Waiter: record
    endpoint: Endpoint;
    tag: Tag;
    half: Half;
  end;

  Responses: record
    count: Pair;
    status: array [0..1] of Status;
    endpoint: array [0..1] of Endpoint;
    tag: array [0..1] of Tag;
  end;

  -- what the environment decides at one edge
  Choice: record
    issue: boolean;
    op: Op;
    lock: Lock;
    endpoint: Endpoint;
    tag: Tag;
    drain: boolean;
  end;

var
  -- memories and the registered free bitmap
  lock_mem: array [Lock] of LockWord;
  waiter_mem: array [RecordId] of WaiterRecord;
  free: array [RecordId] of boolean;

  -- pipeline
  p1: Lookup;
  p2: LinkRead;
  p3: Update;
  newest: Result;
  older: Result;

  -- response queue, as its fill
  fill: Fill;

  -- edges since the owner's grant was written
  grant_age: array [Lock] of Age;

  -- specification, updated at P3 in pipeline order
  spec_owned: array [Lock] of boolean;
  spec_owner: array [Lock] of Endpoint;
  spec_count: array [Lock] of Count;
  spec_queue: array [Lock] of array [0..RECORDS-1] of Waiter;

-- functions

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

function most(op: Op): Pair;
begin
  return op = RELEASE ? 2 : 1;
end;

function claims(): Fill;
var n: 0..6;
begin
  n := 0;
  if p1.valid then
    n := n + most(p1.op);
  end;
  if p2.valid then
    n := n + most(p2.op);
  end;
  if p3.valid then
    n := n + most(p3.op);
  end;
  return n;
end;

function same_word(a: LockWord; b: LockWord): boolean;
begin
  if a.owned != b.owned | a.queued != b.queued then
    return false;
  end;
  if a.owned & a.owner != b.owner then
    return false;
  end;
  if a.queued & (a.successor != b.successor | a.tail != b.tail) then
    return false;
  end;
  return true;
end;

-- The endpoint holds the lock as far as it can know: its grant was written
-- GRANT_AGE edges ago or earlier, and it has not sent a release since.
function holds(e: Endpoint; l: Lock): boolean;
begin
  if !spec_owned[l] | spec_owner[l] != e | grant_age[l] < GRANT_AGE then
    return false;
  end;
  return !(p3.valid & p3.op = RELEASE & p3.lock = l & p3.endpoint = e);
end;

function legal(op: Op; e: Endpoint; l: Lock): boolean;
begin
  return (op = RELEASE) = holds(e, l);
end;

function some_legal(op: Op; l: Lock): boolean;
begin
  return exists e: Endpoint do legal(op, e, l) end;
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

function spec_half(l: Lock): Half;
begin
  if spec_count[l] = 0 then
    return spec_used(0) < HALF_RECORDS ? 0 : 1;
  end;
  return 1 - spec_queue[l][spec_count[l] - 1].half;
end;

-- Applies one op to the specification and returns its responses.
procedure spec_step(op: Op; l: Lock; e: Endpoint; t: Tag; var out: Responses);
var h: Half;
begin
  undefine out;
  out.count := 1;
  out.endpoint[0] := e;
  out.tag[0] := t;
  switch op
  case ACQUIRE, TRY:
    if !spec_owned[l] then
      out.status[0] := GRANTED;
      spec_owned[l] := true;
      spec_owner[l] := e;
    elsif spec_owner[l] = e then
      out.status[0] := ERR_OWNER;
    elsif op = TRY then
      out.status[0] := FAILED;
    else
      h := spec_half(l);
      if spec_used(h) = HALF_RECORDS then
        out.status[0] := ERR_BUSY;
      else
        out.count := 0;
        undefine out.endpoint[0];
        undefine out.tag[0];
        spec_queue[l][spec_count[l]].endpoint := e;
        spec_queue[l][spec_count[l]].tag := t;
        spec_queue[l][spec_count[l]].half := h;
        spec_count[l] := spec_count[l] + 1;
      end;
    end;
  case RELEASE:
    if !spec_owned[l] then
      out.status[0] := ERR_NOT_HELD;
    elsif spec_owner[l] != e then
      out.status[0] := ERR_NOT_OWNER;
    else
      out.status[0] := RELEASED;
      if spec_count[l] = 0 then
        spec_owned[l] := false;
        undefine spec_owner[l];
      else
        out.count := 2;
        out.status[1] := HANDOFF;
        out.endpoint[1] := spec_queue[l][0].endpoint;
        out.tag[1] := spec_queue[l][0].tag;
        spec_owner[l] := spec_queue[l][0].endpoint;
        for i := 1 to RECORDS - 1 do
          spec_queue[l][i - 1] := spec_queue[l][i];
        end;
        undefine spec_queue[l][RECORDS - 1];
        spec_count[l] := spec_count[l] - 1;
      end;
    end;
  end;
end;

-- memories against the specification

function memory_matches(l: Lock): boolean;
var r: RecordId;
begin
  alias w: lock_mem[l] do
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
        if waiter_mem[r].endpoint != spec_queue[l][i].endpoint
           | waiter_mem[r].tag != spec_queue[l][i].tag
           | half_of(r) != spec_queue[l][i].half then
          return false;
        end;
        if i < spec_count[l] - 1 then
          r := waiter_mem[r].next;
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
  for k: Lock do
    if lock_mem[k].queued then
      r := lock_mem[k].successor;
      for i := 0 to RECORDS - 1 do
        if i < spec_count[k] then
          uses[r] := uses[r] + 1;
          if i < spec_count[k] - 1 then
            r := waiter_mem[r].next;
          end;
        end;
      end;
    end;
  end;
  return forall q: RecordId do uses[q] = (free[q] ? 0 : 1) end;
end;

-- state that no later edge can read

procedure forget_fresh_fields(var b: Result);
begin
  b.fresh := false;
  undefine b.carried_known;
  undefine b.carried;
  undefine b.allocated;
  undefine b.allocated_record;
  undefine b.linked;
  undefine b.linked_record;
end;

function bypassed(l: Lock): boolean;
begin
  return (newest.valid & newest.lock = l) | (older.valid & older.lock = l);
end;

-- Clears what no later edge will read, so that states differing only there
-- count once.  A captured lock word goes when a kept result for its lock
-- will override it, and the successor read when P3 will not take it.  The
-- results go when no op is left that read the lock SRAM before they were
-- written.  A kept result equals its lock word in the SRAM until a newer
-- result for that lock replaces it, so a later read gets the same value.
procedure forget_unused();
var cur: LockWord;
var usable: boolean;
begin
  if p3.valid & bypassed(p3.lock) then
    undefine p3.word;
  end;
  if p3.valid & !(p3.word_poisoned & !bypassed(p3.lock)) then
    if newest.valid & newest.lock = p3.lock then
      cur := newest.word;
    elsif older.valid & older.lock = p3.lock then
      cur := older.word;
    else
      cur := p3.word;
    end;
    usable := cur.queued & p3.read;
    if usable then
      usable := p3.read_address = cur.successor
                & !(newest.fresh & newest.lock = p3.lock & newest.carried_known)
                & !(newest.fresh & newest.allocated & newest.allocated_record = p3.read_address)
                & !(newest.fresh & newest.linked & newest.linked_record = p3.read_address);
    end;
    if !usable then
      p3.read := false;
      undefine p3.read_address;
      undefine p3.read_poisoned;
      undefine p3.read_data;
    end;
    if !(newest.valid & newest.lock = p3.lock) & newest.fresh then
      undefine newest.carried_known;
      undefine newest.carried;
    end;
    if !p3.read & newest.fresh then
      undefine newest.allocated;
      undefine newest.allocated_record;
      undefine newest.linked;
      undefine newest.linked_record;
    end;
  end;
  if !p3.valid then
    if newest.valid then
      forget_fresh_fields(newest);
    end;
    undefine older;
    older.valid := false;
  end;
  if !p2.valid & !p3.valid then
    undefine newest;
    newest.valid := false;
    newest.fresh := false;
  end;
  if p2.valid & newest.valid & newest.lock = p2.lock then
    undefine p2.word;
  end;
end;

-- one clock edge

-- The environment picks the opcode of a request as it enters P1, its lock
-- as it leaves P1 and its endpoint and tag as it leaves P2.  Nothing before
-- P3 looks at the endpoint or tag, and nothing before the lock read at the
-- end of P1 looks at the lock, so this gives the same traffic as picking
-- all at once and keeps the front stages small.
procedure clock(var choice: Choice);
var op: Op;
var l: Lock;
var e: Endpoint;
var t: Tag;
var cur: LockWord;
var view: LockWord;
var next_word: LockWord;
var s: RecordId;
var w: RecordId;
var linked_tail: RecordId;
var h: Half;
var successor: WaiterRecord;
var known: boolean;
var carried: boolean;
var pops: boolean;
var hold: boolean;
var done: boolean;
var out: Responses;
var expected: Responses;
var result: Result;
var write_new: boolean;
var write_link: boolean;
var leave: Pair;
var admit: boolean;
var passes: boolean;
var seen_older: boolean;
var seen_poisoned_word: boolean;
var seen_poisoned_read: boolean;
var seen_carried_pop: boolean;
var seen_after_hold: boolean;
var seen_busy: boolean;
var seen_held_back: boolean;
var base: Fill;
begin
  hold := false;
  done := false;
  seen_older := false;
  seen_poisoned_word := false;
  seen_poisoned_read := false;
  seen_carried_pop := false;
  seen_after_hold := false;
  seen_busy := false;
  write_new := false;
  write_link := false;

  -- legal traffic and the response queue rule, on the registers before the edge
  leave := 0;
  admit := choice.issue;
  passes := !LEGAL_ONLY | !p2.valid;
  if !passes then
    passes := legal(p2.op, choice.endpoint, p2.lock);
  end;
  if RESPONSE_QUEUE then
    leave := (choice.drain & fill > 0) ? 1 : 0;
    if choice.issue then
      admit := fill - leave + claims() + most(choice.op) <= RESPONSE_DEPTH;
    end;
  end;

  -- P3 update
  if p3.valid then
    op := p3.op;
    l := p3.lock;
    e := p3.endpoint;
    t := p3.tag;

    -- lock word: newest result, then the older one, then the SRAM data
    if newest.valid & newest.lock = l then
      cur := newest.word;
    elsif older.valid & older.lock = l then
      cur := older.word;
      seen_older := true;
    else
      assert !p3.word_poisoned "P3 used a lock word read at its write edge";
      cur := p3.word;
    end;
    seen_poisoned_word := p3.word_poisoned;
    assert same_word(cur, lock_mem[l]) "P3 used a stale lock word";

    -- successor record: carried by the op directly ahead, else our own
    -- read unless P3 wrote that word at the read's edge
    known := false;
    carried := false;
    if cur.queued then
      s := cur.successor;
      if newest.fresh & newest.lock = l & newest.carried_known then
        successor := newest.carried;
        known := true;
        carried := true;
      elsif p3.read & p3.read_address = s
            & !(newest.fresh & newest.allocated & newest.allocated_record = s)
            & !(newest.fresh & newest.linked & newest.linked_record = s) then
        assert !p3.read_poisoned "P3 used a successor record read at its write edge";
        successor := p3.read_data;
        known := true;
      end;
      if known then
        assert successor.endpoint = waiter_mem[s].endpoint
               & successor.tag = waiter_mem[s].tag "successor endpoint or tag wrong";
        if s != cur.tail then
          assert successor.next = waiter_mem[s].next "successor next pointer wrong";
        end;
      end;
    end;

    -- Only a release that pops needs the successor, so only it holds.
    pops := op = RELEASE & cur.owned & cur.owner = e & cur.queued;
    if pops & !known then
      assert !p3.held "P3 held twice";
      assert !LEGAL_ONLY "hold with legal traffic";
      hold := true;
      p3.held := true;
      p3.read := true;
      p3.read_address := s;
      p3.read_poisoned := false;
      p3.read_data := waiter_mem[s];
    else
      seen_carried_pop := pops & carried & s != cur.tail;
      seen_after_hold := p3.held;

      done := true;
      next_word := cur;
      undefine out;
      out.count := 1;
      out.endpoint[0] := e;
      out.tag[0] := t;
      undefine result;
      result.carried_known := cur.queued & known;
      if result.carried_known then
        result.carried := successor;
      end;
      result.allocated := false;
      result.linked := false;

      switch op
      case ACQUIRE, TRY:
        if !cur.owned then
          next_word.owned := true;
          next_word.owner := e;
          out.status[0] := GRANTED;
        elsif cur.owner = e then
          out.status[0] := ERR_OWNER;
        elsif op = TRY then
          out.status[0] := FAILED;
        else
          if cur.queued then
            h := 1 - half_of(cur.tail);
          elsif !half_full(0) then
            h := 0;
          else
            h := 1;
          end;
          if half_full(h) then
            out.status[0] := ERR_BUSY;
            seen_busy := true;
          else
            out.count := 0;
            undefine out.endpoint[0];
            undefine out.tag[0];
            w := lowest_free(h);
            assert free[w] "record allocated twice";
            write_new := true;
            result.allocated := true;
            result.allocated_record := w;
            next_word.tail := w;
            if cur.queued then
              write_link := true;
              linked_tail := cur.tail;
              result.linked := true;
              result.linked_record := cur.tail;
              if cur.successor = cur.tail & known then
                result.carried.next := w;
              end;
            else
              next_word.queued := true;
              next_word.successor := w;
              result.carried_known := true;
              result.carried.endpoint := e;
              result.carried.tag := t;
              undefine result.carried.next;
            end;
          end;
        end;
      case RELEASE:
        if !cur.owned then
          out.status[0] := ERR_NOT_HELD;
        elsif cur.owner != e then
          out.status[0] := ERR_NOT_OWNER;
        else
          out.status[0] := RELEASED;
          if !cur.queued then
            next_word.owned := false;
            undefine next_word.owner;
          else
            out.count := 2;
            out.status[1] := HANDOFF;
            out.endpoint[1] := successor.endpoint;
            out.tag[1] := successor.tag;
            next_word.owner := successor.endpoint;
            if s = cur.tail then
              next_word.queued := false;
              undefine next_word.successor;
              undefine next_word.tail;
            else
              next_word.successor := successor.next;
            end;
            result.carried_known := false;
          end;
        end;
      end;
      if !result.carried_known then
        undefine result.carried;
      end;

      -- responses against the specification
      spec_step(op, l, e, t, expected);
      assert out.count = expected.count "wrong number of responses";
      for i := 0 to 1 do
        if i < out.count then
          assert out.status[i] = expected.status[i] "wrong response status";
          assert out.endpoint[i] = expected.endpoint[i] "response to the wrong endpoint";
          assert out.tag[i] = expected.tag[i] "response with the wrong tag";
        end;
      end;
    end;
  end;

  -- P2 to P3: successor read from the lock word with the newest result
  if !hold then
    if p2.valid & passes then
      if newest.valid & newest.lock = p2.lock then
        view := newest.word;
      else
        assert !p2.word_poisoned "P2 used a lock word read at its write edge";
        view := p2.word;
      end;
      p3.valid := true;
      p3.op := p2.op;
      p3.lock := p2.lock;
      p3.endpoint := choice.endpoint;
      p3.tag := choice.tag;
      p3.word_poisoned := p2.word_poisoned;
      p3.word := p2.word;
      p3.held := false;
      p3.read := view.queued;
      if view.queued then
        p3.read_address := view.successor;
        p3.read_poisoned := (write_new & w = view.successor)
                            | (write_link & linked_tail = view.successor);
        if p3.read_poisoned then
          undefine p3.read_data;
          seen_poisoned_read := true;
        else
          p3.read_data := waiter_mem[view.successor];
        end;
      else
        undefine p3.read_address;
        undefine p3.read_poisoned;
        undefine p3.read_data;
      end;
    else
      undefine p3;
      p3.valid := false;
    end;
  end;

  -- P1 to P2: lock word read captured as the op leaves P1
  if !hold then
    if p1.valid then
      p2.valid := true;
      p2.op := p1.op;
      p2.lock := choice.lock;
      p2.word_poisoned := done & l = choice.lock;
      if p2.word_poisoned then
        undefine p2.word;
      else
        p2.word := lock_mem[choice.lock];
      end;
    else
      undefine p2;
      p2.valid := false;
    end;
  end;

  -- issue into P1
  seen_held_back := choice.issue & (!hold | !p1.valid) & !admit;
  if choice.issue & (!hold | !p1.valid) & admit then
    p1.valid := true;
    p1.op := choice.op;
  elsif !hold then
    undefine p1;
    p1.valid := false;
  end;

  -- response queue
  if RESPONSE_QUEUE then
    base := fill - leave;
    if done then
      assert base + out.count <= RESPONSE_DEPTH "response queue overflow";
      fill := base + out.count;
    else
      fill := base;
    end;
  end;

  -- age of each owner's grant, for the legal traffic rule
  if LEGAL_ONLY then
    for k: Lock do
      if !isundefined(grant_age[k]) & grant_age[k] < GRANT_AGE then
        grant_age[k] := grant_age[k] + 1;
      end;
    end;
    if done then
      if (out.count = 1 & out.status[0] = GRANTED) | out.count = 2 then
        grant_age[l] := 0;
      end;
      if !spec_owned[l] then
        undefine grant_age[l];
      end;
    end;
  end;

  -- SRAM and bitmap writes
  if done then
    if write_new then
      free[w] := false;
      waiter_mem[w].endpoint := e;
      waiter_mem[w].tag := t;
      undefine waiter_mem[w].next;
    end;
    if write_link then
      waiter_mem[linked_tail].next := w;
    end;
    if op = RELEASE & out.count = 2 then
      free[s] := true;
      undefine waiter_mem[s];
    end;
    lock_mem[l] := next_word;
  end;

  -- the bypass registers move on only when P3 writes
  if done then
    older := newest;
    forget_fresh_fields(older);
    if newest.valid & newest.lock = l then
      undefine older.word;
    end;
    result.valid := true;
    result.lock := l;
    result.word := next_word;
    result.fresh := true;
    if !result.allocated then
      undefine result.allocated_record;
    end;
    if !result.linked then
      undefine result.linked_record;
    end;
    newest := result;
  elsif newest.valid then
    forget_fresh_fields(newest);
  end;

  forget_unused();

  -- covers; one that the configuration rules out counts as hit
  cover "lock word taken from the older result" seen_older | LOCKS = 1;
  cover "lock word read at its write edge, then bypassed" seen_poisoned_word;
  cover "successor read at its write edge" seen_poisoned_read;
  cover "release pops a successor carried from the op ahead" seen_carried_pop;
  cover "hold" hold | LEGAL_ONLY;
  cover "release after a hold" seen_after_hold | LEGAL_ONLY;
  cover "ERR_BUSY" seen_busy;
  cover "request held back by the response queue rule" seen_held_back | !RESPONSE_QUEUE;
  cover "response queue full" !RESPONSE_QUEUE | fill = RESPONSE_DEPTH;
end;

startstate "reset"
begin
  for k: Lock do
    undefine lock_mem[k];
    lock_mem[k].owned := false;
    lock_mem[k].queued := false;
    spec_owned[k] := false;
    undefine spec_owner[k];
    spec_count[k] := 0;
    undefine spec_queue[k];
    undefine grant_age[k];
  end;
  for r: RecordId do
    undefine waiter_mem[r];
    free[r] := true;
  end;
  undefine p1;
  p1.valid := false;
  undefine p2;
  p2.valid := false;
  undefine p3;
  p3.valid := false;
  undefine newest;
  newest.valid := false;
  newest.fresh := false;
  undefine older;
  older.valid := false;
  if RESPONSE_QUEUE then
    fill := 0;
  else
    undefine fill;
  end;
end;

-- The rule sets differ only in which stages are full, so that no choice
-- is offered for an empty stage.  With LEGAL_ONLY an op that leaves P2
-- takes an endpoint that may legally send it: a release only from the
-- endpoint that holds the lock, an acquire or try-acquire from any other.
-- When no endpoint may, the op leaves as a bubble.

ruleset issue: boolean; op: Op; l: Lock; e: Endpoint; t: Tag; drain: boolean do
  rule "edge, P1 and P2 full"
    (RESPONSE_QUEUE | !drain) &
    p1.valid & p2.valid
    & (issue | op = ACQUIRE)
    & (!LEGAL_ONLY | legal(p2.op, e, p2.lock) | !some_legal(p2.op, p2.lock))
  ==>
  var choice: Choice;
  begin
    choice.issue := issue;
    choice.op := op;
    choice.lock := l;
    choice.endpoint := e;
    choice.tag := t;
    choice.drain := drain;
    clock(choice);
  end;
end;

ruleset issue: boolean; op: Op; l: Lock; drain: boolean do
  rule "edge, P1 full"
    (RESPONSE_QUEUE | !drain) &
    p1.valid & !p2.valid
    & (issue | op = ACQUIRE)
  ==>
  var choice: Choice;
  begin
    choice.issue := issue;
    choice.op := op;
    choice.lock := l;
    choice.drain := drain;
    clock(choice);
  end;
end;

ruleset issue: boolean; op: Op; e: Endpoint; t: Tag; drain: boolean do
  rule "edge, P2 full"
    (RESPONSE_QUEUE | !drain) &
    !p1.valid & p2.valid
    & (issue | op = ACQUIRE)
    & (!LEGAL_ONLY | legal(p2.op, e, p2.lock) | !some_legal(p2.op, p2.lock))
  ==>
  var choice: Choice;
  begin
    choice.issue := issue;
    choice.op := op;
    choice.endpoint := e;
    choice.tag := t;
    choice.drain := drain;
    clock(choice);
  end;
end;

ruleset issue: boolean; op: Op; drain: boolean do
  rule "edge, P1 and P2 empty"
    (RESPONSE_QUEUE | !drain) &
    !p1.valid & !p2.valid
    & (issue | op = ACQUIRE)
  ==>
  var choice: Choice;
  begin
    choice.issue := issue;
    choice.op := op;
    choice.drain := drain;
    clock(choice);
  end;
end;

invariant "memories agree with the specification"
  forall k: Lock do memory_matches(k) end;

invariant "records in use are exactly the queued acquires"
  records_once();

invariant "response queue within its rule"
  !RESPONSE_QUEUE | fill + claims() <= RESPONSE_DEPTH;
