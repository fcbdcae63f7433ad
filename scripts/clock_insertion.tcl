# Core clock insertion and skew on the flat routed top

# Report anything that stops the check as its failure
set script_dir [file dirname [info script]]
if {[catch {
  source $script_dir/flat_design.tcl

  # Limits of the specification, in ps
  set insertion_limit 595.0
  set skew_limit 100.0
  set lane_skew_limit 80.0

  # Find the late arrival of the rising core clock at every flop and macro clock pin; clock gates
  # pass the clock on and are not sinks
  set sinks [dict create]
  set gates 0
  set unclocked {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr gates
      continue
    }
    set group [lindex [split $name /] 0]
    if {$group ni $lanes} {
      set group $DESIGN_NAME
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked $name
      continue
    }
    dict lappend sinks $group [list $arrival $name]
  }
  puts "[tcl::mathop::+ {*}[lmap {group pins} $sinks {llength $pins}]] clock pins of clk, $gates clock gates left out"
  if {[llength $unclocked] > 0} {
    puts "FAIL clock insertion $check_grade $corner: [llength $unclocked] clock pins get no clock edge, [lrange $unclocked 0 2]"
    exit 1
  }

  # Report each level's insertion and skew
  set report_file $::env(CHECK_REPORT)
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "clk insertion at $corner in ps, grade $check_grade (core period $check_period ps): late arrivals with the\
    derates and the port's driving cell"
  puts $report "skew: spread of those arrivals within each level and over all"
  set failures 0
  set lane_skews {}
  set all_latest ""
  set all_earliest ""
  set line [format "%-10s %6s %10s %10s %8s" level pins insertion earliest skew]
  puts $line
  puts $report $line
  foreach group [concat $DESIGN_NAME $lanes] {
    if {![dict exists $sinks $group]} {
      puts "miss: no clock pin of clk found in $group"
      incr failures
      continue
    }
    set ordered [lsort -real -index 0 [dict get $sinks $group]]
    set earliest [lindex $ordered 0]
    set latest [lindex $ordered end]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set line [format "%-10s %6d %10.1f %10.1f %8.1f" $group [llength $ordered] [lindex $latest 0] [lindex $earliest 0] $skew]
    puts $line
    puts $report $line
    puts $report "  latest [lindex $latest 1], earliest [lindex $earliest 1]"
    if {$all_latest eq "" || [lindex $latest 0] > [lindex $all_latest 0]} {
      set all_latest $latest
    }
    if {$all_earliest eq "" || [lindex $earliest 0] < [lindex $all_earliest 0]} {
      set all_earliest $earliest
    }
    if {$group ne $DESIGN_NAME} {
      lappend lane_skews $skew
    }
    if {$group ne $DESIGN_NAME && $skew > $lane_skew_limit} {
      puts [format "miss: skew within %s %.1f ps, limit %.0f" $group $skew $lane_skew_limit]
      incr failures
    }
  }
  if {$all_latest eq ""} {
    puts "FAIL clock insertion $check_grade $corner: no clock pin of clk found"
    exit 1
  }

  # Judge the insertion and the overall skew
  set insertion [lindex $all_latest 0]
  set skew [expr {$insertion - [lindex $all_earliest 0]}]
  puts $report [format "insertion %.1f ps at %s" $insertion [lindex $all_latest 1]]
  puts $report [format "overall skew %.1f ps, earliest %s" $skew [lindex $all_earliest 1]]
  close $report
  puts "table in $report_file"
  if {$insertion > $insertion_limit} {
    puts [format "miss: insertion %.1f ps at %s, limit %.0f" $insertion [lindex $all_latest 1] $insertion_limit]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "miss: overall skew %.1f ps from %s to %s, limit %.0f" $skew [lindex $all_earliest 1] \
      [lindex $all_latest 1] $skew_limit]
    incr failures
  }
  set summary [format "insertion %.1f ps (limit %.0f), overall skew %.1f ps (limit %.0f), worst lane skew %.1f ps (limit %.0f)" \
    $insertion $insertion_limit $skew $skew_limit [tcl::mathfunc::max 0 {*}$lane_skews] $lane_skew_limit]
  if {$failures > 0} {
    puts "FAIL clock insertion $check_grade $corner: $summary"
    exit 1
  }
  puts "PASS clock insertion $check_grade $corner: $summary"
} message]} {
  puts "FAIL clock insertion $::env(CHECK_GRADE) $::env(CHECK_CORNER): $message"
  exit 1
}
