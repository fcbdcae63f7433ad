# Timing repair behind the clock tree

source [file dirname [info script]]/common.tcl

# Repair at the slow and fast corners together, so that hold buffers break no setup
open_stage 8_clock_tree $REPAIR_CORNERS
time_built_tree estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold with a margin for the flat top and the SRAM's typical-only view
repair_timing -setup -setup_margin $REPAIR_SETUP_MARGIN
set hold_options [expr {$HOLD_SETUP_MARGIN > 0 ? [list -setup_margin $HOLD_SETUP_MARGIN] : {}}]
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN {*}$hold_options

# Legalize the new cells
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner $REPAIR_CORNERS {
  puts "corner $corner: setup [format %.1f [worst_slack -max -corner $corner]] ps, hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_design_area
save_stage 9_repair_timing
