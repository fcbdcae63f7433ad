# Challenge verdict by spare cells on the routed lane

source [file dirname [info script]]/common.tcl

# Open the routed lane that the base layout's sign-off judges
read_timing $CORNER
read_db $::env(ECO_START)
read_sdc $::env(SDC)
set_layout_rules
set_layers
set block [ord::get_db_block]
set reports $BUILD_DIR/reports
file mkdir $reports
set log [open $reports/eco_plan.txt w]
proc note {text} {
  puts $text
  puts $::log $text
}
note "ECO on $::env(ECO_START): [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Keep every cell's master, place and status, which the ECO must leave as they are
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find a register by its RTL name. Synthesis keeps each register in its own polarity, so QN
# carries the complement of the RTL bit.
proc register {name} {
  set inst [$::block findInst "$name\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "no register $name in the start database"
  }
  set master [[$inst getMaster] getName]
  if {![string match $::ECO_FLOP_MASTERS $master]} {
    error "register $name is a $master, not a flop with QN alone"
  }
  return $inst
}

proc complement_net {name} {
  set inst [register $name]
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name has no connected QN"
  }
  lassign [location $inst] x y
  note [format "  %-30s QN net %-10s %2d loads, register at (%.2f, %.2f)" $name [$net getName] \
    [expr {[llength [$net getITerms]] - 1}] $x $y]
  return $net
}

# Find the nets of the terms
note "terms, each the QN of its register"
set hit_n [complement_net $ECO_HIT]
set syn_n [complement_net "$ECO_CONTROL\[[dict get $ECO_CONTROL_BITS syn]\]"]
set rst_n [complement_net "$ECO_CONTROL\[[dict get $ECO_CONTROL_BITS rst]\]"]
set state_n {}
foreach bit $ECO_STATE_BITS {
  lappend state_n [complement_net "$ECO_RECORD\[$bit\]"]
}
set verdict [register "$ECO_VERDICT\[$ECO_RESULT_BIT\]"]
set verdict_d [$verdict findITerm D]
set result_net [$verdict_d getNet]
set driver ""
foreach iterm [$result_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq ""} {
  error "the D net of $ECO_VERDICT\[$ECO_RESULT_BIT\] has no driver"
}
lassign [location $verdict] verdict_x verdict_y
note [format "  %-30s D net %-10s driven by %s (%s), register at (%.2f, %.2f)" "$ECO_VERDICT\[$ECO_RESULT_BIT\]" \
  [$result_net getName] [$driver getName] [[$driver getMaster] getName] $verdict_x $verdict_y]

# Group the spare cells by cluster and kind, as the spare stage names them
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> cluster kind number]} {
    dict lappend clusters $cluster [list $kind $inst]
  }
}
if {[dict size $clusters] == 0} {
  error "no spare clusters in the start database"
}

# A spare is free when its output is open and every input is on a tie cell's net
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

# Take the cluster nearest the term registers and the verdict register that has a free cell of
# every kind the edit needs
set kinds {nor2x1 xnor2x1 and2x2 or2x2 nand2x1 invx1 oai21x1}
set registers [list [register $ECO_HIT] $verdict]
foreach bit [dict values $ECO_CONTROL_BITS] {
  lappend registers [register "$ECO_CONTROL\[$bit\]"]
}
foreach bit $ECO_STATE_BITS {
  lappend registers [register "$ECO_RECORD\[$bit\]"]
}
set best ""
set ranking {}
note "clusters by distance to the [llength $registers] registers (sum of x plus y, um)"
foreach cluster [lsort [dict keys $clusters]] {
  set cells [dict get $clusters $cluster]
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign [location [lindex $cell 1]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  set distance 0.0
  foreach inst $registers {
    lassign [location $inst] x y
    set distance [expr {$distance + abs($x - $centre_x) + abs($y - $centre_y)}]
  }
  set free {}
  foreach cell $cells {
    lassign $cell kind inst
    if {[free_spare $inst] && ![dict exists $free $kind]} {
      dict set free $kind $inst
    }
  }
  set complete 1
  foreach kind $kinds {
    if {![dict exists $free $kind]} {
      set complete 0
    }
  }
  lappend ranking [list $distance $cluster $centre_x $centre_y $complete $free]
}
set shown 0
foreach entry [lsort -real -index 0 $ranking] {
  lassign $entry distance cluster centre_x centre_y complete free
  if {[incr shown] <= 4} {
    note [format "  %-10s at (%6.2f, %6.2f) %7.1f um%s" $cluster $centre_x $centre_y $distance \
      [expr {$complete ? "" : ", lacks a free cell of a needed kind"}]]
  }
  if {$best eq "" && $complete} {
    set best $cluster
    set spares $free
  }
}
if {$best eq ""} {
  error "no cluster has a free cell of every kind in $kinds"
}
note "using $best"

# Open incremental global routing before the netlist changes
global_route -start_incremental

# Keep the nets that the edit changes, and the spares that it uses
set changed_nets [dict create]
set used {}
proc mark_changed {net} {
  dict set ::changed_nets [$net getName] $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  mark_changed $net
  return $net
}

# Take a spare: cut its inputs from the tie nets, and connect its pins
proc use_spare {kind pins} {
  set inst [dict get $::spares $kind]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      mark_changed $tie
      set held [$tie isDoNotTouch]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch $held
    }
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    mark_changed $net
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] pin [[$iterm getMTerm] getName] is left open"
    }
  }
  $inst setDoNotTouch 1
  lassign [location $inst] x y
  note [format "  %-22s %-20s at (%.2f, %.2f): %s" [$inst getName] [[$inst getMaster] getName] $x $y \
    [join [lmap {pin net} $pins {format "%s=%s" $pin [$net getName]}] " "]]
  lappend ::used $inst
}

# Decode the synchronized states 3 to 6 from the complements of state bits 0 to 3: s2 XOR (s1 AND
# s0), with s3 low. A SYN or SYN-ACK is SYN without RST, and only a hit has a state.
note "edit"
lassign $state_n state0_n state1_n state2_n state3_n
set state_low [new_net eco_state_low]
set state_middle [new_net eco_state_middle]
set no_reset [new_net eco_no_reset]
set no_syn_hit [new_net eco_no_syn_hit]
set no_challenge_state [new_net eco_no_challenge_state]
set result_old_n [new_net eco_result_old_n]
set result_new [new_net eco_result]
use_spare nor2x1 [list A $state0_n B $state1_n Y $state_low]
use_spare xnor2x1 [list A $state2_n B $state_low Y $state_middle]
use_spare and2x2 [list A $rst_n B $state3_n Y $no_reset]
use_spare or2x2 [list A $syn_n B $hit_n Y $no_syn_hit]
use_spare nand2x1 [list A $state_middle B $no_reset Y $no_challenge_state]

# Set result bit 0 for a challenge: result = old OR (syn AND hit AND state 3 to 6 AND no rst)
use_spare invx1 [list A $result_net Y $result_old_n]
use_spare oai21x1 [list A1 $no_challenge_state A2 $no_syn_hit B $result_old_n Y $result_new]
$verdict_d disconnect
$verdict_d connect $result_new
mark_changed $result_net
note "edit: [llength $used] spare cells, [dict size $changed_nets] nets changed"

# Route the changed nets anew, and hold every other net's wires where they are
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $changed_nets [$net getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
note "held the wires of $held nets"
set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
for {set round 1} {$round <= $ECO_ROUTE_ROUNDS && [router_violations $drc_report] > 0} {incr round} {
  note "round $round: [router_violations $drc_report] router violations left"
  set file [open $drc_report]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $file]]]
  close $file
  foreach name $names {
    set name [string range $name 4 end]
    if {![dict exists $changed_nets $name]} {
      error "a router violation involves $name, which the ECO does not change"
    }
  }
  clear_violating_nets $drc_report
  detailed_route -output_drc $drc_report -verbose 1
}
if {[router_violations $drc_report] > 0} {
  error "[router_violations $drc_report] router violations after the ECO route"
}
note "routed with no violation"
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
set antenna_violations [check_antennas -report_file $reports/eco_antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after the ECO route"
}

# Check that no cell was added, removed, resized, moved or turned
set cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "the ECO added $name"
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $start_cells $name]} {
    error "$name changed from [dict get $start_cells $name] to $now"
  }
  dict set cells $name 1
}
if {[dict size $cells] != [dict size $start_cells]} {
  error "the ECO removed [expr {[dict size $start_cells] - [dict size $cells]}] cells"
}
note "cells: [dict size $cells], none added, removed, resized or moved"

# List the changed nets for the layer comparison
set nets_file [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $nets_file $name
}
close $nets_file
set cells_file [open $reports/eco_cells.txt w]
foreach inst [lsort -command compare_inst_names $used] {
  puts $cells_file [$inst getName]
}
close $cells_file
close $log

# Write the ECO'd lane: database, DEF and netlist before extraction, which drops the router's patches
save_stage 13_eco
write_def $BUILD_DIR/final.def
write_verilog $BUILD_DIR/final.v
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $BUILD_DIR/final.spef
puts "wrote final.def, final.v and final.spef"
