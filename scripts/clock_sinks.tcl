# Core clock arrival at registers and macro pins of the flat routed top

# Report anything that stops the measurement as its failure
set script_dir [file dirname [info script]]
if {[catch {
  source $script_dir/flat_design.tcl

  # Sort the late arrival of the rising core clock at every clock pin by level and kind;
  # clock gates pass the clock on and are not sinks
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set level [expr {[lindex [split [get_full_name $pin] /] 0] in $lanes ? "lanes" : $DESIGN_NAME}]
    set kind [expr {[string match *_ASAP7_75t_* $master] ? "registers" : "macro pins"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "[get_full_name $pin] gets no clock edge"
    }
    dict lappend arrivals "$level $kind" $arrival
  }

  # Write the latest, mean and earliest arrival of each group
  set report_file $::env(CHECK_REPORT)
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "clk arrival at $corner in ps, grade $check_grade (core period $check_period ps), late, with the derates\
    and the port's driving cell"
  puts $report [format "%-22s %6s %8s %8s %8s" sinks pins latest mean earliest]
  foreach group [list "$DESIGN_NAME registers" "lanes registers" "lanes macro pins"] {
    if {![dict exists $arrivals $group]} {
      error "no $group found"
    }
    set times [lsort -real [dict get $arrivals $group]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-22s %6d %8.1f %8.1f %8.1f" $group [llength $times] [lindex $times end] $mean [lindex $times 0]]
  }
  close $report
  puts "table in $report_file"
} message]} {
  puts "FAIL clock sinks $::env(CHECK_GRADE) $::env(CHECK_CORNER): $message"
  exit 1
}
