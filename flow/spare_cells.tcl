# Spare cell clusters

source [file dirname [info script]]/common.tcl

open_stage 5_scan_stitch
set block [ord::get_db_block]
set db [ord::get_db]

# Find each master of the clusters, and stop on one that the cell list excludes
proc spare_master {base} {
  set name ${base}_ASAP7_75t_$::SPARE_FLAVOR
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name for the spares"
  }
  check_not_excluded $name
  return $master
}

# Boxes of the macros with their halos, where no cluster may stand
set blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blockages [list \
      [expr {[to_microns [$box xMin]] - $MACRO_ROWS_HALO_X}] [expr {[to_microns [$box yMin]] - $MACRO_ROWS_HALO_Y}] \
      [expr {[to_microns [$box xMax]] + $MACRO_ROWS_HALO_X}] [expr {[to_microns [$box yMax]] + $MACRO_ROWS_HALO_Y}]]
  }
}

# Collect the places of the logic cells that the clusters must reach
set logic_places {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend logic_places [list [to_microns $x] [to_microns $y]]
}

# Add the signal ports, where the port buffers will stand
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    lappend logic_places [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr port_count
  }
}

# Add the SRAMs' signal pins in a partition, beside which repair puts the hold buffers of their
# inputs; at a level of blocks the channels' clusters take the pins' buffers
set macro_pin_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $SPARE_AREAS ne "core"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend logic_places [list [to_microns $x] [to_microns $y]]
      incr macro_pin_count
    }
  }
}
puts "[llength $logic_places] logic cells and pins to cover, $port_count ports and $macro_pin_count macro pins"

# Areas of the clusters: the whole core in a partition; the regions and fences, and the channels
# between the hardened blocks, at a level that holds them
set core [$block getCoreArea]
set core_box [list [to_microns [$core xMin]] [to_microns [$core yMin]] [to_microns [$core xMax]] [to_microns [$core yMax]]]
set areas {}
if {$SPARE_AREAS eq "core"} {
  lappend areas core full $core_box
} else {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend areas [$region getName] full [list [to_microns [$box xMin]] [to_microns [$box yMin]] \
        [to_microns [$box xMax]] [to_microns [$box yMax]]]
    }
  }

  # Channels between the rows of blocks and the die's edges, and between the columns
  set columns {}
  set rows {}
  foreach box $blockages {
    lassign $box x0 y0 x1 y1
    lappend columns [list $x0 $x1]
    lappend rows [list $y0 $y1]
  }
  set columns [lsort -unique -real -index 0 $columns]
  set rows [lsort -unique -real -index 0 $rows]
  set west [lindex $columns 0 0]
  set east [lindex $columns end 1]
  set edges [concat [list [list [lindex $core_box 1] [lindex $core_box 1]]] $rows \
    [list [list [lindex $core_box 3] [lindex $core_box 3]]]]
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set low [lindex $edges $index 1]
    set high [lindex $edges [expr {$index + 1}] 0]
    lappend areas channel_h$index reduced [list $west $low $east $high]
  }
  for {set index 0} {$index < [llength $columns] - 1} {incr index} {
    set low [lindex $columns $index 1]
    set high [lindex $columns [expr {$index + 1}] 0]
    lappend areas channel_v$index reduced [list $low [lindex $rows 0 0] $high [lindex $rows end 1]]
  }

  # Keep clusters out of the mouths of the channels, where the buses turn into the regions
  foreach {name kind box} $areas {
    if {[string match channel_h* $name]} {
      lassign $box x0 y0 x1 y1
      set low [expr {$y0 - $SPARE_CHANNEL_MOUTH}]
      set high [expr {$y1 + $SPARE_CHANNEL_MOUTH}]
      lappend blockages [list [expr {$x0 - $SPARE_CHANNEL_MOUTH}] $low $x0 $high] \
        [list $x1 $low [expr {$x1 + $SPARE_CHANNEL_MOUTH}] $high]
    }
  }
}

# Keep clusters off the ports, where the port buffers and the logic at the pins stand
foreach bterm [$block getBTerms] {
  if {$SPARE_PORT_KEEPOUT <= 0 || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend blockages [list [expr {$x - $SPARE_PORT_KEEPOUT}] [expr {$y - $SPARE_PORT_KEEPOUT}] \
      [expr {$x + $SPARE_PORT_KEEPOUT}] [expr {$y + $SPARE_PORT_KEEPOUT}]]
  }
}

# Points of one area, each within the reach of every place in it (x plus y). A strip narrower
# than two reaches can take a line along its middle; a wider area takes a lattice whose rows
# stand a reach apart, with points two reaches apart and every other row shifted by one reach,
# and a strip takes whichever of the two needs fewer points. Lattice points off the area are
# pulled onto its edge, which brings them no further from any place inside it.
proc area_points {box reach shift} {
  lassign $box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set line {}
  set across [expr {min($width, $height)}]
  set along [expr {max($width, $height)}]
  if {$across < 2.0 * $reach - 1.0} {
    set pitch [expr {2.0 * ($reach - $across / 2.0)}]
    set count [expr {max(1, int(ceil($along / $pitch - 1e-6)))}]
    for {set index 0} {$index < $count} {incr index} {
      set offset [expr {($index + 0.5) * $along / $count}]
      if {$width >= $height} {
        lappend line [list [expr {$x0 + $offset}] [expr {$y0 + $height / 2.0}]]
      } else {
        lappend line [list [expr {$x0 + $width / 2.0}] [expr {$y0 + $offset}]]
      }
    }
    if {$across <= $reach} {
      return $line
    }
  }
  set points {}

  # Keep each lattice point half a cluster inside the area, so that the legalizer need not move it
  set x0 [expr {$x0 + $::SPARE_CLUSTER_WIDTH / 2.0}]
  set x1 [expr {$x1 - $::SPARE_CLUSTER_WIDTH / 2.0}]
  set y0 [expr {$y0 + 1.0}]
  set y1 [expr {$y1 - 1.0}]
  lassign $shift shift_x shift_y
  set row_count [expr {int(ceil(($y1 - $y0) / $reach - 1e-6)) + 1}]
  for {set row 0} {$row <= $row_count} {incr row} {
    set y [expr {max($y0, min($y1, $y0 + ($row - 1 + $shift_y) * $reach))}]
    for {set x [expr {$x0 - 2 * $reach + ($row % 2 + $shift_x) * $reach}]} {$x < $x1 + 2 * $reach} {set x [expr {$x + 2 * $reach}]} {
      set point [list [expr {max($x0, min($x1, $x))}] $y]
      set taken 0
      foreach other $points {
        if {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1]) < 1.0} {
          set taken 1
        }
      }
      if {!$taken} {
        lappend points $point
      }
    }
  }
  return [expr {[llength $line] > 0 && [llength $line] <= [llength $points] ? $line : $points}]
}

# Move a point out of every macro with its halo, channel mouth and port keep-out, to the nearest
# place beside one that is clear of all of them and inside the point's own area. A cluster needs half its width beside its point, so a gap
# between macros narrower than a cluster counts as blocked.
proc blocked {x y} {
  set clearance_x [expr {$::SPARE_CLUSTER_WIDTH / 2.0}]
  set clearance_y 1.0
  foreach box $::blockages {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $clearance_x && $x < $x1 + $clearance_x && $y > $y0 - $clearance_y && $y < $y1 + $clearance_y} {
      return 1
    }
  }
  return 0
}

proc clear_of_blockages {point area} {
  lassign $point x y
  if {![blocked $x $y]} {
    return $point
  }
  lassign $area c0 c1 c2 c3
  set best ""
  foreach box $::blockages {
    lassign $box x0 y0 x1 y1
    set step_x [expr {$::SPARE_CLUSTER_WIDTH / 2.0 + 0.5}]
    set step_y 1.5
    foreach candidate [list [list [expr {$x0 - $step_x}] $y] [list [expr {$x1 + $step_x}] $y] \
      [list $x [expr {$y0 - $step_y}]] [list $x [expr {$y1 + $step_y}]]] {
      lassign $candidate cx cy
      if {$cx < $c0 || $cx > $c2 || $cy < $c1 || $cy > $c3 || [blocked $cx $cy]} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
  }
  return [expr {$best eq "" ? "" : [lrange $best 1 2]}]
}

# Logic cells within a point's reach
proc cells_reached {point reach} {
  lassign $point x y
  set reached {}
  set index 0
  foreach place $::logic_places {
    if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $reach} {
      lappend reached $index
    }
    incr index
  }
  return $reached
}

# Drop the points whose cells other points reach too, those that reach fewest cells first. The
# cells are counted within a shorter reach than the lattice's, which leaves room for the moves of
# placement and repair.
proc fewer_cells {first second} {
  return [expr {[llength [lindex $first 2]] - [llength [lindex $second 2]]}]
}

proc needed_points {candidates} {
  set reached_by [dict create]
  foreach candidate $candidates {
    foreach index [lindex $candidate 2] {
      dict incr reached_by $index
    }
  }
  set kept {}
  foreach candidate [lsort -command fewer_cells $candidates] {
    set needed 0
    foreach index [lindex $candidate 2] {
      if {[dict get $reached_by $index] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $candidate
      continue
    }
    foreach index [lindex $candidate 2] {
      dict incr reached_by $index -1
    }
  }
  return $kept
}

# Place each area's lattice at four offsets, move its points clear of the macros, and keep the
# offset that needs the fewest clusters. A channel keeps every point of its line, because its
# repeaters and hold buffers come after this stage.
set clusters {}
foreach {name kind box} $areas {
  set best {}
  foreach shift {{0 0} {0.5 0} {0 0.5} {0.5 0.5}} {
    set candidates {}
    foreach point [area_points $box $SPARE_REACH $shift] {
      set point [clear_of_blockages $point $box]
      if {$point ne ""} {
        lappend candidates [list $kind $point [cells_reached $point $SPARE_KEEP_REACH]]
      }
    }
    set kept [expr {$kind eq "full" && $SPARE_KEEP_REACH > 0 ? [needed_points $candidates] : $candidates}]
    if {$best eq "" || [llength $kept] < [llength [lindex $best 1]]} {
      set best [list $shift $kept [llength $candidates]]
    }
  }
  lassign $best shift kept count

  # Take no point within a cluster's width of one that an area before this one took, as on a
  # shared edge
  set taken 0
  set earlier $clusters
  foreach candidate $kept {
    lassign [lindex $candidate 1] x y
    set near 0
    foreach {other_kind other} $earlier {
      if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) < $SPARE_CLUSTER_WIDTH} {
        set near 1
      }
    }
    if {$near} {
      incr taken
      continue
    }
    lappend clusters [lindex $candidate 0] [lindex $candidate 1]
  }
  set kept [lrange $kept 0 end-$taken]
  puts [format "spare area %s (%s) %s: %d clusters of %d lattice points, offset %s reaches" $name $kind \
    [lmap value $box {format %.2f $value}] [llength $kept] $count $shift]
}

# Row that holds a point, or the nearest one
proc row_at {x y} {
  set best NULL
  set best_distance 1e12
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dx + $dy < $best_distance} {
      set best $row
      set best_distance [expr {$dx + $dy}]
    }
  }
  return $best
}

# The chains of each port, flop by flop from scan_in to scan_out
proc chain_successor {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "A" && [string match scan_out_buffer_* [[$iterm getInst] getName]])} {
      return $iterm
    }
  }
  return NULL
}

proc trace_chains {} {
  set chains [dict create]
  dict for {source ports} $::SCAN_CHAINS {
    foreach port $ports {
      set flops {}
      set net [[$::block findBTerm "scan_in\[$port\]"] getNet]
      while {[set next [chain_successor $net]] ne "NULL" && [[$next getMTerm] getName] eq "SI"} {
        lappend flops [$next getInst]
        set net [[[$next getInst] findITerm QN] getNet]
      }
      dict set chains $port [list $source $flops]
    }
  }
  return $chains
}

# Masters of a cluster: gates, flops and ties
set full_gates {}
foreach {base count} $SPARE_FULL_GATES {
  for {set index 0} {$index < $count} {incr index} {
    lappend full_gates [spare_master $base]
  }
}
set reduced_gates {}
foreach {base count} $SPARE_REDUCED_GATES {
  for {set index 0} {$index < $count} {incr index} {
    lappend reduced_gates [spare_master $base]
  }
}
set flop_master [spare_master $SPARE_FLOP]
set tie_master [spare_master $SPARE_TIE]
set clock_net [[$block findBTerm $SPARE_CLOCK] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Build each cluster: its gates and flops in rows around the point, inputs and flops' D on the
# cluster's own tie cells, gate outputs open, flops on the clock root and scan enable
set number 0
set spare_flops {}
set report [open $BUILD_DIR/spare_cells.txt w]
foreach {kind point} $clusters {
  set cluster [format "spare_%03d" $number]
  set gates [expr {$kind eq "full" ? $full_gates : $reduced_gates}]
  set flops [expr {$kind eq "full" ? $SPARE_FLOPS : 0}]

  # Create the cells, counting the inputs that the ties must hold
  set cells {}
  set inputs 0
  set type_index [dict create]
  foreach master $gates {
    set type [string tolower [lindex [split [$master getName] _] 0]]
    dict incr type_index $type
    set name ${cluster}_${type}_[dict get $type_index $type]
    set inst [odb::dbInst_create $block $master $name]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
  }
  for {set index 1} {$index <= $flops} {incr index} {
    set inst [odb::dbInst_create $block $flop_master ${cluster}_flop_$index]
    lappend cells $inst
    lappend spare_flops $inst
    incr inputs
  }
  set tie_count [expr {max(1, int(ceil($inputs / double($SPARE_TIE_LOADS))))}]
  set tie_nets {}
  for {set index 1} {$index <= $tie_count} {incr index} {
    set tie [odb::dbInst_create $block $tie_master ${cluster}_tie_$index]
    set net [odb::dbNet_create $block ${cluster}_tie_${index}_low]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $tie setDoNotTouch 1
    lappend tie_nets $net
    lappend cells $tie
  }

  # Tie every gate input and every flop's D, spread over the ties; hold the gates as they are
  set load 0
  foreach inst $cells {
    set flop [expr {[$inst getMaster] eq $flop_master}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ($flop && $pin ne "D")} {
        continue
      }
      $iterm connect [lindex $tie_nets [expr {$load % $tie_count}]]
      incr load
    }
    if {$flop} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $enable_net
    } elseif {[$inst getMaster] ne $tie_master} {
      $inst setDoNotTouch 1
    }
  }

  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  # Lay the cells out in rows of the cluster's width, centred on the point
  lassign $point x y
  set x [to_dbu $x]
  set y [to_dbu $y]
  set row [row_at $x $y]
  set row_height [[$row getSite] getHeight]
  set width_limit [to_dbu $SPARE_CLUSTER_WIDTH]
  set lines {{}}
  set line_width 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$line_width > 0 && $line_width + $width > $width_limit} {
      lappend lines {}
      set line_width 0
    }
    lset lines end [concat [lindex $lines end] [list $inst]]
    incr line_width $width
  }
  set base_y [expr {[[$row getBBox] yMin] - ([llength $lines] / 2) * $row_height}]
  for {set line_index 0} {$line_index < [llength $lines]} {incr line_index} {
    set line [lindex $lines $line_index]
    set line_y [expr {$base_y + $line_index * $row_height}]
    set line_row [row_at $x [expr {$line_y + $row_height / 2}]]
    set line_width 0
    foreach inst $line {
      incr line_width [[$inst getMaster] getWidth]
    }
    set cell_x [expr {($x - $line_width / 2) / $site_width * $site_width}]
    foreach inst $line {
      $inst setOrient [$line_row getOrient]
      $inst setLocation $cell_x $line_y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }
  }
  puts $report [format "%s %s %.2f %.2f %d cells %d ties" $cluster $kind [to_microns $x] [to_microns $y] \
    [llength $cells] $tie_count]
  incr number
}
close $report
puts "built $number spare clusters, [llength $spare_flops] spare flops"

# Stitch each spare flop into the chain of its clock that holds the nearest flop, right after
# that flop, and keep every chain within its limit
set chains [trace_chains]
set chain_of [dict create]
dict for {port entry} $chains {
  lassign $entry source flops
  foreach flop $flops {
    dict set chain_of $flop $port
  }
}
foreach spare $spare_flops {
  lassign [$spare getLocation] x y
  set nearest NULL
  set nearest_distance 1e18
  dict for {flop port} $chain_of {
    if {[lindex [dict get $chains $port] 0] ne $SPARE_CLOCK} {
      continue
    }
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "no chain of $SPARE_CLOCK for [$spare getName]"
  }
  set port [dict get $chain_of $nearest]
  set qn_net [[$nearest findITerm QN] getNet]
  set successor [chain_successor $qn_net]
  set spare_net [odb::dbNet_create $block [$spare getName]_qn]
  [$spare findITerm QN] connect $spare_net
  $successor disconnect
  $successor connect $spare_net
  [$spare findITerm SI] connect $qn_net
  dict set chain_of $spare $port
  puts [format "%s stitched into chain %d after %s, %.1f um away" [$spare getName] $port [$nearest getName] \
    [to_microns $nearest_distance]]
}

# Write the chains again, with their spare flops
set chains [trace_chains]
set record [open $BUILD_DIR/scan_chains.txt w]
dict for {port entry} $chains {
  lassign $entry source flops
  if {[llength $flops] > $SCAN_MAX_CHAIN} {
    error "chain $port holds [llength $flops] flops with its spares, over $SCAN_MAX_CHAIN"
  }
  puts $record "chain $port $source [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $record

save_stage 6_spare_cells
