-- Lane pipeline model

const
  FAULT: 0;

  -- fault variants
  CORRECT: 0;
  TABLE_DROPS_AT_WRITE: 1;
  EVEN_WRITE_DISTANCE: 2;
  NO_SESSION_HOLD: 3;
  INSTALL_WITHOUT_LOCK: 4;
  LOOKUPS_PASS_INSTALL: 5;
  ROOM_FOR_ONE: 6;
  INSTALL_WAITS_FOR_ROOM: 7;
  HOLD_STICKS: 8;
  CREDIT_IGNORES_INPUT: 9;
  ROOM_FOR_VERDICTS_ONLY: 10;
  VICTIM_WAY_ZERO: 11;

  -- traffic
  OTHER_SETS: true;
  DELETES: false;

  -- sizes
  DISTANCE: (FAULT = EVEN_WRITE_DISTANCE ? 6 : 5);
  QUEUE_DEPTH: 2;
  FIFO_DEPTH: 4;
  -- cycles an install may wait at the head of the install buffer
  INSTALL_BOUND: (OTHER_SETS ? DISTANCE + 4 : DISTANCE);

  -- cycles the lane may stand still while its outputs are taken
  STALL_BOUND: DISTANCE + 2;
  LAG_MAX: 7;

  -- a descriptor of a session in another set
  OTHER_SET: 2;

  -- first slot whose new record is registered
  RECORD_READY: 4;

type
  session_t: 0..1;
  descriptor_t: 0..2;
  way_t: 0..1;
  lag_t: 0..LAG_MAX;
  age_t: 0..DISTANCE;
  distance_t: 1..DISTANCE - 1;
  fifo_count_t: 0..FIFO_DEPTH;

  status_t: enum { EMPTY, LIVE };

  -- A record is named by its session and by how many writes of that
  -- session were ordered after it (lag 0 is the newest record).
  line_t: record
    status: status_t;
    session: session_t;
    lag: lag_t;
  end;

  kind_t: enum { LOOKUP, OTHER_SET_LOOKUP, INSTALL, DELETE };

  op_t: record
    kind: kind_t;
    session: session_t;
    hit: boolean;
    way: way_t;
    writes: boolean;
    read: array [way_t] of line_t;
    expect_hit: boolean;
    expect_lag: lag_t;
    source: distance_t;
    update: line_t;
  end;

  request_t: record
    valid: boolean;
    kind: kind_t;
    session: session_t;
  end;

var
  input: record
    valid: boolean;
    session: descriptor_t;
  end;
  queue: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH - 1] of descriptor_t;
  end;
  -- slot[a] holds the operation issued a edges ago. The one in slot
  -- DISTANCE - 1 writes at the next edge, and slot DISTANCE keeps its
  -- in-flight entry for the cycle after the write.
  slot: array [age_t] of op_t;
  cache: array [way_t] of line_t;
  verdicts: fifo_count_t;
  misses: fifo_count_t;
  install: request_t;
  install_wait: 0..INSTALL_BOUND;
  stalled: 0..STALL_BOUND;
  engine: request_t;
  last_lookup: descriptor_t;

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
  return line;
end;

function holds(line: line_t; s: session_t): boolean;
begin
  return line.status = LIVE & line.session = s;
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
  for a: age_t do
    if !isundefined(slot[a].kind) then
      alias o: slot[a] do
        for w: way_t do
          age_line(o.read[w], s);
        end;
        age_line(o.update, s);
        if o.kind = LOOKUP & o.session = s & !isundefined(o.expect_lag) then
          o.expect_lag := older(o.expect_lag);
        end;
      end;
    end;
  end;
end;

-- Slot helpers

function busy(a: age_t): boolean;
begin
  return !isundefined(slot[a].kind);
end;

function lookups_in_flight(): 0..DISTANCE;
var n: 0..DISTANCE;
begin
  n := 0;
  for a: age_t do
    if a < DISTANCE & busy(a) then
      if slot[a].kind = LOOKUP | slot[a].kind = OTHER_SET_LOOKUP then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function set_in_flight(): boolean;
begin
  for a: age_t do
    if a < DISTANCE & busy(a) then
      if slot[a].kind != OTHER_SET_LOOKUP then
        return true;
      end;
    end;
  end;
  return false;
end;

function install_in_flight(): boolean;
begin
  for a: age_t do
    if a < DISTANCE & busy(a) then
      if slot[a].kind = INSTALL | slot[a].kind = DELETE then
        return true;
      end;
    end;
  end;
  return false;
end;

function lookup_of(a: age_t; s: descriptor_t): boolean;
begin
  return busy(a) & slot[a].kind = LOOKUP & slot[a].session = s;
end;

-- An entry stays in the in-flight table until a read sees its write.
-- With TABLE_DROPS_AT_WRITE it leaves at the write edge instead.
function in_table(a: age_t): boolean;
begin
  if FAULT = TABLE_DROPS_AT_WRITE then
    return a < DISTANCE;
  end;
  return true;
end;

-- Find the youngest producer of a way for the op in slot a
function producer_of(a: age_t; w: way_t): 0..DISTANCE;
begin
  for d: distance_t do
    if a + d <= DISTANCE then
      if busy(a + d) & in_table(a + d) then
        if slot[a + d].kind != OTHER_SET_LOOKUP & slot[a + d].writes & slot[a + d].way = w then
          return d;
        end;
      end;
    end;
  end;
  return 0;
end;

-- The line a producer leaves in its way
function written_line(p: age_t): line_t;
begin
  if slot[p].kind = LOOKUP then
    return live_line(slot[p].session, 0);
  end;
  return slot[p].update;
end;

-- A queue credit covers the input register too. With
-- CREDIT_IGNORES_INPUT the dispatcher counts the queue entries only.
function queue_credit(): boolean;
begin
  if FAULT = CREDIT_IGNORES_INPUT then
    return queue.count < QUEUE_DEPTH;
  end;
  return queue.count + (input.valid ? 1 : 0) < QUEUE_DEPTH;
end;

-- Check that no other write to a way is in flight

procedure check_way_free(a: age_t; w: way_t);
begin
  for b: age_t do
    if b != a & b < DISTANCE & busy(b) then
      if b > a & slot[b].kind != OTHER_SET_LOOKUP & slot[b].writes & slot[b].way = w then
        error "an install or delete takes a way that has a write in flight";
      end;
      if b < a & slot[b].kind = LOOKUP & slot[b].hit & slot[b].way = w then
        error "an install or delete takes a way that a lookup in flight will write";
      end;
    end;
  end;
end;

-- Cache: take a write

procedure receive_write(o: op_t);
begin
  switch o.kind
  case LOOKUP:
    if holds(cache[o.way], o.session) then
      if o.update.lag > cache[o.way].lag then
        error "a write-back rolls a record back";
      end;
      cache[o.way] := o.update;
    else
      error "write-back to a way that does not hold its session";
    end;
  case INSTALL:
    if cache[o.way].status = LIVE then
      if cache[o.way].session = o.session then
        error "an install overwrites its own session's record";
      elsif cache[1 - o.way].status = EMPTY then
        error "an install evicts a live record while a way is free";
      end;
    end;
    cache[o.way] := o.update;
  case DELETE:
    if holds(cache[o.way], o.session) then
      cache[o.way] := empty_line();
    else
      error "delete of a way that does not hold its session";
    end;
  endswitch;
end;

-- Compare stage: hit way and in-flight compare

procedure compare(a: age_t);
var d: 0..DISTANCE;
var seen: array [way_t] of line_t;
var found: boolean;
var way: way_t;
begin
  alias o: slot[a] do
    if o.kind = LOOKUP then
      if o.hit & !o.expect_hit then
        error "a lookup hits a session that has no record";
      end;
      if !o.hit & o.expect_hit then
        error "a lookup misses the newest record of its session";
      end;
      -- A producer three or four cycles ahead has registered its record by
      -- now. One two cycles ahead hands it over in the window check.
      if o.hit then
        d := producer_of(a, o.way);
        if d = 0 then
          o.update := o.read[o.way];
        elsif a + d >= RECORD_READY then
          o.update := slot[a + d].update;
        else
          o.source := d;
        end;
      end;
    else
      for w: way_t do
        d := producer_of(a, w);
        if d = 0 then
          seen[w] := o.read[w];
        else
          seen[w] := written_line(a + d);
        end;
      end;

      found := false;
      for w: way_t do
        if !found & holds(seen[w], o.session) then
          found := true;
          way := w;
        end;
      end;

      if o.kind = DELETE then
        o.writes := found;
        if found then
          o.way := way;
        end;
      elsif found then
        o.writes := false;
      else
        o.writes := true;
        if seen[0].status = EMPTY | FAULT = VICTIM_WAY_ZERO then
          o.way := 0;
        elsif seen[1].status = EMPTY then
          o.way := 1;
        else
          error "an install finds no free way with two sessions";
        end;
      end;

      if o.writes then
        check_way_free(a, o.way);
      end;
    end;
    undefine o.read;
  end;
end;

-- Window check stage: take the forwarded record

procedure window(a: age_t);
begin
  alias o: slot[a] do
    if o.kind = LOOKUP & o.hit then
      if !isundefined(o.source) then
        if a + o.source < RECORD_READY then
          error "a forwarded record is not ready for the window check";
        end;
        o.update := slot[a + o.source].update;
        undefine o.source;
      end;
      if !holds(o.update, o.session) then
        error "a lookup takes another session's record";
      end;
      if o.update.lag != o.expect_lag then
        error "a lookup sees a stale record";
      end;
      o.update.lag := (o.update.lag = 0 ? 0 : o.update.lag - 1);
      undefine o.expect_lag;
    end;
  end;
end;

-- Start after the initialization sweep

startstate
begin
  undefine input;
  undefine queue;
  undefine slot;
  undefine install;
  undefine engine;
  undefine last_lookup;
  input.valid := false;
  queue.count := 0;
  for w: way_t do
    cache[w] := empty_line();
  end;
  verdicts := 0;
  misses := 0;
  install.valid := false;
  install_wait := 0;
  stalled := 0;
  engine.valid := false;
  for s: session_t do
    present[s] := false;
  end;
end;

-- One clock edge

-- arrival: 0 none, 1 a descriptor of session 0, 2 one of session 1,
-- 3 one of a session in another set
-- action: 0 none, 1 and 2 take a miss and install session 0 or 1,
-- 3 and 4 delete session 0 or 1
ruleset arrival: 0..3; verdict_ready: boolean; action: 0..4 do
  rule "clock"
    (arrival = 0 | queue_credit()) &
    (arrival != OTHER_SET + 1 | OTHER_SETS) &
    (action < 3 | DELETES) &
    (!verdict_ready | verdicts > 0) &
    (action = 0 | (!engine.valid & (action > 2 | misses > 0)))
  ==>
  var write_now: boolean;
  var room: boolean;
  var install_go: boolean;
  var lookup_go: boolean;
  var head_valid: boolean;
  var head: descriptor_t;
  var from_queue: boolean;
  var held: boolean;
  var locked: boolean;
  var helpful: boolean;
  var moved: boolean;
  var work: boolean;
  var verdict_count: 0..FIFO_DEPTH + 1;
  var miss_count: 0..FIFO_DEPTH + 1;
  var op: op_t;
  begin
    -- Arbitrate the SRAM port
    write_now := busy(DISTANCE - 1);
    if write_now then
      write_now := slot[DISTANCE - 1].writes;
    end;
    if FAULT = ROOM_FOR_ONE then
      room := verdicts < FIFO_DEPTH & misses < FIFO_DEPTH;
    elsif FAULT = ROOM_FOR_VERDICTS_ONLY then
      room := verdicts + lookups_in_flight() < FIFO_DEPTH;
    else
      room := verdicts + lookups_in_flight() < FIFO_DEPTH & misses + lookups_in_flight() < FIFO_DEPTH;
    end;
    install_go := install.valid & !write_now &
                  (FAULT = INSTALL_WITHOUT_LOCK | !set_in_flight()) &
                  (FAULT != INSTALL_WAITS_FOR_ROOM | room);

    head_valid := queue.count > 0 | input.valid;
    from_queue := queue.count > 0;
    if from_queue then
      head := queue.entry[0];
    elsif input.valid then
      head := input.session;
    end;
    -- Hold the session looked up in the previous cycle. Lookups of another
    -- set are taken to differ in signature. With HOLD_STICKS the hold
    -- compares with the last lookup, whenever it issued.
    held := false;
    if head_valid & FAULT = HOLD_STICKS then
      held := !isundefined(last_lookup) & last_lookup = head;
    elsif head_valid & FAULT != NO_SESSION_HOLD then
      held := lookup_of(0, head);
    end;
    locked := FAULT != INSTALL_WITHOUT_LOCK & head_valid & head != OTHER_SET &
              ((install.valid & FAULT != LOOKUPS_PASS_INSTALL) | install_in_flight());
    lookup_go := head_valid & !write_now & !install_go & room & !held & !locked;

    -- Check the single-session rate while the outputs keep up
    if head_valid & verdicts <= 1 & misses = 0 & !install.valid & !install_in_flight() then
      if !busy(0) & !busy(2) & !busy(4) & lookup_of(1, head) & lookup_of(3, head) & !lookup_go then
        error "a session at full rate loses its issue slot";
      end;
    end;

    -- Check that the lane keeps moving while its outputs are taken
    helpful := (verdicts = 0 | verdict_ready) & (misses = 0 | engine.valid | action = 1 | action = 2);
    work := head_valid | install.valid | engine.valid | verdicts > 0 | misses > 0;
    moved := lookup_go | install_go | verdict_ready | action = 1 | action = 2 |
             (engine.valid & (!install.valid | install_go));
    if helpful & work & !moved then
      if stalled = STALL_BOUND then
        error "the lane stops although its outputs drain";
      end;
      stalled := stalled + 1;
    else
      stalled := 0;
    end;

    -- Write and hand results to the output FIFOs
    verdict_count := verdicts - (verdict_ready ? 1 : 0);
    miss_count := misses - (action = 1 | action = 2 ? 1 : 0);
    if busy(DISTANCE - 1) then
      alias o: slot[DISTANCE - 1] do
        if o.writes & o.kind != OTHER_SET_LOOKUP then
          receive_write(o);
        end;
        if o.kind = LOOKUP | o.kind = OTHER_SET_LOOKUP then
          if verdict_count = FIFO_DEPTH then
            error "a verdict is lost";
          end;
          verdict_count := verdict_count + 1;
          if o.kind = LOOKUP & !o.hit then
            if miss_count = FIFO_DEPTH then
              error "a miss message is lost";
            end;
            miss_count := miss_count + 1;
          end;
        end;
      end;
    end;
    verdicts := verdict_count;
    misses := miss_count;

    -- Advance the pipeline
    if busy(2) then
      if slot[2].kind != OTHER_SET_LOOKUP then
        window(2);
      end;
    end;
    if busy(1) then
      if slot[1].kind != OTHER_SET_LOOKUP then
        compare(1);
      end;
    end;
    for a: age_t do
      if a < DISTANCE then
        slot[DISTANCE - a] := slot[DISTANCE - 1 - a];
      end;
    end;
    undefine slot[0];

    -- Issue an install or delete
    if install_go then
      undefine op;
      op.kind := install.kind;
      op.session := install.session;
      op.read := cache;
      if install.kind = INSTALL then
        op.update := live_line(install.session, (present[install.session] ? LAG_MAX : 0));
        if !present[install.session] then
          order_write(install.session);
          present[install.session] := true;
        end;
      else
        op.update := empty_line();
        if present[install.session] then
          order_write(install.session);
          present[install.session] := false;
        end;
      end;
      slot[0] := op;
      undefine install;
      install.valid := false;
      install_wait := 0;
    elsif install.valid then
      if install_wait = INSTALL_BOUND then
        error "an install waits longer than its bound";
      end;
      install_wait := install_wait + 1;
    end;

    -- Issue a lookup of the queue head
    if lookup_go & head = OTHER_SET then
      undefine op;
      op.kind := OTHER_SET_LOOKUP;
      op.writes := true;
      slot[0] := op;
    elsif lookup_go then
      undefine op;
      op.kind := LOOKUP;
      op.session := head;
      op.hit := false;
      for w: way_t do
        if !op.hit & holds(cache[w], head) then
          op.hit := true;
          op.way := w;
          op.read[w] := cache[w];
        end;
      end;
      op.writes := op.hit;
      op.expect_hit := present[head];
      if present[head] then
        op.expect_lag := 0;
      end;
      slot[0] := op;
      if present[head] then
        order_write(head);
      end;
      if FAULT = HOLD_STICKS then
        last_lookup := head;
      end;
    end;

    if lookup_go then
      if from_queue then
        for i: 0..QUEUE_DEPTH - 2 do
          if i + 1 < queue.count then
            queue.entry[i] := queue.entry[i + 1];
          end;
        end;
        undefine queue.entry[queue.count - 1];
        queue.count := queue.count - 1;
      else
        input.valid := false;
        undefine input.session;
      end;
    end;

    -- Move the input register into the queue
    if input.valid then
      if queue.count = QUEUE_DEPTH then
        error "the lane queue overflows";
      end;
      queue.entry[queue.count] := input.session;
      queue.count := queue.count + 1;
      input.valid := false;
      undefine input.session;
    end;

    -- Take a descriptor from the dispatcher
    if arrival != 0 then
      input.valid := true;
      input.session := arrival - 1;
    end;

    -- Flow-setup engine
    if engine.valid & !install.valid then
      install := engine;
      install_wait := 0;
      undefine engine;
      engine.valid := false;
    end;
    if action != 0 then
      engine.valid := true;
      engine.kind := (action <= 2 ? INSTALL : DELETE);
      engine.session := (action = 1 | action = 3 ? 0 : 1);
    end;
  end;
end;

-- Ownership

invariant "a session is in at most one way"
  !(cache[0].status = LIVE & cache[1].status = LIVE & cache[0].session = cache[1].session);

-- Data

invariant "an idle lane holds the newest record of every present session"
  exists a: age_t do busy(a) end |
  forall s: session_t do
    (present[s] -> exists w: way_t do holds(cache[w], s) & cache[w].lag = 0 end) &
    (!present[s] -> forall w: way_t do !holds(cache[w], s) end)
  end;
