# Floorplan and scan check

source $::env(FLOW_CONFIG)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0
puts "checking $::env(CHECK_DEF) against $::env(FLOW_CONFIG)"

# Print one result and count it if it failed
proc result {passed name detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / $::units}]
}

# Read the top routing and supply layers that the locked limits give
set limits_file [open $::env(CHECK_LIMITS) r]
set section ""
set limit_layer ""
set supply_layer ""
foreach line [split [read $limits_file] "\n"] {
  if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
    continue
  }
  if {$section eq "routing" && [regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> layer]} {
    set limit_layer $layer
  }
  if {$section eq "routing" && [regexp {^\s*top_supply_layer\s*=\s*"(\w+)"} $line -> layer]} {
    set supply_layer $layer
  }
}
close $limits_file
result [expr {$limit_layer ne "" && $supply_layer ne ""}] "limits" \
  "top routing layer of the limits '$limit_layer', top supply layer '$supply_layer'"

# Routing layers of the flow against the limits
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
result [expr {$MAX_ROUTING_LAYER eq $limit_layer}] "routing layers" \
  "the flow routes $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, the limits allow up to $limit_layer"

# Signal pins on no layer above the top routing layer
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] "pin layers" "[llength $high_pins] pins above $limit_layer [lrange $high_pins 0 4]"

# Find the edge that a pin lies on
set die [$block getDieArea]
proc pin_edge {bterm} {
  set die $::die
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    return none
  }
  set box [$pin getBBox]
  if {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

# Pins on their sides
set misplaced {}
set unchecked {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set wanted ""
  dict for {edge patterns} $PIN_SIDES {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq ""} {
    lappend unchecked $name
  } elseif {[pin_edge $bterm] ne $wanted} {
    lappend misplaced "$name ([pin_edge $bterm], not $wanted)"
  }
}
result [expr {[llength $unchecked] == 0}] "pin sides listed" "[llength $unchecked] ports with no side in the settings [lrange $unchecked 0 4]"
result [expr {[llength $misplaced] == 0}] "pin sides" "[llength $misplaced] ports off their side [lrange $misplaced 0 4]"

# Supply pins on the supply layer, which the limits allow
result [expr {$PDN_PIN_LAYER eq $supply_layer}] "supply layer" "the grid's pins are on $PDN_PIN_LAYER, the limits name $supply_layer"
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $PDN_PIN_LAYER} {
        lappend wrong [$bterm getName]
      }
    }
  }
}
result [expr {[llength $wrong] == 0}] "supply pins" "[llength $wrong] supply pin shapes off $PDN_PIN_LAYER"

# Utilization: cells, taps and macros over the core, without the fill and decap of a routed layout
proc cell_area {master_name} {
  if {[regexp {^(FILLER|DECAP)} $master_name]} {
    return 0.0
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no LEF holds $master_name"
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set used [expr {$used + [cell_area [[$inst getMaster] getName]]}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts [format "note utilization of %s: %.1f%%" [file tail $::env(CHECK_DEF)] [expr {100.0 * $used / $core_area}]]

# Judge the utilization on the layout of the stage that the target names: the placed scan
# netlist before timing repair, or the routed level
set stage $::env(CHECK_STAGE)
if {$stage eq "placed"} {
  set low $UTILIZATION_RANGE_LOW
  set high $UTILIZATION_RANGE_HIGH
} elseif {$stage eq "routed"} {
  set low $ROUTED_UTILIZATION_RANGE_LOW
  set high $ROUTED_UTILIZATION_RANGE_HIGH
} else {
  error "CHECK_STAGE is '$stage', not placed or routed"
}
set counted_def $::env(CHECK_UTILIZATION_DEF)
set def_file [open $counted_def r]
set in_components 0
set counted 0.0
set components 0
foreach line [split [read $def_file] "\n"] {
  if {[regexp {^COMPONENTS (\d+)} $line -> declared]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
    set counted [expr {$counted + [cell_area $master_name]}]
    incr components
  }
}
close $def_file
if {![info exists declared] || $components != $declared} {
  error "$counted_def declares [expr {[info exists declared] ? $declared : {no}}] components, $components read"
}
set utilization [expr {100.0 * $counted / $core_area}]
result [expr {$utilization >= $low && $utilization <= $high}] "utilization" \
  [format "%.1f%% of %.1f um2 in %s (%s), allowed %.1f to %.1f" $utilization $core_area [file tail $counted_def] $stage $low $high]

# Every instance placed, no cell over a macro or in its halo
set unplaced 0
set over {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] "placed" "$unplaced instances unplaced"
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - round($MACRO_ROWS_HALO_X * $units)}]
  set right [expr {[$box xMax] + round($MACRO_ROWS_HALO_X * $units)}]
  set bottom [expr {[$box yMin] - round($MACRO_ROWS_HALO_Y * $units)}]
  set top [expr {[$box yMax] + round($MACRO_ROWS_HALO_Y * $units)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      lappend over "[$inst getName] by [$macro getName]"
    }
  }
}
result [expr {[llength $over] == 0}] "macro keep-outs" "[llength $over] cells within a macro's halo [lrange $over 0 2]"

# Macro orientation and position, by level
if {$DESIGN_NAME eq "ct_lane"} {
  set lane_width [microns [$die dx]]
  set columns {}
  foreach macro $macros {
    set box [$macro getBBox]
    set orient [$macro getOrient]
    set pin_x {}
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set pin_box [$iterm getBBox]
        lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
    }
    set east_pins [expr {[tcl::mathfunc::min {*}$pin_x] >= ([$box xMin] + [$box xMax]) / 2}]
    result [expr {$orient eq $MACRO_ORIENT}] "macro orientation" "[$macro getName] $orient, wanted $MACRO_ORIENT"
    result $east_pins "macro pin edge" "[$macro getName] pins face [expr {$east_pins ? {east, toward the logic} : {west}}]"
    lappend columns [microns [$box xMin]]
  }
  set columns [lsort -unique -real $columns]
  result [expr {[llength $columns] == 2 && [lindex $columns 0] == 0.0}] "macro stack" \
    "SRAM columns at x = $columns um, the first flush with the west edge"
  set stack_right [expr {[lindex $columns end] + [microns [[[lindex $macros 0] getMaster] getWidth]]}]
  result [expr {$stack_right < $lane_width / 2}] "macro stack side" [format "stack ends %.1f um from the west edge of %.1f" $stack_right $lane_width]

  # Cells in the hold-buffer keep-out east of the stack, against its density
  set keepout_left [expr {round(($stack_right + $MACRO_ROWS_HALO_X + 1.08) * $units)}]
  set keepout_right [expr {$keepout_left + round($MACRO_PIN_KEEPOUT * $units)}]
  set stack_bottom [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]]
  set stack_top [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMax}]]
  set keepout_used 0.0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    set overlap_x [expr {min([$cell xMax], $keepout_right) - max([$cell xMin], $keepout_left)}]
    set overlap_y [expr {min([$cell yMax], $stack_top) - max([$cell yMin], $stack_bottom)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set keepout_used [expr {$keepout_used + [microns $overlap_x] * [microns $overlap_y]}]
    }
  }
  set keepout_area [expr {[microns [expr {$keepout_right - $keepout_left}]] * [microns [expr {$stack_top - $stack_bottom}]]}]
  set keepout_density [expr {100.0 * $keepout_used / $keepout_area}]
  result [expr {$keepout_density <= $MACRO_PIN_KEEPOUT_DENSITY + 5}] "pin keep-out" \
    [format "cells fill %.1f%% east of the stack, limit %d%%" $keepout_density $MACRO_PIN_KEEPOUT_DENSITY]
} else {
  # Lanes in two rows of four, the top row mirrored, channels at most CHANNEL_WIDTH
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  result [expr {abs($die_width / $die_height - $DIE_ASPECT) < 0.01}] "die aspect" \
    [format "%.3f x %.3f um, %.3f to 1" $die_width $die_height [expr {$die_width / $die_height}]]
  set lane_boxes {}
  foreach row_lanes $LANE_ROWS orient {R0 MX} {
    set previous ""
    foreach name $row_lanes {
      set lane [$block findInst $name]
      if {$lane eq "NULL"} {
        result 0 "lane" "$name is missing"
        continue
      }
      result [expr {[$lane getOrient] eq $orient}] "lane orientation" "$name [$lane getOrient], wanted $orient"
      set box [$lane getBBox]
      lappend lane_boxes $box
      if {$previous ne ""} {
        set gap [microns [expr {[$box xMin] - [$previous xMax]}]]
        result [expr {$gap > 0 && $gap <= $CHANNEL_WIDTH}] "channel" [format "%.3f um west of %s" $gap $name]
      }
      set previous $box
    }
  }
  set bottom_box [lindex $lane_boxes 0]
  set top_box [lindex $lane_boxes 4]
  foreach {name gap} [list \
      south [microns [$bottom_box yMin]] \
      centre [microns [expr {[$top_box yMin] - [$bottom_box yMax]}]] \
      north [microns [expr {[$die yMax] - [$top_box yMax]}]]] {
    result [expr {$gap > 0 && $gap <= $CHANNEL_WIDTH}] "channel" [format "%s channel %.3f um" $name $gap]
  }
}

# Trace each scan chain from its input port through SI and QN to its output port
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Find the next scan flop or the output port behind a net, through the buffers and inverter pairs that repair added
proc next_in_chain {net output} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    if {[$output getNet] eq $net} {
      return [list output NULL]
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list none NULL]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
dict for {domain chains} $SCAN_CHAINS {
  foreach chain $chains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      result 0 "scan chain $chain" "no scan_in or scan_out port"
      continue
    }
    set net [$input getNet]
    set length 0
    set clocks {}
    set last ""
    set reached 0
    while {$net ne "NULL" && $length <= $SCAN_MAX_CHAIN + 1} {
      if {[$output getNet] eq $net} {
        set reached 1
        break
      }
      set found [next_in_chain $net $output]
      if {[lindex $found 0] eq "output"} {
        set reached 1
        break
      }
      set inst [lindex $found 1]
      if {$inst eq "NULL"} {
        break
      }
      incr length
      set last [$inst getName]
      lappend clocks [clock_source [[$inst findITerm CLK] getNet]]
      set net [[$inst findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    incr chained $length
    result [expr {$reached && $length > 0 && $length <= $SCAN_MAX_CHAIN}] "scan chain $chain" \
      "$length flops from scan_in\[$chain\] [expr {$reached ? {to} : {never reach}}] scan_out\[$chain\], limit $SCAN_MAX_CHAIN"
    result [expr {$clocks eq [list $domain]}] "scan chain $chain domain" "clocked by {$clocks}, wanted $domain"
    result [expr {![string match $SYNC_FIRST_STAGE $last]}] "scan chain $chain end" "ends on $last"
  }
}
result [expr {$chained == $scan_flops}] "scan coverage" "$chained of $scan_flops scan flops in chains"

# Plain flops left in the design
set plain {}
foreach inst [$block getInsts] {
  if {[string match {DFF*} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0}] "full scan" "[llength $plain] flops without scan"

puts "$failures checks failed"
if {$failures > 0} {
  exit 1
}
