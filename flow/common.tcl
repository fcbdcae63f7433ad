# Shared layout steps

source $::env(FLOW_CONFIG)
if {[info exists ::env(CORNER)]} {
  set CORNER $::env(CORNER)
}
set BUILD_DIR $::env(BUILD_DIR)
set_thread_count $THREADS

# Read the technology, the cells and the macros
proc read_physical {} {
  read_lef $::TECH_LEF
  foreach lef [concat $::SC_LEF $::ADDITIONAL_LEFS] {
    read_lef $lef
  }
}

# Read the timing views of one corner, into a named corner of the session if given
proc read_timing {corner {session_corner ""}} {
  set options [expr {$session_corner eq "" ? {} : [list -corner $session_corner]}]
  foreach flavor $::VT_FLAVORS {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $::PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] {
        read_liberty {*}$options $lib
      }
    }
  }
  foreach lib [dict get $::ADDITIONAL_LIBS $corner] {
    read_liberty {*}$options $lib
  }
}

# Read the patterns of the generated cell list
proc excluded_patterns {} {
  set patterns {}
  set list_file [open $::env(DONT_USE) r]
  foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend patterns $line
    }
  }
  close $list_file
  if {[llength $patterns] == 0} {
    error "no excluded cells read from $::env(DONT_USE)"
  }
  return $patterns
}

# Stop on a cell that the cell list excludes
proc check_not_excluded {cell} {
  foreach pattern [excluded_patterns] {
    if {[string match $pattern $cell]} {
      error "$cell is excluded by the cell list ($pattern)"
    }
  }
}

# Bar the excluded cells and set the wire values
proc set_layout_rules {} {
  set patterns [excluded_patterns]
  set_dont_use $patterns
  source $::PLATFORM_DIR/setRC.tcl

  # Estimate clock wires on M5, where the tree runs, not at the platform's 51 ohm/um
  set_wire_rc -clock -layer M5

  # Give M8 and M9, which the platform leaves without resistance, the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Limit routing to the level's layers, once the tracks exist
proc set_layers {} {
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# Open the checkpoint of an earlier stage, with the level's corner or with several named ones
proc open_stage {name {corners ""}} {
  if {$corners eq ""} {
    read_timing $::CORNER
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      read_timing $corner $corner
    }
  }
  read_db $::BUILD_DIR/$name.odb
  read_sdc $::env(SDC)
  set_layout_rules
  set_layers
  puts "opened $name: [llength [get_cells *]] cells"
}

# Time the built tree with the given parasitics: the SDC's port budgets then count from the
# registers' mean clock arrival, so it is read again once the wires are known
proc time_built_tree {args} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  {*}$args
  read_sdc $::env(SDC)
}

# Write the checkpoint of this stage
proc save_stage {name} {
  # Tie the supplies of cells that this stage created (scan flops, buffers) to the grid
  if {[llength [[ord::get_db_block] getGlobalConnects]] > 0} {
    global_connect
  }
  write_db $::BUILD_DIR/$name.odb
  write_def $::BUILD_DIR/$name.def
  puts "saved $name"
}

# Write a routed level's DEF and netlist, then extract its wires. The netlist goes first, because
# extraction drops the router's patches.
proc write_routed_views {name} {
  write_def $::BUILD_DIR/$name.def
  write_verilog $::BUILD_DIR/$name.v
  extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
  write_spef $::BUILD_DIR/$name.spef
  puts "wrote $name.def, $name.v and $name.spef"
}

# Drop the pin shapes that the grid makes on other layers where its wires reach the edge
proc keep_supply_pins_on {layer} {
  set block [ord::get_db_block]
  set dropped 0
  foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne $layer} {
            odb::dbBox_destroy $box
            incr dropped
          }
        }
      }
    }
  }
  puts "dropped $dropped supply pin shapes off $layer"
}

# Add each new cell that stands in a fence to that fence's group. The legalizer keeps cells of
# no group out of every fence, so repair buffers on the fenced nets would pile up at its edges.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      foreach fence [$region getBoundaries] {
        if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  puts "$joined new cells joined the fences they stand in"
}

# Remove the fences once their cells are placed: the legalizer would keep the clock tree's and the
# repairs' buffers out of them, far from their loads
proc drop_fences {} {
  set block [ord::get_db_block]
  set count [llength [$block getRegions]]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "dropped $count fences"
}

# Find the instances of one master
proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

# Convert microns to database units and back
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Count the violations that the router's report lists
proc router_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# Take the wires of the nets that the report names, so the router routes them anew
proc clear_violating_nets {report} {
  set file [open $report]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $file]]]
  close $file
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "cleared the wires of [$net getName]"
    }
  }
}

# Route in detail, then route the violating nets again from their guides while violations are
# left, and stop if any stay
proc route_in_detail {drc_report} {
  detailed_route -output_drc $drc_report -verbose 1
  for {set round 1} {$round <= $::ROUTE_ROUNDS && [router_violations $drc_report] > 0} {incr round} {
    puts "[router_violations $drc_report] router violations left, routing their nets again"
    clear_violating_nets $drc_report
    detailed_route -output_drc $drc_report -verbose 1
  }
  if {[router_violations $drc_report] > 0} {
    error "[router_violations $drc_report] router violations after detailed routing"
  }
}

# Fix the spare cells where the legalizer put them, so that no later placement moves them
proc hold_spare_cells {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "held $held spare cells in place"
}

# Follow a clock net back through gates and buffers to its port
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" || $pin eq "A"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Read the clock arrival at a pin, midway between early and late, at the session's corner
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
    error "no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}
