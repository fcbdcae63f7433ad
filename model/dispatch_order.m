-- Dispatcher order model

const
  FAULT: 0;

  -- fault variants
  CORRECT: 0;
  ROUND_ROBIN_COLLISION: 1;
  HEADS_ONLY: 2;
  JOINT_CREDIT: 3;

  -- sizes
  SKID_DEPTH: 2;
  LANES: 2;

type
  stream_t: 0..1;
  lane_t: 0..LANES - 1;
  rank_t: 0..2 * SKID_DEPTH - 1;
  count_t: 0..2 * SKID_DEPTH;

  -- rank is the entry's place in acceptance order among all waiting entries
  entry_t: record
    lane: lane_t;
    rank: rank_t;
  end;

  skid_t: record
    count: 0..SKID_DEPTH;
    entry: array [0..SKID_DEPTH - 1] of entry_t;
  end;

var
  stream: array [stream_t] of skid_t;
  turn: stream_t;

-- Skid buffer helpers

function waiting(): count_t;
begin
  return stream[0].count + stream[1].count;
end;

procedure pop_stream(k: stream_t);
begin
  for i: 0..SKID_DEPTH - 2 do
    stream[k].entry[i] := stream[k].entry[i + 1];
  end;
  undefine stream[k].entry[SKID_DEPTH - 1];
  stream[k].count := stream[k].count - 1;
end;

procedure compact_ranks();
var n: count_t;
var ranks: array [stream_t] of array [0..SKID_DEPTH - 1] of rank_t;
begin
  for k: stream_t do
    for i: 0..SKID_DEPTH - 1 do
      if i < stream[k].count then
        n := 0;
        for m: stream_t do
          for j: 0..SKID_DEPTH - 1 do
            if j < stream[m].count then
              if stream[m].entry[j].rank < stream[k].entry[i].rank then
                n := n + 1;
              end;
            end;
          end;
        end;
        ranks[k][i] := n;
      end;
    end;
  end;
  for k: stream_t do
    for i: 0..SKID_DEPTH - 1 do
      if i < stream[k].count then
        stream[k].entry[i].rank := ranks[k][i];
      end;
    end;
  end;
end;

procedure accept(k: stream_t; code: 0..LANES);
var n: count_t;
begin
  if code = 0 then
    return;
  end;
  n := waiting();
  stream[k].entry[stream[k].count].lane := code - 1;
  stream[k].entry[stream[k].count].rank := n;
  stream[k].count := stream[k].count + 1;
end;

-- Collision and credit rule

function may_send(k: stream_t; credit: array [lane_t] of boolean): boolean;
var head: entry_t;
begin
  if stream[k].count = 0 then
    return false;
  end;
  head := stream[k].entry[0];
  if !credit[head.lane] then
    return false;
  end;

  -- With JOINT_CREDIT a head goes only when the other head has credit too
  if FAULT = JOINT_CREDIT & stream[1 - k].count > 0 then
    if !credit[stream[1 - k].entry[0].lane] then
      return false;
    end;
  end;

  if FAULT = ROUND_ROBIN_COLLISION then
    if stream[1 - k].count > 0 then
      if stream[1 - k].entry[0].lane = head.lane then
        return turn = k;
      end;
    end;
    return true;
  end;

  -- Oldest tag first, the other stream's waiting entries included
  for i: 0..SKID_DEPTH - 1 do
    if i < stream[1 - k].count & (i = 0 | FAULT != HEADS_ONLY) then
      if stream[1 - k].entry[i].lane = head.lane & stream[1 - k].entry[i].rank < head.rank then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate
begin
  undefine stream;
  undefine turn;
  for k: stream_t do
    stream[k].count := 0;
  end;
  if FAULT = ROUND_ROBIN_COLLISION then
    turn := 0;
  end;
end;

-- One clock edge

-- arrival: 0 none, or 1 + the lane of the accepted descriptor
ruleset arrival0: 0..LANES; arrival1: 0..LANES; credit0: boolean; credit1: boolean do
  rule "clock"
    (arrival0 = 0 | stream[0].count < SKID_DEPTH) &
    (arrival1 = 0 | stream[1].count < SKID_DEPTH)
  ==>
  var credit: array [lane_t] of boolean;
  var send: array [stream_t] of boolean;
  var oldest: entry_t;
  var oldest_sent: boolean;
  begin
    credit[0] := credit0;
    credit[1] := credit1;

    -- Decide both heads
    for k: stream_t do
      send[k] := may_send(k, credit);
    end;
    if send[0] & send[1] & stream[0].entry[0].lane = stream[1].entry[0].lane then
      error "two descriptors for one lane in one cycle";
    end;
    if FAULT = ROUND_ROBIN_COLLISION & stream[0].count > 0 & stream[1].count > 0 then
      if stream[0].entry[0].lane = stream[1].entry[0].lane & (send[0] | send[1]) then
        turn := 1 - turn;
      end;
    end;

    -- Check each lane's order
    for k: stream_t do
      if send[k] then
        for m: stream_t do
          for i: 0..SKID_DEPTH - 1 do
            if i < stream[m].count & !(m = k & i = 0) then
              if stream[m].entry[i].lane = stream[k].entry[0].lane &
                 stream[m].entry[i].rank < stream[k].entry[0].rank then
                error "a lane receives its descriptors out of arrival order";
              end;
            end;
          end;
        end;
      end;
    end;

    -- Check that the oldest descriptor goes when its lane has credit
    oldest_sent := true;
    for k: stream_t do
      if stream[k].count > 0 then
        if stream[k].entry[0].rank = 0 then
          oldest := stream[k].entry[0];
          oldest_sent := send[k];
        end;
      end;
    end;
    if waiting() > 0 & !oldest_sent & credit[oldest.lane] then
      error "the oldest descriptor waits although its lane has credit";
    end;

    -- Send
    for k: stream_t do
      if send[k] then
        pop_stream(k);
      end;
    end;
    compact_ranks();

    -- Accept new descriptors, stream 0 first on a tie
    accept(0, arrival0);
    accept(1, arrival1);
  end;
end;
