# Detailed routing

source [file dirname [info script]]/common.tcl

open_stage 10_global_route $REPAIR_CORNERS
set reports $BUILD_DIR/reports
file mkdir $reports
time_built_tree estimate_parasitics -global_routing

# Route along the global routes; the router cures antennas at its end
route_in_detail $reports/detail_route_drc.rpt

# Stop on any antenna violation left
set antenna_violations [check_antennas -report_file $reports/detail_route_antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after detailed routing"
}

save_stage 11_detail_route
