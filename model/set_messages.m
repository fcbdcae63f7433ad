-- Session set message model

const
  FAULT: 0;

  -- fault variants
  CORRECT: 0;
  FORWARD_ENDS_AT_WRITE: 1;
  INSTALL_WITHOUT_LOCK: 2;
  INSTALL_IGNORES_SIGNATURE: 3;
  INSTALL_OVERWRITES: 4;
  REPAIR_OTHER_WAY: 5;
  BROKEN_WAY_AGED: 6;
  DELETE_WITHOUT_LOCK: 7;
  INSTALL_NEEDS_ROOM: 8;

  -- sizes
  QUEUE_DEPTH: 2;
  FLIGHT: 3;
  INSTALL_DEPTH: 2;
  FIFO_DEPTH: 2;
  LAG_MAX: 7;

type
  session_t: 0..1;
  way_t: 0..1;
  lag_t: 0..LAG_MAX;
  number_t: 0..QUEUE_DEPTH + FLIGHT;
  slot_t: 0..FLIGHT - 1;
  flight_count_t: 0..FLIGHT;

  status_t: enum { EMPTY, LIVE, BROKEN };

  -- A record is named by its session and by how many writes of that
  -- session were ordered after it (lag 0 is the newest record).
  line_t: record
    status: status_t;
    session: session_t;
    lag: lag_t;
    corrected: boolean;     -- holds a single-bit error
  end;

  -- Packets of a session are numbered from its next verdict on
  packet_t: record
    session: session_t;
    number: number_t;
  end;

  kind_t: enum { LOOKUP, INSTALL, DELETE };
  phase_t: enum { ISSUED, RESOLVED, WRITTEN };

  op_t: record
    kind: kind_t;
    session: session_t;
    number: number_t;
    phase: phase_t;

    -- issue
    read: array [way_t] of line_t;
    producers: flight_count_t;      -- older operations not yet written
    expect_write: boolean;          -- reference: hit, or install or delete writes
    expect_lag: lag_t;              -- reference: the record a hit must see

    -- resolve
    writes: boolean;
    way: way_t;
    result: line_t;
    repair: boolean;
    repair_line: line_t;
  end;

  request_t: record
    kind: kind_t;
    session: session_t;
  end;

var
  cache: array [way_t] of line_t;
  queue: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH - 1] of packet_t;
  end;
  ops: record
    count: flight_count_t;
    entry: array [slot_t] of op_t;
  end;
  installs: record
    count: 0..INSTALL_DEPTH;
    entry: array [0..INSTALL_DEPTH - 1] of request_t;
  end;
  misses: record
    count: 0..FIFO_DEPTH;
    entry: array [0..FIFO_DEPTH - 1] of session_t;
  end;
  verdicts: 0..FIFO_DEPTH;
  arrivals: array [session_t] of number_t;

  -- reference, ordered at issue
  present: array [session_t] of boolean;

-- Line helpers

function empty_line(): line_t;
var line: line_t;
begin
  undefine line;
  line.status := EMPTY;
  return line;
end;

function live_line(s: session_t; lag: lag_t): line_t;
var line: line_t;
begin
  line.status := LIVE;
  line.session := s;
  line.lag := lag;
  line.corrected := false;
  return line;
end;

function holds(line: line_t; s: session_t): boolean;
begin
  return line.status = LIVE & line.session = s;
end;

function free_line(line: line_t): boolean;
begin
  return line.status = EMPTY | line.status = BROKEN;
end;

function older(lag: lag_t): lag_t;
begin
  return (lag = LAG_MAX ? LAG_MAX : lag + 1);
end;

-- Age every copy of a session's records by one write

procedure age_line(var line: line_t; s: session_t);
begin
  if isundefined(line.status) then
    return;
  end;
  if holds(line, s) then
    line.lag := older(line.lag);
  end;
end;

procedure order_write(s: session_t);
begin
  for w: way_t do
    age_line(cache[w], s);
  end;
  for i: slot_t do
    if i < ops.count then
      alias o: ops.entry[i] do
        for w: way_t do
          age_line(o.read[w], s);
        end;
        if o.kind = LOOKUP & o.session = s & o.phase = ISSUED & o.expect_write then
          o.expect_lag := older(o.expect_lag);
        end;
        age_line(o.result, s);
        if o.repair then
          age_line(o.repair_line, s);
        end;
      end;
    end;
  end;
end;

-- Queue and table helpers

function unresolved_lookups(): flight_count_t;
var n: flight_count_t;
begin
  n := 0;
  for i: slot_t do
    if i < ops.count then
      if ops.entry[i].kind = LOOKUP & ops.entry[i].phase = ISSUED then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function unwritten_ops(): flight_count_t;
var n: flight_count_t;
begin
  n := 0;
  for i: slot_t do
    if i < ops.count then
      if ops.entry[i].phase != WRITTEN then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Installs and deletes lock the set, except in the variants without
-- the lock
function locks_set(kind: kind_t): boolean;
begin
  if kind = LOOKUP | FAULT = INSTALL_WITHOUT_LOCK then
    return false;
  end;
  return !(FAULT = DELETE_WITHOUT_LOCK & kind = DELETE);
end;

function install_in_flight(): boolean;
begin
  for i: slot_t do
    if i < ops.count then
      if locks_set(ops.entry[i].kind) & ops.entry[i].phase != WRITTEN then
        return true;
      end;
    end;
  end;
  return false;
end;

function oldest_in_phase(phase: phase_t): flight_count_t;
begin
  for i: slot_t do
    if i < ops.count then
      if ops.entry[i].phase = phase then
        return i;
      end;
    end;
  end;
  return FLIGHT;
end;

procedure add_op(op: op_t);
begin
  ops.entry[ops.count] := op;
  ops.count := ops.count + 1;
end;

-- Find the youngest producer of a way

-- A producer is an older operation whose write came after the consumer's
-- read. With FORWARD_ENDS_AT_WRITE the entry leaves the table at its
-- write, so a producer that wrote between the read and the compare is
-- missed.
function producer_of(i: slot_t; w: way_t): flight_count_t;
var found: flight_count_t;
begin
  found := FLIGHT;
  for j: slot_t do
    if j < i & j >= i - ops.entry[i].producers then
      alias p: ops.entry[j] do
        if p.phase != ISSUED & p.writes & p.way = w then
          if FAULT != FORWARD_ENDS_AT_WRITE | p.phase != WRITTEN then
            found := j;
          end;
        end;
      end;
    end;
  end;
  return found;
end;

function view_of(i: slot_t; w: way_t): line_t;
var j: flight_count_t;
begin
  j := producer_of(i, w);
  if j = FLIGHT then
    return ops.entry[i].read[w];
  end;
  return ops.entry[j].result;
end;

-- Check that no other write to a way is in flight

procedure check_way_free(i: slot_t; w: way_t);
begin
  for j: slot_t do
    if j < ops.count & j != i then
      alias o: ops.entry[j] do
        if o.phase = RESOLVED & o.writes & o.way = w then
          error "an install or delete takes a way that has a write in flight";
        end;
        if o.phase = ISSUED & o.kind = LOOKUP & o.read[w].status = LIVE then
          error "an install or delete takes a way that a lookup in flight will write";
        end;
      end;
    end;
  end;
end;

-- Renumber a session's packets after its verdict

procedure retire_packet(s: session_t);
begin
  assert arrivals[s] > 0 "verdict without a packet";
  arrivals[s] := arrivals[s] - 1;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue.count then
      if queue.entry[i].session = s then
        queue.entry[i].number := queue.entry[i].number - 1;
      end;
    end;
  end;
  for i: slot_t do
    if i < ops.count then
      if ops.entry[i].kind = LOOKUP & ops.entry[i].session = s & ops.entry[i].phase = ISSUED then
        ops.entry[i].number := ops.entry[i].number - 1;
      end;
    end;
  end;
end;

-- Cache: receive a write message

-- A write that the way's state does not expect is an error.
procedure receive_write(w: way_t; kind: kind_t; s: session_t; line: line_t);
begin
  switch kind
  case LOOKUP:
    if holds(cache[w], s) then
      if line.lag > cache[w].lag then
        error "a write-back rolls a record back";
      end;
      cache[w] := line;
    else
      error "write-back to a way that does not hold its session";
    end;
  case INSTALL:
    switch cache[w].status
    case EMPTY, BROKEN:
      cache[w] := line;
    case LIVE:
      if cache[w].session = s then
        if line.lag > cache[w].lag then
          error "an install rolls its session's record back";
        end;
      elsif free_line(cache[1 - w]) then
        error "an install evicts a live record while a way is free";
      end;
      cache[w] := line;
    endswitch;
  case DELETE:
    if holds(cache[w], s) then
      cache[w] := empty_line();
    else
      error "delete of a way that does not hold its session";
    end;
  endswitch;
end;

procedure receive_repair(w: way_t; line: line_t);
begin
  if holds(cache[w], line.session) then
    if line.lag > cache[w].lag then
      error "an ECC repair rolls a record back";
    end;
    cache[w] := line;
  else
    error "ECC repair of a way that no longer holds the record";
  end;
end;

-- Resolve a lookup

procedure resolve_lookup(i: slot_t);
var hit: boolean;
var way: way_t;
var seen: line_t;
begin
  alias o: ops.entry[i] do
    hit := false;
    for w: way_t do
      if !hit & holds(o.read[w], o.session) then
        hit := true;
        way := w;
      end;
    end;

    if hit & !o.expect_write then
      error "a lookup hits a session that has no record";
    end;
    if !hit & o.expect_write then
      error "a lookup misses the newest record of its session";
    end;

    if o.number != 0 then
      error "a session's packets are processed out of arrival order";
    end;
    verdicts := verdicts + 1;

    if hit then
      seen := view_of(i, way);
      if !holds(seen, o.session) then
        error "a lookup forwards another session's record";
      end;
      if seen.lag != o.expect_lag then
        error "a lookup sees a stale record";
      end;
      o.writes := true;
      o.way := way;
      o.result := live_line(o.session, (seen.lag = 0 ? 0 : seen.lag - 1));
      if FAULT = REPAIR_OTHER_WAY & o.read[1 - way].status = LIVE then
        if o.read[1 - way].corrected then
          o.repair := true;
          o.repair_line := o.read[1 - way];
          o.repair_line.corrected := false;
        end;
      end;
    else
      o.writes := false;
      misses.entry[misses.count] := o.session;
      misses.count := misses.count + 1;
    end;

    undefine o.number;
    undefine o.read;
    undefine o.producers;
    undefine o.expect_write;
    undefine o.expect_lag;
    o.phase := RESOLVED;
    retire_packet(o.session);
  end;
end;

-- Resolve an install or a delete

procedure resolve_install(i: slot_t; garbage_age: boolean);
var found: boolean;
var way: way_t;
var seen: array [way_t] of line_t;
begin
  alias o: ops.entry[i] do
    for w: way_t do
      seen[w] := view_of(i, w);
    end;

    found := false;
    if FAULT != INSTALL_IGNORES_SIGNATURE | o.kind = DELETE then
      for w: way_t do
        if !found & holds(seen[w], o.session) then
          found := true;
          way := w;
        end;
      end;
    end;

    if o.kind = DELETE then
      o.writes := found;
      if found then
        o.way := way;
      end;
    elsif found then
      o.writes := (FAULT = INSTALL_OVERWRITES);
      o.way := way;
    else
      o.writes := true;

      -- Pick the victim
      if FAULT = BROKEN_WAY_AGED then
        if seen[0].status = EMPTY then
          way := 0;
        elsif seen[1].status = EMPTY then
          way := 1;
        elsif seen[0].status = BROKEN & seen[1].status = BROKEN then
          way := 0;
        elsif seen[0].status = BROKEN then
          way := (garbage_age ? 1 : 0);
        elsif seen[1].status = BROKEN then
          way := (garbage_age ? 0 : 1);
        else
          way := 0;
        end;
      elsif free_line(seen[0]) then
        way := 0;
      elsif free_line(seen[1]) then
        way := 1;
      else
        -- both ways live with two sessions only if ownership broke
        way := 0;
      end;
      o.way := way;
    end;

    if o.kind = INSTALL & found & o.writes then
      error "an install that finds its session's record changes it";
    end;
    if o.writes then
      check_way_free(i, o.way);
    end;
    if !o.writes then
      undefine o.way;
    end;

    undefine o.read;
    undefine o.producers;
    undefine o.expect_write;
    o.phase := RESOLVED;
  end;
end;

-- Start

startstate
begin
  undefine cache;
  undefine queue;
  undefine ops;
  undefine installs;
  undefine misses;
  for w: way_t do
    cache[w] := empty_line();
  end;
  queue.count := 0;
  ops.count := 0;
  installs.count := 0;
  misses.count := 0;
  verdicts := 0;
  for s: session_t do
    arrivals[s] := 0;
    present[s] := false;
  end;
end;

-- Dispatcher: a descriptor arrives

ruleset s: session_t do
  rule "descriptor arrives"
    queue.count < QUEUE_DEPTH
  ==>
  begin
    queue.entry[queue.count].session := s;
    queue.entry[queue.count].number := arrivals[s];
    queue.count := queue.count + 1;
    arrivals[s] := arrivals[s] + 1;
  end;
end;

-- Issue stage: a lookup reads the set

rule "issue lookup"
  queue.count > 0 &
  ops.count < FLIGHT &
  verdicts + unresolved_lookups() < FIFO_DEPTH &
  misses.count + unresolved_lookups() < FIFO_DEPTH &
  (installs.count = 0 | !locks_set(installs.entry[0].kind)) &
  !install_in_flight()
==>
var op: op_t;
var s: session_t;
begin
  undefine op;
  s := queue.entry[0].session;
  op.kind := LOOKUP;
  op.session := s;
  op.number := queue.entry[0].number;
  op.phase := ISSUED;
  op.read := cache;
  op.producers := unwritten_ops();
  op.expect_write := present[s];
  op.repair := false;
  if present[s] then
    op.expect_lag := 0;
  end;

  for i: 0..QUEUE_DEPTH - 2 do
    queue.entry[i] := queue.entry[i + 1];
  end;
  undefine queue.entry[QUEUE_DEPTH - 1];
  queue.count := queue.count - 1;

  add_op(op);
  if present[s] then
    order_write(s);
  end;
end;

-- Issue stage: an install or delete reads the set

rule "issue install"
  installs.count > 0 &
  ops.count < FLIGHT &
  (!locks_set(installs.entry[0].kind) | unwritten_ops() = 0) &
  (FAULT != INSTALL_NEEDS_ROOM | misses.count < FIFO_DEPTH)
==>
var op: op_t;
var s: session_t;
begin
  undefine op;
  s := installs.entry[0].session;
  op.kind := installs.entry[0].kind;
  op.session := s;
  op.phase := ISSUED;
  op.read := cache;
  op.producers := unwritten_ops();
  op.repair := false;

  switch op.kind
  case INSTALL:
    op.expect_write := !present[s];
    -- A record from the engine is newer than any only when the rule takes it
    op.result := live_line(s, (present[s] ? LAG_MAX : 0));
  case DELETE:
    op.expect_write := present[s];
    op.result := empty_line();
  endswitch;

  for i: 0..INSTALL_DEPTH - 2 do
    installs.entry[i] := installs.entry[i + 1];
  end;
  undefine installs.entry[INSTALL_DEPTH - 1];
  installs.count := installs.count - 1;

  add_op(op);
  if op.expect_write then
    order_write(s);
    present[s] := (op.kind = INSTALL);
    if op.kind = INSTALL then
      ops.entry[ops.count - 1].result.lag := 0;
    end;
  end;
end;

-- Pipeline: resolve the oldest operation

ruleset garbage_age: boolean do
  rule "resolve"
    oldest_in_phase(ISSUED) < ops.count &
    (garbage_age = false | FAULT = BROKEN_WAY_AGED)
  ==>
  var i: slot_t;
  begin
    i := oldest_in_phase(ISSUED);
    if ops.entry[i].kind = LOOKUP then
      resolve_lookup(i);
    else
      resolve_install(i, garbage_age);
    end;
  end;
end;

-- Pipeline: write in issue order

rule "write"
  oldest_in_phase(RESOLVED) < ops.count &
  oldest_in_phase(RESOLVED) < oldest_in_phase(ISSUED)
==>
var i: slot_t;
begin
  i := oldest_in_phase(RESOLVED);
  alias o: ops.entry[i] do
    if o.writes then
      receive_write(o.way, o.kind, o.session, o.result);
    end;
    if o.repair then
      receive_repair(1 - o.way, o.repair_line);
    end;
    o.phase := WRITTEN;
  end;
end;

-- Pipeline: leave the in-flight table

-- The oldest entry leaves once written and outside every unresolved
-- consumer's producer window.
rule "retire"
  ops.count > 0 &
  ops.entry[0].phase = WRITTEN &
  forall i: slot_t do
    i >= ops.count | ops.entry[i].phase != ISSUED | i - ops.entry[i].producers > 0
  end
==>
begin
  for i: 0..FLIGHT - 2 do
    ops.entry[i] := ops.entry[i + 1];
  end;
  undefine ops.entry[FLIGHT - 1];
  ops.count := ops.count - 1;
end;

-- Outputs: verdicts and misses drain

rule "verdict taken"
  verdicts > 0
==>
begin
  verdicts := verdicts - 1;
end;

-- Flow-setup engine: a miss becomes an install

rule "engine installs a miss"
  misses.count > 0 & installs.count < INSTALL_DEPTH
==>
begin
  installs.entry[installs.count].kind := INSTALL;
  installs.entry[installs.count].session := misses.entry[0];
  installs.count := installs.count + 1;
  for i: 0..FIFO_DEPTH - 2 do
    if i + 1 < misses.count then
      misses.entry[i] := misses.entry[i + 1];
    end;
  end;
  undefine misses.entry[FIFO_DEPTH - 1];
  misses.count := misses.count - 1;
end;

-- Flow-setup engine: delete a session

ruleset s: session_t do
  rule "engine deletes"
    installs.count < INSTALL_DEPTH
  ==>
  begin
    installs.entry[installs.count].kind := DELETE;
    installs.entry[installs.count].session := s;
    installs.count := installs.count + 1;
  end;
end;

-- Storage errors while the set is idle

ruleset w: way_t do
  rule "single-bit error"
    ops.count = 0 & cache[w].status = LIVE & !cache[w].corrected
  ==>
  begin
    cache[w].corrected := true;
  end;

  rule "double-bit error"
    ops.count = 0 & cache[w].status != BROKEN
  ==>
  begin
    if cache[w].status = LIVE then
      present[cache[w].session] := false;
    end;
    undefine cache[w];
    cache[w].status := BROKEN;
  end;
end;

-- Ownership

invariant "a session is in at most one way"
  !(cache[0].status = LIVE & cache[1].status = LIVE & cache[0].session = cache[1].session);

-- Data

invariant "an idle set holds the newest record of every present session"
  ops.count != 0 |
  forall s: session_t do
    (present[s] -> exists w: way_t do holds(cache[w], s) & cache[w].lag = 0 end) &
    (!present[s] -> forall w: way_t do !holds(cache[w], s) end)
  end;

-- Progress

liveness "the set can always drain"
  queue.count = 0 & ops.count = 0 & installs.count = 0 & misses.count = 0 & verdicts = 0;
