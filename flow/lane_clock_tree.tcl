# Lane clock tree

source [file dirname [info script]]/common.tcl

open_stage 6_detail_place
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net, so the tree builder gives them no early macro tree
set sram_pins {}
foreach macro [instances_of $MACRO_MASTER] {
  set pin [$macro findITerm $CTS_MACRO_PIN]
  dict set sram_pins $pin [[$pin getNet] getName]
  $pin disconnect
}
puts "took [dict size $sram_pins] SRAM clock pins off the tree"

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

# Give each SRAM clock pin a buffer of its own beside it, on the parent net of the nearest leaf
# of the register tree it came from, so that it sits at the registers' depth of the tree
set clock_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $CTS_BUFFERS} {
    lappend clock_buffers $inst
  }
}
dict for {pin old_net} $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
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
  if {$nearest eq "NULL"} {
    error "no leaf of $old_net near [[$pin getInst] getName]"
  }
  set macro_name [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "${macro_name}_clock_buffer"]
  set net [odb::dbNet_create $block "${macro_name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked by %s beside its pin, from the parent of %s" $macro_name [$buffer getName] [$nearest getName]]
}
detailed_placement
check_placement

# Report the tree
time_built_tree estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold

save_stage 7_clock_tree
