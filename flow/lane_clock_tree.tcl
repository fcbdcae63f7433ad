# Lane clock tree

source [file dirname [info script]]/common.tcl

open_stage 7_detail_place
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

# Move each SRAM clock gate beside its macro's clock pin, and list the nets above the nearest leaf
# of the register tree it came from, from the leaf's parent up to the root
set clock_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $CTS_BUFFERS} {
    lappend clock_buffers $inst
  }
}
set ancestors [dict create]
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
  if {$nearest eq "NULL"} {
    error "no leaf of $old_net near [[$macro_pin getInst] getName]"
  }
  set nets {}
  set net [[$nearest findITerm A] getNet]
  while 1 {
    lappend nets $net
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ni $CTS_BUFFERS} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  dict set ancestors $gate_pin [list $nearest $nets]
  $gate_pin connect [lindex $nets 0]
  $gate swapMaster [[ord::get_db] findMaster [lindex $SRAM_GATE_CELLS end]]
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
}
detailed_placement
check_placement

# Hang each gate on the level above its leaf, and give it the drive, that put the macro's clock
# pin nearest SRAM_CLOCK_OFFSET after the registers' mean, at the slow corner with placement wires.
# A level of the tree moves the pin by about 30 ps, and a step of the gate's drive by about 10.
time_built_tree estimate_parasitics -placement
set register_mean [mean_clock_arrival clk]
dict for {gate_pin entry} $ancestors {
  lassign $entry leaf nets
  lassign [dict get $sram_gates $gate_pin] old_net macro_pin
  set gate [$gate_pin getInst]
  set macro_name [[$macro_pin getInst] getName]
  set macro_clock "$macro_name/[[$macro_pin getMTerm] getName]"
  set best {}
  foreach net [lrange $nets 0 [expr {$SRAM_GATE_LEVELS - 1}]] level [lrange {1 2 3 4 5 6} 0 [expr {$SRAM_GATE_LEVELS - 1}]] {
    $gate_pin disconnect
    $gate_pin connect $net
    foreach cell $SRAM_GATE_CELLS {
      $gate swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set offset [expr {[clock_arrival $macro_clock] - $register_mean}]
      puts [format "%s with %s on level %d above %s: %.1f ps after the registers' mean" $macro_name $cell $level \
        [$leaf getName] $offset]
      if {$best eq "" || abs($offset - $SRAM_CLOCK_OFFSET) < abs([lindex $best 1] - $SRAM_CLOCK_OFFSET)} {
        set best [list $net $offset $level $cell]
      }
    }
  }
  lassign $best net offset level cell
  $gate_pin disconnect
  $gate_pin connect $net
  $gate swapMaster [[ord::get_db] findMaster $cell]
  puts [format "%s clocked by %s, a %s beside its pin, %d levels above %s, %.1f ps after the registers' mean" \
    $macro_name [$gate getName] $cell $level [$leaf getName] $offset]
}

# Report the tree
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold

save_stage 8_clock_tree
