# Top level floorplan

source [file dirname [info script]]/common.tcl

read_physical
read_timing $CORNER
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
read_sdc $::env(SDC)
set_layout_rules
set block [ord::get_db_block]
set db [ord::get_db]

# Round a length down or up to a grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Give each of the top's cells a region: its unit's by name, else that of most cells it is wired to
set scan_map [dict create]
foreach {plain scan} $SCAN_FLOP_MAP {
  foreach flavor {R L SL} {
    dict set scan_map ${plain}_ASAP7_75t_$flavor ${scan}_ASAP7_75t_$flavor
  }
}
set region_modules {}
foreach links $MISS_LINK_MODULES stages $MISS_STAGE_MODULES column {0 1 2} {
  lappend region_modules miss_links_$column $links miss_stages_$column $stages
}
lappend region_modules west $WEST_MODULES rob $ROB_MODULES east $EAST_MODULES north_east $NORTH_EAST_MODULES
proc region_by_name {name} {
  set plain [string map {\\ ""} $name]
  foreach {region modules} $::region_modules {
    foreach module $modules {
      if {[string first $module $plain] == 0 && [string index $plain [string length $module]] in {. [ / $}} {
        return $region
      }
    }
  }
  return free
}
set region_of [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict set region_of $inst [region_by_name [$inst getName]]
  }
}

# Spread the regions over the unnamed logic, through nets of a few pins only. A cell first takes
# the region of most of the cells that it drives, so that logic stands with the registers that
# it feeds and a path between regions crosses once; in a second round, a cell whose loads have no
# region takes that of most of its neighbours.
foreach {round side} {1 loads 2 neighbours} {
  for {set pass 0} {$pass < $REGION_PASSES} {incr pass} {
    set assigned 0
    dict for {inst region} $region_of {
      if {$region ne "free"} {
        continue
      }
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $REGION_NET_PINS} {
          continue
        }
        if {$side eq "loads" && ![$iterm isOutputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$side eq "loads" && ![$other isInputSignal]} {
            continue
          }
          if {[dict exists $region_of $neighbour] && [dict get $region_of $neighbour] ne "free"} {
            dict incr votes [dict get $region_of $neighbour]
          }
        }
      }
      if {[dict size $votes] > 0} {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        dict set region_of $inst $best
        incr assigned
      }
    }
    puts "region round $round, pass $pass: $assigned cells joined the region of their $side"
  }
}

# Sum the area of each region's cells, flops counted as their scan twins
set areas [dict create free 0.0]
foreach {region modules} $region_modules {
  dict set areas $region 0.0
}
dict for {inst region} $region_of {
  set master [$inst getMaster]
  if {[dict exists $scan_map [$master getName]]} {
    set master [$db findMaster [dict get $scan_map [$master getName]]]
  }
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  dict set areas $region [expr {[dict get $areas $region] + $area}]
}
dict for {region area} $areas {
  puts [format "%s logic %.1f um2" $region $area]
}

# Find the lanes and their size
set lanes [instances_of $LANE_MASTER]
set lane_master [$db findMaster $LANE_MASTER]
set lane_width [to_microns [$lane_master getWidth]]
set lane_height [to_microns [$lane_master getHeight]]
puts [format "lane %.3f x %.3f um" $lane_width $lane_height]

# Stack the rows: south channel, bottom row, centre channel, top row, north channel
set bottom_y [snap_down $CHANNEL_WIDTH $LANE_Y_GRID]
set top_y [snap_down [expr {$bottom_y + $lane_height + $CHANNEL_WIDTH}] $LANE_Y_GRID]
set die_height [snap_down [expr {$top_y + $lane_height + $CHANNEL_WIDTH}] $LANE_Y_GRID]
set die_width [snap_down [expr {$DIE_ASPECT * $die_height}] $LANE_X_GRID]

# Give the west and east regions what is left of the width, in proportion to their logic
set row_width [expr {4 * $lane_width + 3 * $CHANNEL_WIDTH}]
set spare [expr {$die_width - $row_width}]
set west_need [expr {[dict get $areas west] / ($REGION_UTILIZATION / 100.0) / $die_height}]
set east_need [expr {([dict get $areas east] + [dict get $areas rob] + [dict get $areas north_east]) / \
  ($REGION_UTILIZATION / 100.0) / $die_height}]
if {$west_need + $east_need > $spare} {
  error [format "the regions need %.1f um of width beside the lanes, and the 2:1 die leaves %.1f" \
    [expr {$west_need + $east_need}] $spare]
}
set west_width [snap_up [expr {$spare * $west_need / ($west_need + $east_need)}] $LANE_X_GRID]

# Place the lanes west to east, 12 um apart at most, the top row mirrored to face the centre channel
set lane_x [list $west_width]
for {set column 1} {$column < 4} {incr column} {
  lappend lane_x [snap_down [expr {[lindex $lane_x end] + $lane_width + $CHANNEL_WIDTH}] $LANE_X_GRID]
}
set east_left [expr {[lindex $lane_x end] + $lane_width}]
set east_width [expr {$die_width - $east_left}]
puts [format "die %.3f x %.3f um, west region %.3f um, east region %.3f um" $die_width $die_height $west_width $east_width]

# Keep the rows off the south and north edges: the rails' via stacks there leave the router no
# room to reach the pins
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $CORE_EDGE_MARGIN $die_width [expr {$die_height - $CORE_EDGE_MARGIN}]]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

# Shift the M4 tracks onto the lanes' own. The lanes' miss pins are on M4, and the rows of lanes
# stand on a grid of two rows, which is no multiple of the M4 pitch. The bottom row's origin and
# the top row's mirrored edge then both sit half a pitch off the platform's tracks.
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_grid getGridPatternX 0] x_origin x_count x_step
lassign [$m4_grid getGridPatternY 0] y_origin y_count y_step
odb::dbTrackGrid_destroy $m4_grid
set m4_offset [expr {([to_dbu $bottom_y] + $y_origin) % $y_step}]
if {([to_dbu [expr {$top_y + $lane_height}]] - $y_origin) % $y_step != $m4_offset} {
  error "the mirrored row's M4 tracks miss the bottom row's"
}
make_tracks M4 -x_offset [to_microns $x_origin] -x_pitch [to_microns $x_step] \
  -y_offset [to_microns $m4_offset] -y_pitch [to_microns $y_step]
puts [format "M4 tracks from %.3f um every %.3f um" [to_microns $m4_offset] [to_microns $y_step]]
set_layers

foreach row_lanes $LANE_ROWS y [list $bottom_y $top_y] orient {R0 MX} {
  foreach name $row_lanes x $lane_x {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "placed %s at %.3f %.3f %s" $name $x $y $orient]
  }
}

# Cut the rows under the lanes and place the taps; channels keep rows for repeaters
tapcell -distance $TAPCELL_DISTANCE \
  -row_min_width $TAP_ROW_MIN_WIDTH \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_ROWS_HALO_X \
  -halo_width_y $MACRO_ROWS_HALO_Y

# Fence the top's units into their regions, the install and miss heads at the north end of the
# east, and the reorder buffer across the east region at the height of the centre channel, where
# the verdict pins are
set heads_height [snap_up [expr {$die_height * [dict get $areas north_east] / \
  ([dict get $areas east] + [dict get $areas rob] + [dict get $areas north_east])}] $LANE_Y_GRID]
set centre [expr {$top_y - $CHANNEL_WIDTH / 2}]
set rob_height [snap_up [expr {[dict get $areas rob] / ($REGION_UTILIZATION / 100.0) / $east_width}] $LANE_Y_GRID]
set rob_low [snap_down [expr {$centre - $rob_height / 2}] $LANE_Y_GRID]
set rob_high [expr {$rob_low + $rob_height}]
set regions [dict create \
  west [list [list 0 0 $west_width $die_height]] \
  rob [list [list $east_left $rob_low $die_width $rob_high]] \
  east [list [list $east_left 0 $die_width $rob_low] [list $east_left $rob_high $die_width [expr {$die_height - $heads_height}]]] \
  north_east [list [list $east_left [expr {$die_height - $heads_height}] $die_width $die_height]]]

# Fence each column's miss receivers in the gap east of it, from the centre channel up and down
# the vertical channels between the lanes, and its merge stages at the head of that gap, each as
# tall as its area needs
set gap_middle [expr {($bottom_y + $lane_height + $top_y) / 2}]
foreach column {0 1 2} {
  set west [expr {[lindex $lane_x $column] + $lane_width + $MACRO_ROWS_HALO_X}]
  set east [expr {[lindex $lane_x [expr {$column + 1}]] - $MACRO_ROWS_HALO_X}]
  set height [snap_up [expr {[dict get $areas miss_links_$column] / ($MISS_STAGE_UTILIZATION / 100.0) / ($east - $west)}] $LANE_Y_GRID]
  dict set regions miss_links_$column [list [list $west [expr {$gap_middle - $height / 2}] $east [expr {$gap_middle + $height / 2}]]]
  set height [snap_up [expr {[dict get $areas miss_stages_$column] / ($MISS_STAGE_UTILIZATION / 100.0) / ($east - $west)}] $LANE_Y_GRID]
  dict set regions miss_stages_$column [list [list $west [expr {$top_y + $lane_height - $height}] $east [expr {$top_y + $lane_height}]]]
}

dict for {region boxes} $regions {
  set fence [odb::dbRegion_create $block $region]
  $fence setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $fence {*}[lmap value $box {to_dbu $value}]
  }
  set group [odb::dbGroup_create $fence $region]
  set members 0
  dict for {inst cell_region} $region_of {
    if {$cell_region eq $region} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "region %s %s: %d cells, %.1f um2" $region $boxes $members [dict get $areas $region]]
}

# Put the clock below the middle of the lane array, in the channel between lanes 1 and 2
set middle [expr {([lindex $lane_x 1] + $lane_width + [lindex $lane_x 2]) / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

# Hold a group of ports to a stretch of one edge, in bit order
proc pin_region {edge first last pattern} {
  set names [lmap port [get_ports $pattern] {get_name $port}]
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $first $last] -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
  puts [format "%s %.1f-%.1f: %d pins of %s" $edge $first $last [llength $names] $pattern]
}

# Descriptors on the west edge, stream 0 above stream 1 around the centre channel
pin_region left [expr {$centre + 1}] [expr {$die_height - $PIN_EDGE_MARGIN}] desc0_*
pin_region left $PIN_EDGE_MARGIN [expr {$centre - 1}] desc1_*

# Verdicts on the east edge, level with the arbiter
pin_region right [expr {$centre - 15}] [expr {$centre + 15}] verdict_*

# Install and miss messages on the north edge over the heads, spilling over the north channel
set heads_span [expr {[llength [get_ports {install_* miss_*}]] * 0.064}]
set heads_first [expr {min($east_left, $die_width - $heads_span) - $PIN_EDGE_MARGIN}]
set heads_middle [expr {($heads_first + $die_width - $PIN_EDGE_MARGIN) / 2}]
pin_region top $heads_first $heads_middle install_*
pin_region top $heads_middle [expr {$die_width - $PIN_EDGE_MARGIN}] miss_*

# Ring in and out, and the resets, on the south edge under the regions
pin_region bottom $PIN_EDGE_MARGIN [expr {$west_width - $PIN_EDGE_MARGIN}] {ring_clk ring_rst_n ring_in_*}
pin_region bottom [expr {$middle + 2}] [expr {$middle + 6}] rst_n
pin_region bottom $east_left [expr {$die_width - $PIN_EDGE_MARGIN}] ring_out_*

# Each lane's scan ports below its column, for straight M7 runs over the lanes
set scan_low 1e9
set scan_high -1e9
set lane_chains 0
foreach mterm [$lane_master getMTerms] {
  if {[string match scan_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set scan_low [expr {min($scan_low, [to_microns [$box xMin]])}]
    set scan_high [expr {max($scan_high, [to_microns [$box xMax]])}]
  }
  if {[string match {scan_in*} [$mterm getName]]} {
    incr lane_chains
  }
}
set top_chains [expr {[llength [get_ports {scan_in*}]] - [llength $lanes] * $lane_chains}]
foreach name [concat {*}$LANE_ROWS] {
  set lane [string range $name [string length u_lane] end]
  set x [lindex $lane_x [expr {$lane % 4}]]
  set first [expr {$top_chains + $lane_chains * $lane}]
  set names {}
  for {set bit $first} {$bit < $first + $lane_chains} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set offset [expr {$lane < 4 ? -4.0 : 4.0}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$x + $scan_low + $offset - 4}] [expr {$x + $scan_high + $offset + 4}]] \
    -pin_names $names
  puts "scan $first to [expr {$first + $lane_chains - 1}] of $name under its column"
}

# The top's own chains and scan_en, half under the west region and half under the east
set west_scan {scan_en}
set east_scan {}
for {set bit 0} {$bit < $top_chains} {incr bit} {
  if {$bit < $top_chains / 2} {
    lappend west_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
  } else {
    lappend east_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $PIN_EDGE_MARGIN [expr {$west_width - $PIN_EDGE_MARGIN}]] -pin_names $west_scan
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $east_left [expr {$die_width - $PIN_EDGE_MARGIN}]] -pin_names $east_scan

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V

report_design_area
save_stage 1_floorplan
