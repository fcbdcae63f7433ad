# Lane ECO settings

source [file dirname [info script]]/ct_lane.cfg.tcl

# Cells of the reset rule's logic, in the flavor of the logic around it
set ECO_FLAVOR R

# Registers of the loop's second cycle that the edit reads. The difference register holds the
# sequence, acknowledgment and end differences in bits 95:64, 63:32 and 31:0.
set ECO_DIFFERENCES u_window.check_differences
set ECO_SEQUENCE_BITS {64 95}
set ECO_ACKNOWLEDGMENT_BITS {32 63}
set ECO_CONTROL u_window.check_control
set ECO_CONTROL_BITS [dict create ack 3 rst 2]
set ECO_RECORD u_window.check_record
set ECO_STATE_BITS {1 4}
set ECO_ORIG_BIT 5
set ECO_DIRECTION u_window.check_direction

# The start database must be routed clean again within these rounds
set ECO_ROUTE_ROUNDS 4
