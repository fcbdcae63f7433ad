# Lane clock tree

source [file dirname [info script]]/common.tcl

open_stage 6_detail_place
set block [ord::get_db_block]

# Take the SRAM clock gates off the clock net, so the tree builder gives them no early macro tree.
# Each macro's clock comes from a gate of its own, which passes only the edges that access it.
set sram_gates {}
foreach macro [instances_of $MACRO_MASTER] {
  set gate NULL
  foreach iterm [[[$macro findITerm $CTS_MACRO_PIN] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || ![string match $SRAM_GATE_MASTER [[$gate getMaster] getName]]} {
    error "the clock pin of [$macro getName] is not driven by a clock gate"
  }
  set pin [$gate findITerm $SRAM_GATE_CLOCK_PIN]
  dict set sram_gates $pin [list [[$pin getNet] getName] [$macro findITerm $CTS_MACRO_PIN]]
  $pin disconnect
}
puts "took [dict size $sram_gates] SRAM clock gates off the tree"

# Build the register tree
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -max_skew $CTS_MAX_SKEW

# Follow a net up through the tree's buffers to the net they started from
proc clock_source_of {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ni $::CTS_BUFFERS} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Hang each SRAM clock gate on the parent net of the nearest leaf of the register tree it came
# from, so that the gate stands at the registers' depth of the tree, and move it beside its macro's
# clock pin
set clock_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $CTS_BUFFERS} {
    lappend clock_buffers $inst
  }
}
dict for {gate_pin source} $sram_gates {
  lassign $source old_net macro_pin
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set nearest NULL
  set nearest_distance 1e12
  foreach buffer $clock_buffers {
    set leaf [[$buffer findITerm Y] getNet]
    set sinks 0
    foreach load [$leaf getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0 || [clock_source_of $leaf] ne $old_net} {
      continue
    }
    lassign [[$buffer findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set gate [$gate_pin getInst]
  set macro_name [[$macro_pin getInst] getName]
  if {$nearest eq "NULL"} {
    error "no leaf of $old_net near $macro_name"
  }
  $gate_pin connect [[$nearest findITerm A] getNet]
  $gate swapMaster [[ord::get_db] findMaster $SRAM_GATE_CELL]
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
  puts [format "%s clocked by %s beside its pin, from the parent of %s" $macro_name [$gate getName] [$nearest getName]]
}
detailed_placement
check_placement

# Report the tree
time_built_tree estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold

save_stage 7_clock_tree
