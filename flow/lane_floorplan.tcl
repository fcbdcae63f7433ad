# Lane floorplan

source [file dirname [info script]]/common.tcl

read_physical
read_timing $CORNER
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
read_sdc $::env(SDC)
set_layout_rules
set block [ord::get_db_block]
set db [ord::get_db]

# Sum the area that the core must hold, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set scan_map [dict create]
foreach {plain scan} $SCAN_FLOP_MAP {
  foreach flavor {R L SL} {
    dict set scan_map ${plain}_ASAP7_75t_$flavor ${scan}_ASAP7_75t_$flavor
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $scan_map [$master getName]]} {
    set twin [$db findMaster [dict get $scan_map [$master getName]]]
    set area [expr {[to_microns [$twin getWidth]] * [to_microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]

# Keep the outline of the frozen floorplan, on whole sites and rows, and report the utilization
# that it gives
foreach lib [$db getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]
lassign $LANE_OUTLINE sites rows
set lane_width [expr {$sites * $site_width}]
set lane_height [expr {$rows * $row_height + 2 * $CORE_EDGE_MARGIN}]
puts [format "lane outline %.3f x %.3f um, %d rows of %d sites, %.1f%% utilization before scan and spares" \
  $lane_width $lane_height $rows $sites [expr {100.0 * ($cell_area + $macro_area) / ($sites * $site_width * $rows * $row_height)}]]

# Make the rows over the whole width, so that pins sit on the lane boundary, and keep them off
# the pin edges: the rails' via stacks there leave the router no room to reach the pins
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list 0 $CORE_EDGE_MARGIN $lane_width [expr {$lane_height - $CORE_EDGE_MARGIN}]]
source $PLATFORM_DIR/openRoad/make_tracks.tcl
set_layers

# Stack the SRAMs in two columns against the west edge, pin edges east
set macros [instances_of $MACRO_MASTER]
if {[llength $macros] != 4} {
  error "expected 4 $MACRO_MASTER instances, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [to_microns [$macro_master getWidth]]
set macro_height [to_microns [$macro_master getHeight]]
set stack_height [expr {2 * $macro_height + $MACRO_STACK_SPACE_Y}]

# Centre the stack on a grid of whole rows and M4 tracks, so that the SRAMs' M4 pins lie on tracks
set stack_bottom [expr {round(($lane_height - $stack_height) / 2 / $MACRO_Y_GRID) * $MACRO_Y_GRID}]

set right_column [expr {$macro_width + $MACRO_STACK_GAP}]
set stack_right [expr {$right_column + $macro_width}]

# Way 0 (A, B) above way 1 (C, D); the first of each pair nearer the logic. The upper SRAMs stand
# a few tracks clear of the lower ones, whose edge is too near their lowest pin.
set upper [expr {$stack_bottom + $macro_height + $MACRO_STACK_SPACE_Y}]
set places [list \
  [list $right_column $upper] \
  [list 0 $upper] \
  [list $right_column $stack_bottom] \
  [list 0 $stack_bottom]]
foreach macro $macros place $places {
  place_macro -macro_name [$macro getName] -location $place -orientation MY -exact
  $macro setPlacementStatus FIRM
  puts "placed [$macro getName] at $place MY"
}

# Cut the rows around the stack and place the taps; the gap between the columns
# keeps no rows, because the left column's pins route through it
tapcell -distance $TAPCELL_DISTANCE \
  -row_min_width $TAP_ROW_MIN_WIDTH \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_ROWS_HALO_X \
  -halo_width_y $MACRO_ROWS_HALO_Y

# Keep room east of the stack for the SRAM inputs' hold buffers, clear of the row-end caps
set keepout_left [expr {$stack_right + $MACRO_ROWS_HALO_X + 1.08}]
set keepout [list $keepout_left $stack_bottom \
  [expr {$keepout_left + $MACRO_PIN_KEEPOUT}] [expr {$stack_bottom + $stack_height}]]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    continue
  }
  set box [$inst getBBox]
  if {[to_microns [$box xMax]] > [lindex $keepout 0] && [to_microns [$box xMin]] < [lindex $keepout 2] &&
      [to_microns [$box yMax]] > [lindex $keepout 1] && [to_microns [$box yMin]] < [lindex $keepout 3]} {
    error "fixed cell [$inst getName] lies in the keep-out $keepout"
  }
}
create_blockage -region $keepout -max_density $MACRO_PIN_KEEPOUT_DENSITY

# Put the clock at the middle of the inner (north) edge
set middle [expr {$lane_width / 2}]
place_pin -pin_name clk -layer $IO_PLACER_V -location [list $middle $lane_height] -force_to_die_boundary

# Share an edge stretch among pin groups in proportion to their widths, with two spare slots each
proc spread_groups {edge first last groups} {
  set total 0
  foreach group $groups {
    incr total [expr {[llength [get_ports $group]] + 2}]
  }
  set position $first
  foreach group $groups {
    set ports [get_ports $group]
    set span [expr {($last - $first) * ([llength $ports] + 2) / double($total)}]
    set names [lmap port $ports {get_name $port}]
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $position [expr {$position + $span}]] \
      -pin_names $names
    set_io_pin_constraint -group -order -pin_names $names
    puts [format "%s %.1f-%.1f: %d pins of %s" $edge $position [expr {$position + $span}] [llength $ports] $group]
    set position [expr {$position + $span}]
  }
}

# Inner edge: stream 0 west of the clock, install and miss beats east of it
set inner_first $PIN_EDGE_MARGIN
set inner_last [expr {$lane_width - $PIN_EDGE_MARGIN}]
spread_groups top $inner_first [expr {$middle - 1.0}] {dsp0_data* {dsp_take0 dsp_credit}}
spread_groups top [expr {$middle - 1.0}] [expr {$middle + 1.0}] {{rst_n lane_id*}}
spread_groups top [expr {$middle + 1.0}] $inner_last {install_*}

# Put the miss beats on the east edge at its inner end, facing the gap where the top receives the
# column's misses. On the inner edge their turn into the gap crowded the centre channel's corner.
set east_last [expr {$lane_height - $PIN_EDGE_MARGIN}]
spread_groups right [expr {$east_last - $MISS_PIN_SPAN}] $east_last {miss_*}

# Outer edge: ring from the west neighbour, stream 1, test and ring clocks, verdicts, ring to the east
set outer_first $PIN_EDGE_MARGIN
set outer_last [expr {$lane_width - $PIN_EDGE_MARGIN}]
spread_groups bottom $outer_first $outer_last \
  {ring_in_* dsp1_data* dsp_take1 {ring_clk ring_rst_n scan_en} scan_in* scan_out* vrd_* ring_out_*}

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V

# Report what the floorplan holds
report_design_area
save_stage 1_floorplan
