# Top clock tree

source [file dirname [info script]]/common.tcl

open_stage 7_detail_place
set block [ord::get_db_block]

# Take the lanes' clk pins off the clock net, so that the tree builder leaves them to the trunk
set clock_net [[$block findBTerm clk] getNet]
set lane_pins {}
foreach lane [instances_of $LANE_MASTER] {
  set pin [$lane findITerm clk]
  lappend lane_pins $pin
  $pin disconnect
}
puts "took [llength $lane_pins] lane clk pins off the tree"

# Place one buffer of the trunk, centred on a point, and give it an output net
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::TRUNK_BUFFER]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] [expr {[to_dbu $y] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Find the columns of lane clk pins, one pin below the centre channel and one above it
set columns [dict create]
foreach pin $lane_pins {
  lassign [$pin getAvgXY] found x y
  dict lappend columns $x [list $pin $y]
}
set column_keys [lsort -integer [dict keys $columns]]
if {[llength $column_keys] != 4} {
  error "expected the lanes' clk pins in 4 columns, found [llength $column_keys]"
}
set first_column [dict get $columns [lindex $column_keys 0]]
set centre_y [to_microns [expr {([lindex $first_column 0 1] + [lindex $first_column 1 1]) / 2}]]
set column_x [lmap key $column_keys {to_microns $key}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set root_x [expr {($west_x + $east_x) / 2}]

# Feed the centre of the die from a buffer at the clk port, up the channel between the middle
# columns. There the top's registers get their root, so that their tree reaches the far ends of
# the regions from the middle rather than from the south edge.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set register_sinks [$clock_net getITerms]
set feed [trunk_buffer clock_trunk_port $port_x $TRUNK_PORT_Y $clock_net]
set register_net [trunk_buffer clock_registers_root [expr {$root_x - $TRUNK_ROOT_SPACING}] $centre_y $feed]
foreach sink $register_sinks {
  $sink connect $register_net
}
detailed_placement
set_dont_touch [get_cells {clock_trunk_port clock_registers_root}]
set_dont_touch [get_nets [$feed getName]]

# Build the tree of the top's own registers below their root, and the ring clock's with the
# lanes' ring_clk pins
drop_fences
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -max_skew $CTS_MAX_SKEW
unset_dont_touch [get_cells {clock_trunk_port clock_registers_root}]
unset_dont_touch [get_nets [$feed getName]]

# Run the trunk from the centre west and east in equal halves: a root, two branches, and a
# buffer at each column that drives the clk pins of the lanes below and above it
set root [trunk_buffer clock_trunk_root [expr {$root_x + $TRUNK_ROOT_SPACING}] $centre_y $feed]
set branches [list [trunk_buffer clock_trunk_west $west_x $centre_y $root] [trunk_buffer clock_trunk_east $east_x $centre_y $root]]
foreach key $column_keys x $column_x column {0 1 2 3} {
  set leaf [trunk_buffer clock_trunk_column_$column $x $centre_y [lindex $branches [expr {$column / 2}]]]
  foreach entry [dict get $columns $key] {
    [lindex $entry 0] connect $leaf
  }
}
puts [format "trunk: port %.1f, root %.1f, branches %.1f and %.1f, columns %s, along y %.2f um" \
  $port_x $root_x $west_x $east_x [join [lmap x $column_x {format %.1f $x}] " "] $centre_y]
detailed_placement

# Compare the top's registers with the lanes': the trunk to each clk pin and the lane's own tree
proc latencies {} {
  set trunk {}
  foreach lane [instances_of $::LANE_MASTER] {
    lappend trunk [clock_arrival [$lane getName]/clk]
  }
  set trunk_mean [expr {[tcl::mathop::+ {*}$trunk] / [llength $trunk]}]
  set trunk_spread [expr {[tcl::mathfunc::max {*}$trunk] - [tcl::mathfunc::min {*}$trunk]}]
  return [list [mean_clock_arrival clk] [expr {$trunk_mean + $::lane_latency}] $trunk_mean $trunk_spread]
}
set latency_file [open $LANE_DIR/ct_lane_${CORNER}_clock.txt r]
set lane_latency [lindex [read $latency_file] 1]
close $latency_file

time_built_tree estimate_parasitics -placement
lassign [latencies] top lanes trunk spread
puts [format "before balancing: top registers %.1f ps, lane registers %.1f ps (trunk %.1f, spread %.1f)" $top $lanes $trunk $spread]

# Balance the two with a chain of buffers ahead of the root of the side that starts earlier,
# the top's registers leading by a few picoseconds: data between the levels then meets hold
# without padding, since each lane takes its inputs, and launches its outputs, no earlier than
# its mean clock. Stop where one more buffer would leave them further from that aim.
if {$lanes - $top > $BALANCE_LEAD} {
  set head clock_registers_root/A
  set side_sign -1
} else {
  set head clock_trunk_root/A
  set side_sign 1
}
set gap [expr {$side_sign * ($top - $lanes + $BALANCE_LEAD)}]
set step 0.0
for {set added 0} {$gap > $BALANCE_TOLERANCE && $gap > $step / 2} {incr added} {
  if {$added == $BALANCE_LIMIT} {
    error [format "the top's registers and the lanes' stay %.1f ps from their aim after %d buffers" $gap $added]
  }
  set location [lmap value [[$block findInst [lindex [split $head /] 0]] getLocation] {to_microns $value}]
  set delay [insert_buffer -buffer_cell $DELAY_BUFFER -load_pins [list $head] -location $location \
    -buffer_name clock_delay_$added -net_name clock_delay_$added]
  set head [get_full_name $delay]/A
  estimate_parasitics -placement
  lassign [latencies] top lanes trunk spread
  set new_gap [expr {$side_sign * ($top - $lanes + $BALANCE_LEAD)}]
  set step [expr {$gap - $new_gap}]
  set gap $new_gap
}
puts [format "balanced with %d buffers: top registers %.1f ps, lane registers %.1f ps (trunk %.1f, spread %.1f)" \
  $added $top $lanes $trunk $spread]

# Legalize the delay chain, and keep the repairs off the trunk and the chain
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|delay|registers)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Report the trees
estimate_parasitics -placement
lassign [latencies] top lanes trunk spread
puts [format "top registers %.1f ps, lane registers %.1f ps, trunk %.1f ps to the lanes, spread %.1f ps" $top $lanes $trunk $spread]
report_clock_latency
report_clock_skew

save_stage 8_clock_tree
