# Scan chain stitch

source [file dirname [info script]]/common.tcl

open_stage 4_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# Sort the scan flops of each clock by their port
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $SCAN_CHAINS $source]} {
    error "[$inst getName] is clocked from '$source', which has no scan chains"
  }
  dict lappend domains $source $inst
}

# Order flops along a strip: up its west half, back down its east half
proc strip_order {flops} {
  set by_x [lsort -real -index 1 [lmap flop $flops {list $flop [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1]}]]
  set half [expr {[llength $by_x] / 2}]
  set upward [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set downward [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $upward $downward] {lindex $entry 0}]
}

# Move a synchronizer's first stage off the end of a chain
proc keep_sync_off_end {chain} {
  set position [expr {[llength $chain] - 1}]
  while {$position > 0 && [string match $::SYNC_FIRST_STAGE [[lindex $chain $position] getName]]} {
    incr position -1
  }
  if {$position == [llength $chain] - 1} {
    return $chain
  }
  set last [lindex $chain $position]
  return [concat [lreplace $chain $position $position] [list $last]]
}

# Give a scan output a net of its own, removing the RTL's constant driver
proc free_output_net {block output} {
  set net [$output getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 1} {
    set net [odb::dbNet_create $block "[$output getName]_scan"]
    $output connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set driver_inputs [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? [$input getNet] : "NULL"}}]
    odb::dbInst_destroy $driver
    foreach input_net $driver_inputs {
      if {$input_net ne "NULL"} {
        remove_unloaded_tie $input_net
      }
    }
  }
  return $net
}

# Remove a constant cell whose net has lost its last load
proc remove_unloaded_tie {net} {
  set loads 0
  set tie NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $tie ne "NULL"} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Cut each clock's flops into strips from west to east, one chain a strip
set buffer_master [$db findMaster $SCAN_OUT_BUFFER]
set report [open $BUILD_DIR/scan_chains.txt w]
dict for {source flops} $domains {
  set ports [dict get $SCAN_CHAINS $source]
  set count [llength $ports]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  if {$length > $SCAN_MAX_CHAIN} {
    error "$source has [llength $flops] flops: $count chains would hold $length each, over $SCAN_MAX_CHAIN"
  }
  set by_x [lsort -real -index 1 [lmap flop $flops {list $flop [lindex [$flop getLocation] 0]}]]
  for {set chain_index 0} {$chain_index < $count} {incr chain_index} {
    set strip [lmap entry [lrange $by_x [expr {$chain_index * $length}] [expr {($chain_index + 1) * $length - 1}]] {lindex $entry 0}]
    if {[llength $strip] == 0} {
      error "chain $chain_index of $source is empty"
    }
    set chain [keep_sync_off_end [strip_order $strip]]
    set chain_number [lindex $ports $chain_index]

    # Feed the first flop from scan_in and each later one from its predecessor's QN
    set previous [[$block findBTerm "scan_in\[$chain_number\]"] getNet]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $previous
      }
    }

    # Drive scan_out from the last QN through a buffer of its own
    set output [$block findBTerm "scan_out\[$chain_number\]"]
    set output_net [free_output_net $block $output]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_number"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    set location [[lindex $chain end] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain_number $source [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    puts "chain $chain_number on $source: [llength $chain] flops"
  }
}
close $report

# Place the new buffers among the cells
global_placement -incremental -density $PLACE_DENSITY -skip_io
save_stage 5_scan_stitch
