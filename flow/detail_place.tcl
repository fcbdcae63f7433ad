# Repair and detailed placement

source [file dirname [info script]]/common.tcl

open_stage 5_scan_stitch

# Put a buffer on every port but the clocks, so that no port meets logic directly
buffer_ports -inputs -outputs

# Buffer scan_en, the resets and other wide nets into trees
estimate_parasitics -placement
set_max_fanout $MAX_FANOUT [current_design]
repair_design
join_fences
detailed_placement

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
save_stage 6_detail_place
