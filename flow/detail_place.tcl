# Repair and detailed placement

source [file dirname [info script]]/common.tcl

open_stage 6_spare_cells

# Put a buffer on every port but the clocks, so that no port meets logic directly. Outputs get a
# stronger buffer than the default, because a lane's outputs drive the top's long link wires:
# with the smallest buffer, routed slews at the top reached 0.38 ns against the limit of 0.32 ns.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $OUTPUT_PORT_BUFFER

# Buffer scan_en, the resets and other wide nets into trees
estimate_parasitics -placement
set_max_fanout $MAX_FANOUT [current_design]
repair_design
join_fences
detailed_placement
hold_spare_cells

# Repair setup on legal places: repair_design may leave buffers over blocks, and moving
# them after this repair would undo it
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN

# Legalize, then shorten wires where cells can swap
join_fences
detailed_placement
improve_placement
check_placement

report_design_area
save_stage 7_detail_place
