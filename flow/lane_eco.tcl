# Exact-sequence reset rule on the routed lane

source [file dirname [info script]]/common.tcl

# Open the routed lane of release 1.1
read_timing $CORNER
read_db $::env(ECO_START)
read_sdc $::env(SDC)
set_layout_rules
set_layers
set block [ord::get_db_block]
set reports $BUILD_DIR/reports
file mkdir $reports
puts "opened $::env(ECO_START): [llength [$block getInsts]] instances"

# Index the registers by their RTL names, without the escapes and the suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base]} {
    dict set registers $base $inst
  }
}

# Take the complement output of a register; every flop of the lane is a scan flop with QN alone
proc register_output {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start database"
  }
  set iterm [[dict get $::registers $name] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "register $name has no connected QN"
  }
  return [$iterm getNet]
}

proc register_bits {base first last} {
  set nets {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend nets [register_output "$base\[$bit\]"]
  }
  return $nets
}

# Read the generated cell list once
set excluded {}
set list_file [open $::env(DONT_USE) r]
foreach line [split [read $list_file] "\n"] {
  set pattern [string trim $line]
  if {$pattern ne "" && ![string match "#*" $pattern]} {
    lappend excluded $pattern
  }
}
close $list_file

# Add one cell of the edit: type, name, and its pins with dbNet objects or the names of new nets
set eco_cells {}
set eco_nets [dict create]
set changed_nets [dict create]
proc eco_net {name} {
  if {![dict exists $::eco_nets $name]} {
    dict set ::eco_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::eco_nets $name]
}

proc eco_cell {type name pins} {
  set master_name ${type}_ASAP7_75t_$::ECO_FLAVOR
  foreach pattern $::excluded {
    if {[string match $pattern $master_name]} {
      error "$master_name is excluded by the cell list ($pattern)"
    }
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    if {[string match eco_* $net]} {
      set net [eco_net $net]
    } else {
      dict set ::changed_nets [$net getName] $net
    }
    $iterm connect $net
  }
  lappend ::eco_cells $inst
  return $inst
}

# Build an AND tree of four-input gates; the last gate is given as its own type
proc all_ones {name nets last_type} {
  set level 0
  while {[llength $nets] > 4 || $level == 0} {
    set outputs {}
    set index 0
    for {set first 0} {$first < [llength $nets]} {incr first 4} {
      set group [lrange $nets $first [expr {$first + 3}]]
      set output eco_${name}_${level}_$index
      set pins {}
      foreach pin {A B C D} net $group {
        if {$net ne ""} {
          lappend pins $pin $net
        }
      }
      eco_cell [dict get {1 BUFx2 2 AND2x2 3 AND3x1 4 AND4x1} [llength $group]] eco_${name}_and_${level}_$index [concat $pins [list Y $output]]
      lappend outputs $output
      incr index
    }
    set nets $outputs
    incr level
  }
  set output eco_$name
  set pins {}
  foreach pin {A B C D} net $nets {
    if {$net ne ""} {
      lappend pins $pin $net
    }
  }
  eco_cell $last_type eco_${name}_last [concat $pins [list Y $output]]
  return $output
}

# A load that only carries scan data, directly or through buffers, stays on the register
proc scan_load {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI"} {
    return 1
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && ![scan_load $load]} {
      return 0
    }
  }
  return 1
}

# Move the register's functional loads to a new gate that mixes in the force term; scan data and
# the edit's own gates keep reading the register. The gate's pins name the register's net as
# "register".
proc intercept {register_net type pins name} {
  set moved {}
  foreach iterm [$register_net getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $::eco_cells [$iterm getInst]] >= 0} {
      continue
    }
    set scan [scan_load $iterm]
    if {!$scan && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      error "[[$iterm getInst] getName] on [$register_net getName] carries scan and functional data"
    }
    if {!$scan} {
      lappend moved $iterm
    }
  }
  if {[llength $moved] == 0} {
    error "[$register_net getName] has no functional load to move"
  }
  set output [eco_net eco_$name]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  set gate_pins [lmap item $pins {expr {$item eq "register" ? $register_net : $item}}]
  eco_cell $type eco_${name}_gate [concat $gate_pins [list Y eco_$name]]
  puts [format "%-24s %2d loads moved from %s" eco_$name [llength $moved] [$register_net getName]]
}

# Open incremental global routing before the netlist changes
remove_fillers
global_route -start_incremental

# Read the loop's second-cycle registers. Each QN is the complement, so a zero difference reads
# as all ones.
set sequence_nets [register_bits $ECO_DIFFERENCES {*}$ECO_SEQUENCE_BITS]
set acknowledgment_nets [register_bits $ECO_DIFFERENCES {*}$ECO_ACKNOWLEDGMENT_BITS]
set state_nets [register_bits $ECO_RECORD {*}$ECO_STATE_BITS]
set orig_net [register_output "$ECO_RECORD\[$ECO_ORIG_BIT\]"]
set direction_net [register_output $ECO_DIRECTION]
set ack_net [register_output "$ECO_CONTROL\[[dict get $ECO_CONTROL_BITS ack]\]"]
set rst_net [register_output "$ECO_CONTROL\[[dict get $ECO_CONTROL_BITS rst]\]"]

# Detect an exact sequence and an exact acknowledgment
set sequence_exact [all_ones sequence_exact $sequence_nets AND2x2]
set acknowledgment_inexact [all_ones acknowledgment_inexact $acknowledgment_nets NAND2x1]

# Find the responder's packet in SYN_SENT (state 1), whose own sequence is unknown
eco_cell NAND3x1 eco_upper_state_gate [list A [lindex $state_nets 1] B [lindex $state_nets 2] C [lindex $state_nets 3] Y eco_upper_state_set]
eco_cell NOR2x1 eco_syn_sent_gate [list A [lindex $state_nets 0] B eco_upper_state_set Y eco_syn_sent]
eco_cell XOR2x2 eco_responder_gate [list A $direction_net B $orig_net Y eco_responder]
eco_cell AND2x2 eco_own_unknown_gate [list A eco_syn_sent B eco_responder Y eco_own_unknown]
eco_cell NAND2x1 eco_own_known_gate [list A eco_syn_sent B eco_responder Y eco_own_known]

# Accept a reset at the exact sequence, or in SYN_SENT from the responder with the SYN's exact
# acknowledgment
eco_cell NOR2x1 eco_syn_acknowledged_gate [list A $ack_net B $acknowledgment_inexact Y eco_syn_acknowledged]
eco_cell AO22x1 eco_reset_ok_gate [list A1 eco_own_unknown A2 eco_syn_acknowledged B1 eco_own_known B2 $sequence_exact Y eco_reset_ok]
eco_cell NOR2x1 eco_force_gate [list A $rst_net B eco_reset_ok Y eco_force]
eco_cell OR2x2 eco_force_inverse_gate [list A $rst_net B eco_reset_ok Y eco_force_n]

# Make a reset that fails the rule fail the window check instead. With the force term high, the
# rules see a sequence difference whose bit 30 differs from its sign (outside every window), an
# acknowledgment difference of 0x0000xxx1 (above 0), and the ACK flag set where the sender is the
# responder in SYN_SENT. The sequence rule then fails wherever the sender's sequence is known, and
# the acknowledgment rule where it is not. These registers feed the window rules alone, and an RST
# ignores the ACK flag in its class, so nothing else changes. The sign bit itself is left alone,
# because it drives every bit of the magnitude and has the least slack of the difference.
eco_cell INVx1 eco_sequence_sign_gate [list A [lindex $sequence_nets 31] Y eco_sequence_sign]
intercept [lindex $sequence_nets 30] AO22x1 {A1 eco_force A2 eco_sequence_sign B1 eco_force_n B2 register} sequence_high
intercept [lindex $acknowledgment_nets 31] OR2x2 {A register B eco_force} acknowledgment_sign
intercept [lindex $acknowledgment_nets 0] AND2x2 {A register B eco_force_n} acknowledgment_low

# Set the ACK flag for a responder's RST in SYN_SENT, which the SYN's acknowledgment must pass.
# A flag that is already set stays so, and every other packet keeps its own.
intercept $ack_net OA21x2 [list A1 $rst_net A2 eco_own_known B register] ack_flag
puts "edit: [llength $eco_cells] cells, [dict size $eco_nets] new nets, [dict size $changed_nets] nets changed"

# Place each new cell at the mean of the cells it connects to, inputs first
set placed [dict create]
foreach inst $eco_cells {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ([lsearch -exact $eco_cells $neighbour] >= 0 && ![dict exists $placed $neighbour])} {
        continue
      }
      set box [$neighbour getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "[$inst getName] joins no placed cell"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  dict set placed $inst 1
}

# Legalize the new cells alone: every 1.1 cell is locked, and must keep its place
set held [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] < 0} {
    dict set held $inst [list [$inst getPlacementStatus] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {inst start} $held {
  lassign $start status location
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} {
    error "[$inst getName] moved from $location to [$inst getLocation]"
  }
}
check_placement
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts [format "%-32s %-20s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [to_microns $x] [to_microns $y]]
}

# Route the new nets and the registers' nets afresh
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
for {set round 1} {$round <= $ECO_ROUTE_ROUNDS && [router_violations $drc_report] > 0} {incr round} {
  puts "[router_violations $drc_report] router violations left, routing their nets again"
  clear_violating_nets $drc_report
  detailed_route -output_drc $drc_report -verbose 1
}
if {[router_violations $drc_report] > 0} {
  error "[router_violations $drc_report] router violations after the ECO route"
}
set antenna_violations [check_antennas -report_file $reports/eco_antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after the ECO route"
}

# Fill the rows again, and join the new cells to the supplies
filler_placement $FILL_CELLS
global_connect
check_placement

# Write the ECO'd lane
save_stage 12_eco
write_def $BUILD_DIR/final.def
write_verilog $BUILD_DIR/final.v
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $BUILD_DIR/final.spef
puts "wrote final.def, final.v and final.spef"
