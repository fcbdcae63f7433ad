# Timing of the paths that the challenge ECO changes

source [file dirname [info script]]/common.tcl

# Time the routed lane under the functional constraints with its extracted wires
set ::env(SDC) $::env(REPORT_SDC)
set stage $::env(REPORT_STAGE)
open_stage $stage $REPAIR_CORNERS
time_built_tree read_spef $::env(REPORT_SPEF)
set report_file $::env(REPORT_FILE)
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Paths of the challenge ECO in $DESIGN_NAME at $stage, mode $::env(SIGNOFF_MODE), in ps"

# The verdict code bit that takes the OR, and the registers whose outputs feed the new gates
set verdict [get_cells "$ECO_VERDICT\\\[$ECO_RESULT_BIT\\\]*"]
set sources [list [get_cells "$ECO_HIT*"]]
foreach bit [dict values $ECO_CONTROL_BITS] {
  lappend sources [get_cells "$ECO_CONTROL\\\[$bit\\\]*"]
}
foreach bit $ECO_STATE_BITS {
  lappend sources [get_cells "$ECO_RECORD\\\[$bit\\\]*"]
}
foreach cell [concat [list $verdict] $sources] {
  if {[llength $cell] != 1} {
    error "expected one register, found [llength $cell]"
  }
}

# Worst setup slack at SS and hold slack at FF into the verdict bit's D pin, and from each register
puts $report [format "\n%-34s %-4s %8s %8s" register pin setup hold]
set d_pin [get_pins [get_full_name $verdict]/D]
set setup [get_property [lindex [find_timing_paths -to $d_pin -path_delay max -corner SS] 0] slack]
set hold [get_property [lindex [find_timing_paths -to $d_pin -path_delay min -corner FF] 0] slack]
puts $report [format "%-34s %-4s %8.1f %8.1f" [get_full_name $verdict] D $setup $hold]
foreach cell $sources {
  set setup_path [lindex [find_timing_paths -from $cell -path_delay max -corner SS] 0]
  set hold_path [lindex [find_timing_paths -from $cell -path_delay min -corner FF] 0]
  if {$setup_path eq "" || $hold_path eq ""} {
    error "no timed path from [get_full_name $cell]"
  }
  puts $report [format "%-34s %-4s %8.1f %8.1f" [get_full_name $cell] QN [get_property $setup_path slack] \
    [get_property $hold_path slack]]
}

# Whole-lane worst slack, setup at SS and hold at FF
puts $report [format "\n%-39s %8.1f %8.1f" "whole lane" [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
close $report

# Show the worst setup path into the D pin in full, and through the new gates where they exist
with_output_to_variable text {report_checks -to $d_pin -path_delay max -corner SS -fields {fanout cap slew} -digits 1}
set report [open $report_file a]
puts $report "\nworst setup path into [get_full_name $d_pin] at SS"
puts $report $text
set eco_pins [get_pins -quiet -of_objects [get_nets -quiet eco_*] -filter "direction == output"]
if {[llength $eco_pins] > 0} {
  with_output_to_variable text {report_checks -through $eco_pins -path_delay max -corner SS -fields {fanout cap slew} -digits 1}
  puts $report "\nworst setup path through the new gates at SS"
  puts $report $text
  with_output_to_variable text {report_checks -through $eco_pins -path_delay min -corner FF -fields {fanout cap slew} -digits 1}
  puts $report "\nworst hold path through the new gates at FF"
  puts $report $text
}
close $report
puts "wrote $report_file"
