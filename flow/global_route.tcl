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

# Hold the nets that the timing repair stage held around its hold repair: each listed input's net
# and its stem up to the branch toward the listed registers, so that their hold delay stays on the
# branch here too
set block [ord::get_db_block]
set held_nets {}
foreach {port endpoints} $HOLD_BRANCHES {
  # The buffer's name is the one given with a number appended
  set branches [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] ${port}_hold_branch*]
  if {[llength $branches] != 1} {
    error "[llength $branches] hold branch buffers of $port, not one"
  }
  set branch [$block findInst [lindex $branches 0]]
  lappend held_nets [[$block findBTerm $port] getNet]
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal]} {
      lappend held_nets [$iterm getNet]
    }
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "held [llength $held_nets] nets in the hold repair: [lmap net $held_nets {$net getName}]"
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
