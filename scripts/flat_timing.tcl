# Flat timing across the hierarchy

# Report anything that stops the check as its failure
set script_dir [file dirname [info script]]
if {[catch {
  source $script_dir/flat_design.tcl
  set mode $::env(SIGNOFF_MODE)

  # Sum setup and hold
  set setup_worst [worst_slack -max]
  set setup_total [total_negative_slack -max]
  set hold_worst [worst_slack -min]
  set hold_total [total_negative_slack -min]

  # Name the worst endpoint of each side
  proc worst_endpoint {side} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      return none
    }
    return [get_full_name [get_property $path endpoint]]
  }
  set setup_end [worst_endpoint max]
  set hold_end [worst_endpoint min]

  # Keep the worst paths of each group
  set report_file $::env(CHECK_REPORT)
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "flat timing of $DESIGN_NAME at grade $check_grade (core period $check_period ps), mode $mode, corner $corner"
  puts $report [format "setup_wns_ps %.1f" $setup_worst]
  puts $report [format "setup_tns_ps %.1f" $setup_total]
  puts $report [format "hold_wns_ps %.1f" $hold_worst]
  puts $report [format "hold_tns_ps %.1f" $hold_total]
  close $report
  report_checks -path_delay max -group_path_count 10 -format end >> $report_file
  report_checks -path_delay min -group_path_count 10 -format end >> $report_file
  report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout} >> $report_file
  report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout} >> $report_file
  puts "paths in $report_file"

  # Judge: no negative slack, and some path timed on each side
  set summary [format "setup WNS %.1f ps TNS %.1f ps at %s, hold WNS %.1f ps TNS %.1f ps at %s" \
    $setup_worst $setup_total $setup_end $hold_worst $hold_total $hold_end]
  if {$setup_end eq "none" || $hold_end eq "none"} {
    puts "FAIL flat timing $check_grade $mode $corner: no timed path, $summary"
    exit 1
  }
  if {$setup_worst < 0 || $hold_worst < 0} {
    puts "FAIL flat timing $check_grade $mode $corner: $summary"
    exit 1
  }
  puts "PASS flat timing $check_grade $mode $corner: $summary"
} message]} {
  puts "FAIL flat timing $::env(CHECK_GRADE) $::env(SIGNOFF_MODE) $::env(CHECK_CORNER): $message"
  exit 1
}
