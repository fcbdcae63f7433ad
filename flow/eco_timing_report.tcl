# Timing of the paths that the reset rule's ECO changes

source [file dirname [info script]]/common.tcl

# Time the routed lane under the functional constraints with its extracted wires
set ::env(SDC) $::env(REPORT_SDC)
set stage $::env(REPORT_STAGE)
open_stage $stage $REPAIR_CORNERS
time_built_tree read_spef $BUILD_DIR/final.spef
set report_file $::env(REPORT_FILE)
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Paths of the reset rule's ECO in $DESIGN_NAME at $stage, mode $::env(SIGNOFF_MODE), in ps"

# The loop's second cycle: from the window check's registers to the state update, the verdict,
# the counter events and the counter register's clock gate
set launch [get_cells u_window.check_*]
if {[llength $launch] == 0} {
  error "no window check registers found"
}
set groups [list \
  "record update" [get_cells u_state.update_record*] \
  "verdict" [get_cells u_state.verdict_data*] \
  "counter events" [get_cells count_increments*] \
  "counter clock gate enable" [get_pins u_count_gate.u_cell/ENA]]
puts $report "\nworst slack from [llength $launch] window check registers: setup at SS, hold at FF"
puts $report [format "%-28s %10s %8s %8s" endpoints count setup hold]
set worst_group ""
set worst_setup 1e9
foreach {name endpoints} $groups {
  if {[llength $endpoints] == 0} {
    error "no endpoints for $name"
  }
  set setup_path [lindex [find_timing_paths -from $launch -to $endpoints -path_delay max -corner SS] 0]
  set hold_path [lindex [find_timing_paths -from $launch -to $endpoints -path_delay min -corner FF] 0]
  if {$setup_path eq "" || $hold_path eq ""} {
    error "no timed path from the window check registers to $name"
  }
  set setup [get_property $setup_path slack]
  set hold [get_property $hold_path slack]
  puts $report [format "%-28s %10d %8.1f %8.1f" $name [llength $endpoints] $setup $hold]
  if {$setup < $worst_setup} {
    set worst_setup $setup
    set worst_group $endpoints
  }
}

# Show the worst setup path in full, and the worst through the ECO's gates where they exist
puts $report "\nworst setup path at SS"
close $report
set endpoints [concat {*}[lmap {name endpoints} $groups {set endpoints}]]
with_output_to_variable text {report_checks -from $launch -to $endpoints -path_delay max -corner SS -fields {fanout cap slew} -digits 1}
set eco_pins [get_pins -quiet eco_*/Y]
set through ""
if {[llength $eco_pins] > 0} {
  with_output_to_variable through {report_checks -through $eco_pins -path_delay max -corner SS -fields {fanout cap slew} -digits 1}
}
set report [open $report_file a]
puts $report $text
if {$through ne ""} {
  puts $report "\nworst setup path through the ECO's gates at SS"
  puts $report $through
}
close $report
puts "wrote $report_file"
