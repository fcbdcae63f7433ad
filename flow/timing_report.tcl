# Timing report of a stage

source [file dirname [info script]]/common.tcl

# Time the stage under the sign-off constraints of the mode, at the slow and fast corners once
# the tree is built, with wires estimated from the placement or the global routes, or read from
# the final stage's extraction
set ::env(SDC) $::env(REPORT_SDC)
set stage $::env(REPORT_STAGE)
set wires $::env(REPORT_WIRES)
set corners [expr {$stage eq "7_detail_place" ? "" : $REPAIR_CORNERS}]
open_stage $stage $corners
set parasitics [dict get [list \
  placement {estimate_parasitics -placement} \
  global_routing {estimate_parasitics -global_routing} \
  extracted [list read_spef $BUILD_DIR/final.spef]] $wires]
if {$corners eq ""} {
  {*}$parasitics
} else {
  time_built_tree {*}$parasitics
}

set reports $BUILD_DIR/reports
file mkdir $reports
set report_file $reports/$::env(REPORT_NAME)_timing_$::env(SIGNOFF_MODE).rpt
set report [open $report_file w]

# Sum the slack of the mode, setup at the slow corner and hold at the fast one
set slow [expr {$corners eq "" ? {} : [list -corner [lindex $corners 0]]}]
set fast [expr {$corners eq "" ? {} : [list -corner [lindex $corners end]]}]
set wns [worst_slack -max {*}$slow]
set tns [total_negative_slack -max {*}$slow]
set whs [worst_slack -min {*}$fast]
set ths [total_negative_slack -min {*}$fast]
puts $report [format "design %s mode %s stage %s wires %s corners %s" $DESIGN_NAME $::env(SIGNOFF_MODE) $stage $wires \
  [expr {$corners eq "" ? $CORNER : $corners}]]
puts $report [format "wns_ps %.1f" [expr {min($wns, 0.0)}]]
puts $report [format "tns_ps %.1f" $tns]
puts $report [format "worst_setup_slack_ps %.1f" $wns]
puts $report [format "worst_hold_slack_ps %.1f" $whs]
puts $report [format "hold_tns_ps %.1f" $ths]

# Measure the cells, without fill, decap and taps, and the use of the core by cells, taps and macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
set cell_area 0.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + $area}]
  if {![string match TAPCELL* [$master getName]] && ![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $used / $core_area}]]
puts $report [format "instances %d" [llength [$block getInsts]]]
close $report

# List the worst paths and endpoints, and the tree once it is built
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} >> $report_file
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report_file
if {$corners ne ""} {
  report_clock_latency >> $report_file
  report_clock_skew >> $report_file
}

puts [exec head -40 $report_file]
