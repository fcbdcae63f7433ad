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

# Read the timing views of one corner
proc read_timing {corner} {
  foreach flavor $::VT_FLAVORS {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $::PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach lib [dict get $::ADDITIONAL_LIBS $corner] {
    read_liberty $lib
  }
}

# Bar the excluded cells and set the wire values
proc set_layout_rules {} {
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
  set_dont_use $patterns
  source $::PLATFORM_DIR/setRC.tcl
}

# Limit routing to the level's layers, once the tracks exist
proc set_layers {} {
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# Open the checkpoint of an earlier stage
proc open_stage {name} {
  read_timing $::CORNER
  read_db $::BUILD_DIR/$name.odb
  read_sdc $::env(SDC)
  set_layout_rules
  set_layers
  puts "opened $name: [llength [get_cells *]] cells"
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
