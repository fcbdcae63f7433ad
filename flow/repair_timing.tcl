# Timing repair behind the clock tree

source [file dirname [info script]]/common.tcl

# Repair at the slow and fast corners together, so that hold buffers break no setup
open_stage 8_clock_tree $REPAIR_CORNERS
time_built_tree estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold with a margin for the flat top and the SRAM's typical-only view
repair_timing -setup -setup_margin $REPAIR_SETUP_MARGIN

# Registers, macros and ports that the fanout of a load pin reaches
proc fanout_ends {iterm} {
  set ends {}
  set seen [dict create]
  set queue [list [$iterm getInst]]
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    if {[dict size $seen] > 20000} {
      error "the fanout of [[$iterm getInst] getName] reaches over 20000 cells"
    }
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      lappend ends [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach bterm [[$output getNet] getBTerms] {
        lappend ends [$bterm getName]
      }
      foreach next [[$output getNet] getITerms] {
        if {[$next isInputSignal]} {
          lappend queue [$next getInst]
        }
      }
    }
  }
  return $ends
}

# Split each listed input's net: the loads whose fanout ends only at the listed registers get a
# branch of their own, and the rest of the net is held while hold is repaired
set block [ord::get_db_block]
set held_nets {}
foreach {port endpoints} $HOLD_BRANCHES {
  set port_net [[$block findBTerm $port] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set stem NULL
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set stem [$iterm getNet]
    }
  }
  set branch_loads {}
  set other_loads 0
  foreach load [$stem getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set ends [fanout_ends $load]
    if {[llength $ends] > 0 && [llength [lsearch -all -inline -not -glob $ends $endpoints]] == 0} {
      lappend branch_loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
    } else {
      incr other_loads
    }
  }
  if {[llength $branch_loads] == 0} {
    error "no load of $port reaches $endpoints alone"
  }
  insert_buffer -buffer_cell $HOLD_BRANCH_BUFFER -load_pins $branch_loads -buffer_name ${port}_hold_branch \
    -net_name ${port}_hold_branch
  lappend held_nets $port_net $stem
  puts "$port: [llength $branch_loads] loads toward $endpoints on a branch of their own, $other_loads held"
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
set hold_options [expr {$HOLD_SETUP_MARGIN > 0 ? [list -setup_margin $HOLD_SETUP_MARGIN] : {}}]
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN {*}$hold_options
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Legalize the new cells
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner $REPAIR_CORNERS {
  puts "corner $corner: setup [format %.1f [worst_slack -max -corner $corner]] ps, hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_design_area
save_stage 9_repair_timing
