# Spare cell check

set failures 0
set level [expr {[info exists ::env(SPARE_LEVEL)] ? $::env(SPARE_LEVEL) : "unnamed"}]

# Print one result and count it if it failed
proc result {passed item detail} {
  if {$passed} {
    puts "PASS spares $item: $detail"
  } else {
    puts "FAIL spares $item: $detail"
    incr ::failures
  }
}

# Print the summary and stop
proc finish {} {
  puts "spares $::level: $::failures checks failed"
  if {$::failures > 0} {
    exit 1
  }
  exit 0
}

# Show the first few entries of a list
proc first {items {count 4}} {
  set shown [join [lrange $items 0 [expr {$count - 1}]] ", "]
  if {[llength $items] > $count} {
    append shown ", ..."
  }
  return $shown
}

# Append the first few entries of a list to a message
proc listed {items {count 4}} {
  return [expr {[llength $items] ? ": [first $items $count]" : ""}]
}

# Find the inputs
set missing {}
foreach name {FLOW_CONFIG SPARE_LEVEL SPARE_DEF SPARE_PLAN SPARE_LEFS DONT_USE SPARE_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    lappend missing "$name unset"
  }
}
if {[llength $missing] == 0} {
  foreach file [concat [list $::env(FLOW_CONFIG) $::env(SPARE_DEF) $::env(SPARE_PLAN) $::env(DONT_USE)] \
    $::env(SPARE_LEFS)] {
    if {![file readable $file]} {
      lappend missing "no file $file"
    }
  }
}
result [expr {[llength $missing] == 0}] inputs \
  [expr {[llength $missing] ? [first $missing] : "layout $::env(SPARE_DEF), plan $::env(SPARE_PLAN)"}]
if {[llength $missing] > 0} {
  finish
}

# Read the level's settings
set unset {}
if {[catch {source $::env(FLOW_CONFIG)} message]} {
  lappend unset "$::env(FLOW_CONFIG) does not load: $message"
}
foreach name {SPARE_FULL_GATES SPARE_REDUCED_GATES SPARE_FLOP SPARE_FLOPS SPARE_TIE SPARE_FLAVOR SPARE_CLOCK} {
  if {![info exists $name]} {
    lappend unset "no $name"
  }
}
result [expr {[llength $unset] == 0}] settings \
  [expr {[llength $unset] ? [first $unset] : "spare settings of $::env(FLOW_CONFIG)"}]
if {[llength $unset] > 0} {
  finish
}

# Expected cells of each kind of cluster, by type. A type is the lower-cased base name of the
# cell, or flop and tie, as the spare stage names them.
set base_of [dict create]
set expected [dict create full {} reduced {}]
foreach {kind gates} [list full $SPARE_FULL_GATES reduced $SPARE_REDUCED_GATES] {
  foreach {base count} $gates {
    set type [string tolower $base]
    dict set base_of $type $base
    dict set expected $kind $type [expr {$count + ([dict exists $expected $kind $type] ? [dict get $expected $kind $type] : 0)}]
  }
}
if {$SPARE_FLOPS > 0} {
  dict set expected full flop $SPARE_FLOPS
}
dict set base_of flop $SPARE_FLOP
dict set base_of tie $SPARE_TIE

# Read the layout
puts "reading $::env(SPARE_DEF)"
if {[catch {
  foreach lef $::env(SPARE_LEFS) {
    read_lef $lef
  }
  read_def $::env(SPARE_DEF)
} message]} {
  result 0 layout "can't read the layout: $message"
  finish
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sort the instances into spare cells by cluster and logic cells with their centres. Fillers,
# decaps and taps are physical only; hardened blocks and macros are not logic cells.
puts "sorting [llength [$block getInsts]] instances"
set cluster_cells [dict create]
set misnamed {}
set logic {}
set unplaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match spare_* $name]} {
    if {[regexp {^(spare_[0-9]{3})_([a-z0-9]+)_([0-9]+)$} $name -> cluster type index]} {
      dict lappend cluster_cells $cluster $inst
      set type_of($name) $type
    } else {
      lappend misnamed $name
    }
    continue
  }
  if {![info exists role($master_name)]} {
    set role($master_name) logic
    if {[$master isBlock] || ![string match CORE* [$master getType]] \
      || [$master getType] in {CORE_SPACER CORE_WELLTAP} \
      || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
      set role($master_name) other
    }
  }
  if {$role($master_name) ne "logic" || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  set box [$inst getBBox]
  lappend logic $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set logic_count [expr {[llength $logic] / 3 + [llength $unplaced]}]
set spare_count [llength [array names type_of]]
result [expr {$spare_count > 0 && $logic_count > 0}] layout \
  "[dict size $cluster_cells] clusters of $spare_count spare cells and $logic_count logic cells in the layout"

# Check each spare's master against its type
set wrong_masters {}
foreach name [lsort [array names type_of]] {
  set type $type_of($name)
  set master_name [[[$block findInst $name] getMaster] getName]
  if {![dict exists $base_of $type]} {
    lappend wrong_masters "$name has no type of the settings"
  } elseif {$master_name ne "[dict get $base_of $type]_ASAP7_75t_$SPARE_FLAVOR"} {
    lappend wrong_masters "$name is $master_name"
  }
}
set misnamed [concat $misnamed $wrong_masters]
result [expr {[llength $misnamed] == 0 && $spare_count > 0}] names \
  "[llength $misnamed] of $spare_count spare cells off their names or masters[listed $misnamed]"

# Count the spares of each cluster by type, and tell its kind from its gates and flops
set types {}
dict for {kind counts} $expected {
  set types [concat $types [dict keys $counts]]
}
lappend types tie
foreach name [lsort [array names type_of]] {
  lappend types $type_of($name)
}
set types [lsort -unique $types]
set cluster_types [dict create]
set cluster_kind [dict create]
dict for {cluster cells} $cluster_cells {
  set counts [dict create]
  foreach inst $cells {
    dict incr counts $type_of([$inst getName])
  }
  dict set cluster_types $cluster $counts
  set logic_counts [dict remove $counts tie]
  set kind neither
  foreach candidate {full reduced} {
    set wanted [dict get $expected $candidate]
    if {[dict size $wanted] == [dict size $logic_counts] && [lsort -stride 2 $wanted] eq [lsort -stride 2 $logic_counts]} {
      set kind $candidate
    }
  }
  dict set cluster_kind $cluster $kind
}

# Read the plan
set plan [dict create]
set unread {}
if {[catch {open $::env(SPARE_PLAN) r} plan_file]} {
  lappend unread $plan_file
} else {
  set number 0
  foreach line [split [read $plan_file] "\n"] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(spare_[0-9]{3}) (full|reduced) (-?[0-9.]+) (-?[0-9.]+) ([0-9]+) cells ([0-9]+) ties$} \
      [string trim $line] -> cluster kind x y cells ties]} {
      lappend unread "line $number '$line'"
    } elseif {[dict exists $plan $cluster]} {
      lappend unread "line $number repeats $cluster"
    } else {
      dict set plan $cluster [list $kind $x $y $cells $ties]
    }
  }
  close $plan_file
}
result [expr {[llength $unread] == 0 && [dict size $plan] > 0}] plan \
  "[dict size $plan] clusters planned, [llength $unread] lines unread[listed $unread 2]"

# Middle of a cluster's cells in um
proc cluster_middle {cells} {
  set boxes [lmap inst $cells {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list [expr {($x0 + $x1) / 2.0 / $::units}] [expr {($y0 + $y1) / 2.0 / $::units}]]
}

# Distance in um (x plus y) from a planned point to the middle of the cluster's cells
proc cluster_offset {cells x y} {
  set boxes [lmap inst $cells {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [expr {(abs(($x0 + $x1) / 2.0 - $x * $::units) + abs(($y0 + $y1) / 2.0 - $y * $::units)) / $::units}]
}

# Compare every planned cluster with the layout, type by type, and measure how far each one
# stands from its planned point
puts "comparing [dict size $plan] planned clusters with the layout"
set offsets [dict create]
set middles [dict create]
set largest_offset 0.0
set farthest none
set faults {}
set differing [dict create]
set unplanned {}
dict for {cluster entry} $plan {
  lassign $entry kind x y cells ties
  set wanted [dict get $expected $kind]
  dict set wanted tie $ties
  set planned_cells 0
  dict for {type count} $wanted {
    incr planned_cells $count
  }
  if {$planned_cells != $cells} {
    lappend faults "$cluster plans $cells cells, its kind and ties make $planned_cells"
    dict set differing $cluster 1
  }
  if {![dict exists $cluster_types $cluster]} {
    lappend faults "$cluster missing from the layout"
    dict set differing $cluster 1
    continue
  }
  if {[dict get $cluster_kind $cluster] ne $kind} {
    lappend faults "$cluster is [dict get $cluster_kind $cluster] in the layout, $kind in the plan"
    dict set differing $cluster 1
  }
  set found [dict get $cluster_types $cluster]
  set offset [cluster_offset [dict get $cluster_cells $cluster] $x $y]
  dict set offsets $cluster $offset
  dict set middles $cluster [cluster_middle [dict get $cluster_cells $cluster]]
  if {$offset > $largest_offset} {
    set largest_offset $offset
    set farthest $cluster
  }
  foreach type [lsort -unique [concat [dict keys $wanted] [dict keys $found]]] {
    set have [expr {[dict exists $found $type] ? [dict get $found $type] : 0}]
    set need [expr {[dict exists $wanted $type] ? [dict get $wanted $type] : 0}]
    if {$have != $need} {
      lappend faults "$cluster has $have $type, planned $need"
      dict set differing $cluster 1
    }
  }
}
foreach cluster [dict keys $cluster_types] {
  if {![dict exists $plan $cluster]} {
    lappend faults "$cluster in the layout is not planned"
    lappend unplanned $cluster
  }
}
result [expr {[llength $faults] == 0 && [dict size $plan] > 0}] clusters \
  "[dict size $differing] of [dict size $plan] planned clusters unlike the layout, [llength $unplanned] laid out clusters not planned, [format {largest offset from the planned point %.1f um (%s)} $largest_offset $farthest][listed $faults]"

# Driver of a net: the input port or the output pin on it
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

# A buffer or an inverter: input A and output Y, no other signal pin
proc repeater {master} {
  set name [$master getName]
  if {![info exists ::repeaters($name)]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pins [$mterm getName]/[$mterm getIoType]
      }
    }
    set ::repeaters($name) [expr {[lsort $pins] eq {A/INPUT Y/OUTPUT}}]
  }
  return $::repeaters($name)
}

# Follow a net back through buffers and inverters to its source: the kind (port, pin, none or
# loop), the port's name or the source pin, and the cells passed
proc trace_back {net} {
  set passed {}
  while {[llength $passed] < 64} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin" || ![repeater [[$driver getInst] getMaster]]} {
      return [list $kind $driver $passed]
    }
    set inst [$driver getInst]
    lappend passed [$inst getName]
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none "" $passed]
    }
  }
  return [list loop "" $passed]
}

# Follow a net forward through buffers and inverters to the pins that end it
proc trace_forward {net} {
  set ends {}
  set nets [list $net]
  set seen 0
  while {[llength $nets] > 0 && $seen < 256} {
    set nets [lassign $nets net]
    incr seen
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {![string match scan_out_buffer_* [$inst getName]] && [repeater [$inst getMaster]] \
        && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        lappend ends $iterm
      }
    }
  }
  return $ends
}

# Scan output ports that a net reaches through buffers and inverters, as the port buffer that
# replaced a chain's own output buffer leaves it
proc scan_ports_reached {net} {
  set ports {}
  set nets [list $net]
  set seen 0
  while {[llength $nets] > 0 && $seen < 256} {
    set nets [lassign $nets net]
    incr seen
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [repeater [$inst getMaster]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $ports
}

# Name a pin as instance and pin
proc pin_name {iterm} {
  return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

# A scan flop is a cell with a scan input
proc scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL"}]
}

# Tell whether a pin sits on a net driven by one of its own cluster's ties, and if not, why
proc tie_fault {iterm cluster} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "[pin_name $iterm] open"
  }
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [[$other getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend drivers "port [$bterm getName]"
  }
  if {[llength $drivers] == 0} {
    return "[pin_name $iterm] on [$net getName], which nothing drives"
  }
  if {[llength $drivers] > 1 || ![regexp "^${cluster}_tie_\[0-9\]+\$" [lindex $drivers 0]]} {
    return "[pin_name $iterm] on [$net getName], driven by [join $drivers {, }]"
  }
  return ""
}

# Check the connections of every spare cell
puts "checking the connections of $spare_count spare cells"
set untied {}
set driven {}
set clock_faults {}
set enable_faults {}
set chain_faults {}
set flops 0
set used_spares {}
set used_faults {}
set clock_depth 0
set enable_depth 0
set gates 0
set inputs 0
dict for {cluster cells} $cluster_cells {
  foreach inst $cells {
    set name [$inst getName]
    set type $type_of($name)
    if {$type eq "tie"} {
      continue
    }

    # A used gate drives a net and has no open input
    if {$type ne "flop"} {
      incr gates
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL" && ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]] > 0)} {
        lappend used_spares $name
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend used_faults "[pin_name $iterm] open"
          }
        }
        continue
      }

      # An unused gate has its inputs on the ties and its output open
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          incr inputs
          set fault [tie_fault $iterm $cluster]
          if {$fault ne ""} {
            lappend untied $fault
          }
        } elseif {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            lappend driven "[pin_name $iterm] drives [$net getName]"
          }
        }
      }
      continue
    }

    # Flop data on a tie
    incr flops
    incr inputs
    set absent {}
    foreach pin {D CLK SE SI QN} {
      if {[$inst findITerm $pin] eq "NULL"} {
        lappend absent $pin
      }
    }
    if {[llength $absent] > 0} {
      lappend untied "$name has no pin [join $absent {, }]"
      continue
    }
    set fault [tie_fault [$inst findITerm D] $cluster]
    if {$fault ne ""} {
      lappend untied $fault
    }

    # Flop clock from the clock port through buffers and inverters, never a clock gate
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} {
      lappend clock_faults "$name CLK open"
    } else {
      lassign [trace_back [$clock getNet]] kind source passed
      set clock_depth [expr {max($clock_depth, [llength $passed])}]
      if {$kind eq "pin" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
        lappend clock_faults "$name CLK behind clock gate [[$source getInst] getName]"
      } elseif {$kind eq "pin"} {
        lappend clock_faults "$name CLK from [pin_name $source] after [llength $passed] buffers"
      } elseif {$kind ne "port" || $source ne $SPARE_CLOCK} {
        lappend clock_faults "$name CLK reaches $kind $source, not port $SPARE_CLOCK"
      }
    }

    # Scan enable from its port through buffers
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} {
      lappend enable_faults "$name SE open"
    } else {
      lassign [trace_back [$enable getNet]] kind source passed
      set enable_depth [expr {max($enable_depth, [llength $passed])}]
      if {$kind eq "pin"} {
        lappend enable_faults "$name SE from [pin_name $source]"
      } elseif {$kind ne "port" || $source ne "scan_en"} {
        lappend enable_faults "$name SE reaches $kind $source, not port scan_en"
      }
    }

    # Scan input from the chain's previous flop or its scan input port
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] eq "NULL"} {
      lappend chain_faults "$name SI open"
    } else {
      lassign [trace_back [$scan_in getNet]] kind source passed
      if {$kind eq "pin"} {
        if {[[$source getMTerm] getName] ne "QN" || ![scan_flop [$source getInst]]} {
          lappend chain_faults "$name SI from [pin_name $source], no scan flop's QN"
        }
      } elseif {$kind ne "port" || ![string match scan_in* $source]} {
        lappend chain_faults "$name SI reaches $kind $source, no scan input"
      }
    }

    # Scan output to the chain's next flop or its end
    set output [$inst findITerm QN]
    set next {}
    if {[$output getNet] ne "NULL"} {
      foreach iterm [trace_forward [$output getNet]] {
        set pin [[$iterm getMTerm] getName]
        set target [$iterm getInst]
        if {($pin eq "SI" && [scan_flop $target]) || ($pin eq "A" && [string match scan_out_buffer_* [$target getName]])} {
          lappend next [pin_name $iterm]
        }
      }
      foreach port [scan_ports_reached [$output getNet]] {
        if {[llength $next] == 0} {
          lappend next $port
        }
      }
    }
    if {[llength $next] != 1} {
      lappend chain_faults "$name QN reaches [llength $next] scan inputs or chain ends"
    }
  }
}
result [expr {[llength $untied] == 0 && $inputs > 0}] ties \
  "[llength $untied] of $inputs inputs and flop data pins of unused spares off their cluster's ties[listed $untied]"
result [expr {[llength $driven] == 0 && $gates > 0}] outputs \
  "[llength $driven] of [expr {$gates - [llength $used_spares]}] unused spare gates drive a net[listed $driven]"

# Hold the used gates to the list that the ECO wrote, or to none
set expected_used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {[catch {open $::env(SPARE_USED) r} used_file]} {
    lappend used_faults "can't read $::env(SPARE_USED)"
  } else {
    foreach line [split [read $used_file] "\n"] {
      if {[string trim $line] ne ""} {
        lappend expected_used [string trim $line]
      }
    }
    close $used_file
    if {[llength $expected_used] == 0} {
      lappend used_faults "$::env(SPARE_USED) lists no spare"
    }
  }
}
set used_spares [lsort $used_spares]
foreach name $used_spares {
  if {$name ni $expected_used} {
    lappend used_faults "$name is used, and not listed"
  }
}
foreach name [lsort $expected_used] {
  if {$name ni $used_spares} {
    lappend used_faults "$name is listed, and not used"
  }
}
result [expr {[llength $used_faults] == 0}] used \
  "[llength $used_spares] spare gates used, [llength $expected_used] listed[expr {[llength $used_spares] ? ": [join $used_spares {, }]" : ""}][expr {[llength $used_faults] ? "; [first $used_faults]" : ""}]"
result [expr {[llength $clock_faults] == 0 && $flops > 0}] clock \
  "[llength $clock_faults] of $flops spare flops off the tree of $SPARE_CLOCK, up to $clock_depth buffers deep[listed $clock_faults]"
result [expr {[llength $enable_faults] == 0 && $flops > 0}] "scan enable" \
  "[llength $enable_faults] of $flops spare flops off scan_en, up to $enable_depth buffers deep[listed $enable_faults]"
result [expr {[llength $chain_faults] == 0 && $flops > 0}] "scan chain" \
  "[llength $chain_faults] of $flops spare flops out of their chain[listed $chain_faults]"

# Bin the spare cells' centres on a grid as coarse as the reach, so that every spare within
# reach of a point lies in the point's bin or one of its eight neighbours
set reach_microns 20.0
set reach [expr {int(round($reach_microns * $units))}]
dict for {cluster cells} $cluster_cells {
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend bins([expr {$x / $reach}],[expr {$y / $reach}]) $x $y $cluster
  }
}

# Nearest spare of a point, searched in square rings of bins around it. A spare outside the
# rings searched so far lies more than a ring's reach away, which ends the search.
proc nearest_spare {x y} {
  global bins reach ring_limit
  set bin_x [expr {$x / $reach}]
  set bin_y [expr {$y / $reach}]
  set best ""
  set best_distance Inf
  for {set ring 0} {$ring <= $ring_limit} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring || ![info exists bins([expr {$bin_x + $dx}],[expr {$bin_y + $dy}])]} {
          continue
        }
        foreach {sx sy cluster} $bins([expr {$bin_x + $dx}],[expr {$bin_y + $dy}]) {
          set distance [expr {abs($sx - $x) + abs($sy - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $cluster
          }
        }
      }
    }
    if {$best_distance <= $ring * $reach} {
      break
    }
  }
  return [list $best_distance $best]
}

# Measure every logic cell from its centre to the centre of the nearest spare cell, Manhattan
# distance. A cell that has a spare within the worst distance so far, or within the reach,
# can't raise the worst or fail, so only the others get a full search.
puts "measuring [expr {[llength $logic] / 3}] logic cells to the nearest spare"
set worst 0
set worst_place "none"
set far {}
if {[array size bins] == 0} {
  result 0 coverage "no spare cells to reach the logic"
} else {
  set die [$block getDieArea]
  set ring_limit [expr {([$die dx] + [$die dy]) / $reach + 2}]
  foreach {name x y} $logic {
    set key [expr {$x / $reach}],[expr {$y / $reach}]
    if {![info exists near($key)]} {
      lassign [split $key ,] bin_x bin_y
      set near($key) {}
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set neighbour [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
          if {[info exists bins($neighbour)]} {
            lappend near($key) {*}$bins($neighbour)
          }
        }
      }
    }
    set limit [expr {min($worst, $reach)}]
    set covered 0
    foreach {sx sy cluster} $near($key) {
      if {abs($sx - $x) + abs($sy - $y) <= $limit} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    lassign [nearest_spare $x $y] distance cluster
    if {$distance > $reach} {
      lappend far $name
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_place [format "%s at (%.2f, %.2f), nearest cluster %s" $name \
        [expr {double($x) / $units}] [expr {double($y) / $units}] $cluster]
    }
  }
  set worst_microns [expr {double($worst) / $units}]
  puts [format "spares %s: worst distance %.2f um, %s" $level $worst_microns $worst_place]
  result [expr {[llength $far] == 0 && [llength $unplaced] == 0 && [llength $logic] > 0}] coverage \
    [format "worst %.2f um, %s, %d unplaced and %d logic cells beyond %.0f um of a spare cell%s" \
      $worst_microns $worst_place [llength $unplaced] [llength $far] $reach_microns [listed $far]]
}

# Read the excluded cell patterns
set patterns {}
if {![catch {open $::env(DONT_USE) r} list_file]} {
  foreach line [split [read $list_file] "\n"] {
    set pattern [string trim [regsub {#.*} $line ""]]
    if {$pattern ne ""} {
      lappend patterns $pattern
    }
  }
  close $list_file
}

# Match every spare master against the excluded patterns
set excluded {}
set masters [lsort -unique [lmap name [array names type_of] {[[$block findInst $name] getMaster] getName}]]
foreach master_name $masters {
  foreach pattern $patterns {
    if {[string match $pattern $master_name]} {
      lappend excluded "$master_name ($pattern)"
      break
    }
  }
}
if {[llength $patterns] == 0} {
  result 0 "cell list" "no patterns in $::env(DONT_USE)"
} else {
  result [expr {[llength $masters] > 0 && [llength $excluded] == 0}] "cell list" \
    "[llength $excluded] of [llength $masters] spare masters excluded by the [llength $patterns] patterns of $::env(DONT_USE)[listed $excluded]"
}

# Write the counts by cluster and type
set kinds [dict create full 0 reduced 0 neither 0]
dict for {cluster kind} $cluster_kind {
  dict incr kinds $kind
}
set totals [dict create]
foreach name [array names type_of] {
  dict incr totals $type_of($name)
}
set share [expr {$logic_count > 0 ? 100.0 * $spare_count / $logic_count : 0.0}]
set header [format "%-10s %-8s %8s %8s" cluster kind x y]
foreach type $types {
  append header [format " %8s" $type]
}
append header [format " %6s %7s" cells offset]
if {[catch {
  file mkdir [file dirname $::env(SPARE_REPORT)]
  set report [open $::env(SPARE_REPORT) w]
  puts $report "Spare cells of $level in $::env(SPARE_DEF)"
  puts $report "Written by make check-spares (scripts/check_spares.tcl). x and y give the middle of each"
  puts $report "cluster's cells and offset its distance from the planned point, in um (x plus y)."
  puts $report ""
  puts $report $header
  foreach cluster [lsort [dict keys $cluster_types]] {
    set counts [dict get $cluster_types $cluster]
    set middle [expr {[dict exists $middles $cluster] ? [lmap value [dict get $middles $cluster] {format %.2f $value}] : {- -}}]
    set line [format "%-10s %-8s %8s %8s" $cluster [dict get $cluster_kind $cluster] {*}$middle]
    set sum 0
    foreach type $types {
      set count [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
      append line [format " %8d" $count]
      incr sum $count
    }
    set offset [expr {[dict exists $offsets $cluster] ? [format %.1f [dict get $offsets $cluster]] : "-"}]
    puts $report [format "%s %6d %7s" $line $sum $offset]
  }
  set line [format "%-10s %-8s %8s %8s" total "" "" ""]
  foreach type $types {
    append line [format " %8d" [expr {[dict exists $totals $type] ? [dict get $totals $type] : 0}]]
  }
  puts $report [format "%s %6d" $line $spare_count]
  puts $report ""
  puts $report [format "clusters %d (full %d, reduced %d, neither %d)" [dict size $cluster_types] \
    [dict get $kinds full] [dict get $kinds reduced] [dict get $kinds neither]]
  puts $report [format "spare cells %d, logic cells %d, share %.1f%%" $spare_count $logic_count $share]
  if {[info exists worst_microns]} {
    puts $report [format "worst distance %.2f um, %s" $worst_microns $worst_place]
  }
  puts $report "used spare gates [llength $used_spares][expr {[llength $used_spares] ? ": [join $used_spares {, }]" : ""}]"
  close $report
} message]} {
  result 0 counts "can't write $::env(SPARE_REPORT): $message"
} else {
  result [expr {$spare_count > 0}] counts "$spare_count spare cells in [dict size $cluster_types] clusters, table in $::env(SPARE_REPORT)"
}

# Print the level's totals
puts [format "spares %s: %d clusters, %d full, %d reduced, %d neither" $level [dict size $cluster_types] \
  [dict get $kinds full] [dict get $kinds reduced] [dict get $kinds neither]]
puts "spares $level: [join [lmap type $types {format "%s %d" $type [expr {[dict exists $totals $type] ? [dict get $totals $type] : 0}]}] {, }]"
puts [format "spares %s: %d spare cells, %d logic cells, spares %.1f%% of the logic cells" $level $spare_count \
  $logic_count $share]

finish
