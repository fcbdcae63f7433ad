# Lane ECO settings

source [file dirname [info script]]/ct_lane.cfg.tcl

# Registers of the loop's second cycle that the challenge term reads, by RTL name. The flags are
# ack, rst, syn and fin from bit 3 down, and the record holds its state in bits 4:1.
set ECO_HIT u_window.check_hit
set ECO_CONTROL u_window.check_control
set ECO_CONTROL_BITS [dict create rst 2 syn 1]
set ECO_RECORD u_window.check_record
set ECO_STATE_BITS {1 2 3 4}

# Result bit 0 of the verdict code, above the 16-bit handle: 0 for DROP_STATE, 1 for CHALLENGE
set ECO_VERDICT u_state.verdict_data
set ECO_RESULT_BIT 16

# Flop masters that synthesis keeps in their own polarity and that have QN alone
set ECO_FLOP_MASTERS {SDFHx*_ASAP7_75t_*}

# Rounds of the router on the violating nets of the changed set before the stage stops
set ECO_ROUTE_ROUNDS 4
