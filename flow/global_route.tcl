# Global routing

source [file dirname [info script]]/common.tcl

open_stage 9_repair_timing $REPAIR_CORNERS
set reports $BUILD_DIR/reports
file mkdir $reports

# Route on the level's layers, keeping a share of each for detailed routing
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
global_route -congestion_report_file $reports/global_route_congestion.rpt

# Time the routes
time_built_tree estimate_parasitics -global_routing
foreach corner $REPAIR_CORNERS {
  puts "routed corner $corner: setup [format %.1f [worst_slack -max -corner $corner]] ps, hold [format %.1f [worst_slack -min -corner $corner]] ps"
}

# Repair what the routes' wires took, legalize, and route the changed nets again
global_route -start_incremental
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
set hold_options [expr {$HOLD_SETUP_MARGIN > 0 ? [list -setup_margin $HOLD_SETUP_MARGIN] : {}}]
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN {*}$hold_options
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing
foreach corner $REPAIR_CORNERS {
  puts "repaired corner $corner: setup [format %.1f [worst_slack -max -corner $corner]] ps, hold [format %.1f [worst_slack -min -corner $corner]] ps"
}

# Check antennas on the routes
set antenna_violations [check_antennas -report_file $reports/global_route_antennas.rpt]
puts "antenna violations on global routes: $antenna_violations"

save_stage 10_global_route
