# SRAM clock gate report

source [file dirname [info script]]/common.tcl

# Time the stage under the functional constraints, at the slow, fast and typical corners once
# the tree is built, with wires estimated from the placement or read from the final stage's
# extraction
set ::env(SDC) $::env(REPORT_SDC)
set stage $::env(REPORT_STAGE)
set placed [expr {$stage eq "7_detail_place"}]
set corners [concat $REPAIR_CORNERS TT]
open_stage $stage $corners
if {$placed} {
  estimate_parasitics -placement
} else {
  time_built_tree read_spef $BUILD_DIR/final.spef
}
set report_file $::env(REPORT_FILE)
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "SRAM clock gates of $DESIGN_NAME at $stage, mode $::env(SIGNOFF_MODE), in ps"

# Find each macro's gate from the driver of its clock pin
set gates {}
foreach macro [instances_of $MACRO_MASTER] {
  foreach iterm [[[$macro findITerm $CTS_MACRO_PIN] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend gates [list [$macro getName] [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
    }
  }
}
if {[llength $gates] != [llength [instances_of $MACRO_MASTER]]} {
  error "found [llength $gates] clock gates for [llength [instances_of $MACRO_MASTER]] macros"
}

# Report the clock gating checks at each gate's enable
puts $report "\nclock gating check at the enable: setup at SS, hold at FF"
puts $report [format "%-26s %-40s %-20s %8s %8s" macro gate cell setup hold]
foreach entry $gates {
  lassign $entry macro gate cell
  set enable [get_pins $gate/ENA]
  set setup [get_property [lindex [find_timing_paths -to $enable -path_delay max -corner SS] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $enable -path_delay min -corner FF] 0] slack]
  puts $report [format "%-26s %-40s %-20s %8.1f %8.1f" $macro $gate $cell $setup $hold]
}

# Compare the macros' clock arrivals with the registers' at each corner, from the late rising
# arrival that the timer reports at each clock pin
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising clk arrival at [get_full_name $pin] at $corner"
  }
  return $late
}

proc arrival_range {pins corner} {
  set arrivals [lmap pin $pins {late_arrival $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

if {!$placed} {
  puts $report "\nclk arrival at the clock pins, late, with derates: least, mean, most"
  set register_pins {}
  set macro_pins {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match $MACRO_MASTER $cell]} {
      lappend macro_pins $pin
    } elseif {![string match ICG* $cell]} {
      lappend register_pins $pin
    }
  }
  foreach corner $corners {
    lassign [arrival_range $register_pins $corner] least mean most count
    puts $report [format "%-3s registers (%d) %7.1f %7.1f %7.1f" $corner $count $least $mean $most]
    lassign [arrival_range $macro_pins $corner] least mean most count
    puts $report [format "%-3s SRAMs (%d)        %7.1f %7.1f %7.1f" $corner $count $least $mean $most]
  }
}

# Report the worst setup path of each leg of the two-cycle loop
puts $report "\ntwo-cycle loop, worst setup slack at SS"
foreach {leg pattern} {
  "window check" u_window.*
  "state update" u_state.*
  "in-flight compare" u_match.*
  "write-back into the SRAMs" u_cache.u_sram_*.u_macro
} {
  set endpoints [get_pins -of_objects [get_cells $pattern] -filter "direction == input"]
  set path [lindex [find_timing_paths -to $endpoints -path_delay max -corner SS] 0]
  puts $report [format "%-28s %8.1f  %s to %s" $leg [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
puts [exec cat $report_file]
