# Top's share of the lane links

# Report anything that stops the check as its failure
set script_dir [file dirname [info script]]
if {[catch {
  source $script_dir/flat_design.tcl
  set period [expr {double($::env(CORE_PERIOD_PS))}]
  set uncertainty 35.0

  # Read the pair of link budgets that the lane's constraints give
  set lane_sdc [open $::env(LANE_SDC) r]
  set lane_text [read $lane_sdc]
  close $lane_sdc
  if {![regexp -line {^set link_input_budget (\d+)$} $lane_text -> input_budget] ||
      ![regexp -line {^set link_output_budget (\d+)$} $lane_text -> output_budget]} {
    error "$::env(LANE_SDC) sets no link budget pair"
  }

  # Link ports of the lane, by direction, as the lane's constraints budget them
  set link_inputs {dsp0_data* dsp1_data* dsp_take0 dsp_take1 vrd_credit miss_credit install_valid install_last install_data*}
  set link_outputs {dsp_credit vrd_valid vrd_data* miss_valid miss_last miss_data* install_credit}

  # Find a lane's mean late clock arrival at its flops, as its own constraints count it
  proc lane_mean {lane} {
    set total 0.0
    set count 0
    foreach pin [get_pins -quiet $lane/*/CLK] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master] || ![get_property $cell is_sequential]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "$lane: [get_full_name $pin] gets no clock edge"
      }
      set total [expr {$total + $arrival}]
      incr count
    }
    if {$count == 0} {
      error "$lane: no flop clock pin found"
    }
    return [expr {$total / $count}]
  }

  # Take the worst of a pin's rising and falling values
  proc worst {pin property} {
    set values {}
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_max_$edge]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend values $value
      }
    }
    return $values
  }

  set report_file $::env(CHECK_REPORT)
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "top's share of each lane link at $corner, grade $check_grade (core period $check_period ps), in ps from the\
    lane's mean clock arrival"
  puts $report "input share: arrival at the lane's first cell inside the pin; output share: period less uncertainty less the required time at the lane's driver of the pin"
  set input_worst ""
  set output_worst ""
  foreach lane $lanes {
    set mean [lane_mean $lane]

    # Inputs: the latest arrival at the loads of each port's net inside the lane
    set lane_input ""
    foreach pattern $link_inputs {
      foreach net [get_nets -quiet $lane/$pattern] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          foreach arrival [worst $load arrival] {
            set share [expr {$arrival - $mean}]
            if {$lane_input eq "" || $share > [lindex $lane_input 0]} {
              set lane_input [list $share [get_full_name $load]]
            }
          }
        }
      }
    }

    # Outputs: the earliest required time at the driver of each port's net inside the lane
    set lane_output ""
    foreach pattern $link_outputs {
      foreach net [get_nets -quiet $lane/$pattern] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set arrivals [worst $driver arrival]
          set slacks [worst $driver slack]
          if {[llength $arrivals] == 0 || [llength $slacks] == 0} {
            continue
          }
          set required [expr {[tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$slacks]}]
          set share [expr {$period + $mean - $uncertainty - $required}]
          if {$lane_output eq "" || $share > [lindex $lane_output 0]} {
            set lane_output [list $share [get_full_name $driver]]
          }
        }
      }
    }
    if {$lane_input eq "" || $lane_output eq ""} {
      error "$lane: no timed link pin found"
    }
    puts $report [format "%-8s mean %7.1f  input share %6.1f at %s  output share %6.1f at %s" $lane $mean \
      [lindex $lane_input 0] [lindex $lane_input 1] [lindex $lane_output 0] [lindex $lane_output 1]]
    if {$input_worst eq "" || [lindex $lane_input 0] > [lindex $input_worst 0]} {
      set input_worst $lane_input
    }
    if {$output_worst eq "" || [lindex $lane_output 0] > [lindex $output_worst 0]} {
      set output_worst $lane_output
    }
  }
  set summary [format "input share %.1f ps at %s, output share %.1f ps at %s" [lindex $input_worst 0] \
    [lindex $input_worst 1] [lindex $output_worst 0] [lindex $output_worst 1]]
  set summary "$summary, budgets $input_budget and $output_budget ps"
  puts $report "worst: $summary"
  close $report
  if {[lindex $input_worst 0] > $input_budget || [lindex $output_worst 0] > $output_budget} {
    puts "FAIL link budgets $check_grade $corner: $summary"
    exit 1
  }
  puts "PASS link budgets $check_grade $corner: $summary"
} message]} {
  puts "FAIL link budgets $::env(CHECK_GRADE) $::env(CHECK_CORNER): $message"
  exit 1
}
