-- Ring node handshake model

const
  FAULT: 0;

  -- fault variants
  CORRECT: 0;
  CORE_RESET_CLEARS_HANDSHAKE: 1;
  NO_BUSY_CHECK: 2;

  -- core edges between two ring edges, at least (850 MHz against 100 MHz)
  RATIO: 2;

  -- minimum reset pulses, in cycles of their own clock
  CORE_RESET_CYCLES: 4;
  RING_RESET_CYCLES: 3;

  -- ring cycles from taking a request to idle
  DONE_BOUND: 8;

type
  request_t: 0..1;
  phase_t: enum { IDLE, REQUEST, RELEASE };
  frame_t: enum { NO_OP, READ, WRITE };

var
  -- ring side
  phase: phase_t;
  req: boolean;
  ack_sync: array [0..1] of boolean;
  held: request_t;
  busy_cycles: 0..DONE_BOUND;

  -- core side
  req_sync: array [0..1] of boolean;
  ack: boolean;
  failed: boolean;
  core_reset: boolean;
  core_reset_cycles: 0..CORE_RESET_CYCLES;

  -- ring reset and its synchronizers
  ring_reset: boolean;
  ring_reset_cycles: 0..RING_RESET_CYCLES;
  ring_reset_ring: array [0..1] of boolean;
  ring_reset_core: array [0..1] of boolean;

  -- clock ratio
  core_edges: 0..RATIO;

  -- how often each request ran in the core domain, and whether a ring
  -- reset came while it was held
  runs: array [request_t] of 0..2;
  interrupted: boolean;

startstate
begin
  phase := IDLE;
  req := false;
  for i: 0..1 do
    ack_sync[i] := false;
    req_sync[i] := false;
    ring_reset_ring[i] := false;
    ring_reset_core[i] := false;
  end;
  undefine held;
  busy_cycles := 0;
  ack := false;
  failed := false;
  core_reset := false;
  core_reset_cycles := 0;
  ring_reset := false;
  ring_reset_cycles := 0;
  core_edges := 0;
  for r: request_t do
    runs[r] := 0;
  end;
  interrupted := false;
end;

-- Core clock edge

rule "core clock"
  true
==>
var seen: boolean;
begin
  seen := req_sync[1];
  req_sync[1] := req_sync[0];
  req_sync[0] := req;

  -- The handshake flops answer to the ring reset only. With
  -- CORE_RESET_CLEARS_HANDSHAKE they are held in reset with the core.
  if ring_reset_core[1] | (core_reset & FAULT = CORE_RESET_CLEARS_HANDSHAKE) then
    ack := false;
    failed := false;
    req_sync[0] := false;
    req_sync[1] := false;
  elsif seen & !ack then
    if core_reset then
      failed := true;
    else
      if isundefined(held) then
        error "an access runs after its request ended";
      end;
      if runs[held] = 2 then
        error "a ring access runs a third time";
      end;
      runs[held] := runs[held] + 1;
      if runs[held] = 2 then
        error "a ring access runs twice";
      end;
      failed := false;
    end;
    ack := true;
  elsif !seen & ack then
    ack := false;
  end;

  ring_reset_core[1] := ring_reset_core[0];
  ring_reset_core[0] := ring_reset;

  if core_reset & core_reset_cycles < CORE_RESET_CYCLES then
    core_reset_cycles := core_reset_cycles + 1;
  end;
  if core_edges < RATIO then
    core_edges := core_edges + 1;
  end;
end;

-- Core reset

rule "core reset falls"
  !core_reset
==>
begin
  core_reset := true;
  core_reset_cycles := 0;
end;

rule "core reset rises"
  core_reset & core_reset_cycles = CORE_RESET_CYCLES
==>
begin
  core_reset := false;
  core_reset_cycles := 0;
end;

-- Ring reset

rule "ring reset falls"
  !ring_reset
==>
begin
  ring_reset := true;
  ring_reset_cycles := 0;
  interrupted := true;
end;

rule "ring reset rises"
  ring_reset & ring_reset_cycles = RING_RESET_CYCLES
==>
begin
  ring_reset := false;
  ring_reset_cycles := 0;
end;

-- Ring clock edge with the frame that passes the node

ruleset frame: frame_t do
  rule "ring clock"
    core_edges = RATIO
  ==>
  var acked: boolean;
  var next: request_t;
  begin
    core_edges := 0;
    acked := ack_sync[1];
    ack_sync[1] := ack_sync[0];
    ack_sync[0] := ack;

    if ring_reset_ring[1] then
      phase := IDLE;
      req := false;
      ack_sync[0] := false;
      ack_sync[1] := false;
      undefine held;
      busy_cycles := 0;
    else
      -- Four-phase handshake
      switch phase
      case IDLE:
      case REQUEST:
        -- An access that a ring reset interrupts is lost, whatever it answers
        if acked & !interrupted then
          if failed & runs[held] != 0 then
            error "an access that ran is answered with an error";
          end;
          if !failed & runs[held] != 1 then
            error "an access answered without error did not run once";
          end;
        end;
        if acked then
          req := false;
          phase := RELEASE;
        end;
      case RELEASE:
        if !acked then
          phase := IDLE;
          undefine held;
        end;
      endswitch;

      -- Take the frame's access. A busy node answers busy and ignores it.
      if frame != NO_OP then
        if phase = IDLE | FAULT = NO_BUSY_CHECK then
          if phase = REQUEST & !acked then
            if runs[held] = 0 then
              error "a taken access is lost without an error";
            end;
          end;
          next := (isundefined(held) ? 0 : 1 - held);
          held := next;
          runs[next] := 0;
          interrupted := ring_reset | ring_reset_ring[0];
          req := true;
          phase := REQUEST;
          busy_cycles := 0;
        end;
      end;

      if phase != IDLE then
        if busy_cycles = DONE_BOUND then
          error "a node stays busy longer than its bound";
        end;
        busy_cycles := busy_cycles + 1;
      end;
    end;

    ring_reset_ring[1] := ring_reset_ring[0];
    ring_reset_ring[0] := ring_reset;
    if ring_reset & ring_reset_cycles < RING_RESET_CYCLES then
      ring_reset_cycles := ring_reset_cycles + 1;
    end;
  end;
end;
