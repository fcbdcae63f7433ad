# Port timing of the flat routed top

# Report anything that stops the measurement as its failure
set script_dir [file dirname [info script]]
if {[catch {
  set report_file $::env(CHECK_REPORT)
  file mkdir [file dirname $report_file]

  # Drop the input drivers from the constraints, as the timing views are written without them
  set source_file [open $::env(CHECK_SDC) r]
  set view_sdc [file rootname $report_file].sdc
  set view_file [open $view_sdc w]
  set external_loads {}
  foreach line [split [read $source_file] "\n"] {
    if {[string match "*set_driving_cell*" $line]} {
      continue
    }
    if {[regexp {^\s*set_load\s+(\S+)\s+\[all_outputs\]\s*$} $line -> load]} {
      lappend external_loads $load
    }
    puts $view_file $line
  }
  close $source_file
  close $view_file
  if {[llength $external_loads] != 1} {
    error "$::env(CHECK_SDC) loads all outputs [llength $external_loads] times, not once"
  }
  set ::env(CHECK_SDC) $view_sdc

  source $script_dir/flat_design.tcl

  # Launch every data input at the edge of a virtual copy of each clock, as a timing model counts
  # its arcs from a port event at time zero. The copies capture nothing, so every path from an
  # input ends at a register of the clock whose copy launched it.
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set clocks [all_clocks]
  set add {}
  foreach clock $clocks {
    set name [get_name $clock]
    set waveform [lmap time [$clock waveform] {sta::time_sta_ui $time}]
    create_clock -name view_$name -period [get_property $clock period] -waveform $waveform
    set_input_delay 0 -clock view_$name {*}$add $inputs
    set add -add_delay
  }
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch ne $capture} {
        set_false_path -from [get_clocks view_[get_name $launch]] -to $capture
      }
    }
  }
  puts "inputs: [llength $inputs] launched from virtual copies of [llength $clocks] clocks, outputs: [llength $outputs]"

  # Write the worst path of each port, edge and clock, in picoseconds
  set report [open $report_file w]
  puts $report "# port timing of $DESIGN_NAME flat at $corner, mode $::env(SIGNOFF_MODE), grade $check_grade\
    (core period $check_period ps)"
  foreach clock $clocks {
    set port [lindex [get_property $clock sources] 0]
    puts $report [format "clock %s %s %.3f %.3f" [get_name $clock] [get_full_name $port] \
      [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
  set arcs 0

  # Setup and hold at the inputs: the data's latest or earliest arrival against the capture clock's
  # arrival and the register's own check, as the view's constraint tables hold them. A path under
  # set_max_delay -ignore_clock_latency (the raw resets) is timed against the register's clock
  # arrival all the same, as the view counts it, so every end of such a port is searched.
  foreach port $inputs {
    set name [get_full_name $port]
    puts $report [format "slew %s %.3f %.3f" $name [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    foreach edge {rise fall} {
      foreach {delay check side} {max setup min min hold max} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[lsearch -exact [lmap end $ends {$end is_path_delay}] 1] >= 0} {
          set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1]
        }
        set worst [dict create]
        foreach end $ends {
          set capture [get_name [get_property $end endpoint_clock]]
          if {$capture eq ""} {
            error "the $delay path from $name to [get_full_name [get_property $end endpoint]] has no capture clock"
          }
          set data [expr {[$end data_arrival_time] * 1e12}]
          set latency [expr {[$end target_clk_delay] * 1e12}]
          if {[$end is_path_delay]} {
            set latency [get_property [get_property $end endpoint_clock_pin] arrival_${side}_rise]
          }
          set margin [expr {[$end margin] * 1e12}]
          set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
          if {![dict exists $worst $capture] || $value > [lindex [dict get $worst $capture] 0]} {
            dict set worst $capture [list $value [get_full_name [get_property $end endpoint]]]
          }
        }
        dict for {capture found} $worst {
          puts $report [format "%s %s %s %s %.3f %s" $check $name $edge $capture {*}$found]
          incr arcs
        }
      }
    }
  }

  # Clock to output: the earliest and latest arrival at each output after the rising edge of each
  # launching clock. The view's delay arcs carry no OCV derate, which the level above applies to them
  # as to any cell, so they are measured here with the derates unset.
  unset_timing_derate
  foreach port $outputs {
    set name [get_full_name $port]
    puts $report [format "load %s %s" $name [lindex $external_loads 0]]
    set starts [dict create]
    foreach {edge delay} {rise max rise min fall max fall min} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        dict set starts $edge $delay [list [get_name [get_property $end startpoint_clock]] \
          [get_full_name [get_property $end startpoint]]]
      }
    }
    with_output_to_variable arrivals {report_arrival -digits 3 $port}
    foreach line [split $arrivals "\n"] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {![regexp {^\((\S+) ([\^v])\) r (-?[\d.]+):(-?[\d.]+) f (-?[\d.]+):(-?[\d.]+)$} [string trim $line] \
              -> launch mark rise_early rise_late fall_early fall_late]} {
        error "unreadable arrival at $name: $line"
      }
      if {$mark ne "^" || [string match view_* $launch]} {
        error "$name is reached from the [expr {$mark eq "^" ? "rising" : "falling"}] edge of $launch, which the view has no arc for"
      }
      set edge_time [sta::time_sta_ui [lindex [[lindex [get_clocks $launch] 0] waveform] 0]]
      foreach {check edge value} [list early rise $rise_early late rise $rise_late early fall $fall_early late fall $fall_late] {
        set start -
        set delay [expr {$check eq "late" ? "max" : "min"}]
        if {[dict exists $starts $edge $delay] && [lindex [dict get $starts $edge $delay] 0] eq $launch} {
          set start [lindex [dict get $starts $edge $delay] 1]
        }
        puts $report [format "%s %s %s %s %.3f %s" $check $name $edge $launch [expr {$value - $edge_time}] $start]
        incr arcs
      }
    }
  }
  close $report
  puts "wrote $arcs port arcs to $report_file"
} message]} {
  puts "FAIL top views: flat port timing at $::env(CHECK_CORNER): $message"
  exit 1
}
