# Placed timing report

source [file dirname [info script]]/common.tcl

# Time the placement under the sign-off constraints of the mode
set ::env(SDC) $::env(REPORT_SDC)
open_stage 6_detail_place
estimate_parasitics -placement

set reports $BUILD_DIR/reports
file mkdir $reports
set report [open $reports/place_timing_$::env(SIGNOFF_MODE).rpt w]

# Sum the slack of the mode
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set whs [worst_slack -min]
puts $report [format "design %s mode %s corner %s" $DESIGN_NAME $::env(SIGNOFF_MODE) $CORNER]
puts $report [format "wns_ps %.1f" [expr {min($wns, 0.0)}]]
puts $report [format "tns_ps %.1f" $tns]
puts $report [format "worst_setup_slack_ps %.1f" $wns]
puts $report [format "worst_hold_slack_ps %.1f" $whs]

# Measure the use of the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set used [expr {$used + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $used / $core_area}]]
puts $report [format "instances %d" [llength [$block getInsts]]]
close $report

# List the worst paths and endpoints
set report_file $reports/place_timing_$::env(SIGNOFF_MODE).rpt
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} >> $report_file
report_checks -path_delay min -group_path_count 2 >> $report_file

puts [exec head -40 $report_file]
