# Detailed routing

source [file dirname [info script]]/common.tcl

open_stage 9_global_route $REPAIR_CORNERS
set reports $BUILD_DIR/reports
file mkdir $reports
time_built_tree estimate_parasitics -global_routing

# Route along the global routes; the router cures antennas at its end
set drc_report $reports/detail_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Route the violating nets again from their guides while violations are left, and stop if any stay
for {set round 1} {$round <= $ROUTE_ROUNDS && [router_violations $drc_report] > 0} {incr round} {
  puts "[router_violations $drc_report] router violations left, routing their nets again"
  clear_violating_nets $drc_report
  detailed_route -output_drc $drc_report -verbose 1
}
if {[router_violations $drc_report] > 0} {
  error "[router_violations $drc_report] router violations after detailed routing"
}

# Stop on any antenna violation left
set antenna_violations [check_antennas -report_file $reports/detail_route_antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after detailed routing"
}

save_stage 10_detail_route
