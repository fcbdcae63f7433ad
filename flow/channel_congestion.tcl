# Channel use after global routing

source [file dirname [info script]]/common.tcl

open_stage 7_detail_place
set block [ord::get_db_block]
set reports $BUILD_DIR/reports
file mkdir $reports

# Route globally and keep the guides
set guides $BUILD_DIR/7_detail_place.guide
global_route -guide_file $guides -congestion_report_file $reports/congestion.rpt -allow_congestion

# Find the channels from the lane positions
set lane_boxes [dict create]
foreach name [concat {*}$LANE_ROWS] {
  set box [[$block findInst $name] getBBox]
  dict set lane_boxes $name [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}
set bottom [dict get $lane_boxes [lindex $LANE_ROWS 0 0]]
set top [dict get $lane_boxes [lindex $LANE_ROWS 1 0]]
set east_end [lindex [dict get $lane_boxes [lindex $LANE_ROWS 0 end]] 2]
set west_end [lindex $bottom 0]
set die_height [to_microns [[$block getDieArea] yMax]]
set channels [list \
  south horizontal [list $west_end 0 $east_end [lindex $bottom 1]] \
  centre horizontal [list $west_end [lindex $bottom 3] $east_end [lindex $top 1]] \
  north horizontal [list $west_end [lindex $top 3] $east_end $die_height]]
foreach row_lanes $LANE_ROWS row_name {bottom top} {
  for {set column 1} {$column < [llength $row_lanes]} {incr column} {
    set west [dict get $lane_boxes [lindex $row_lanes [expr {$column - 1}]]]
    set east [dict get $lane_boxes [lindex $row_lanes $column]]
    lappend channels "${row_name}_$column" vertical [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
  }
}

# Read the guides: boxes of each net, layer and stretch of global-routing cells
set boxes {}
set net ""
set guide_file [open $guides r]
foreach line [split [read $guide_file] "\n"] {
  if {[llength $line] == 5 && [string is integer [lindex $line 0]]} {
    lassign $line x1 y1 x2 y2 layer
    lappend boxes [list [to_microns $x1] [to_microns $y1] [to_microns $x2] [to_microns $y2] $layer $net]
  } elseif {[llength $line] == 1 && $line ni {( )}} {
    set net $line
  }
}
close $guide_file
puts "read [llength $boxes] guide boxes"

# Count the nets across cuts through each channel, against its tracks on the layers along it
set tech [[ord::get_db] getTech]
set report [open $reports/channel_congestion.txt w]
puts $report [format "%-10s %-10s %8s %8s %8s %7s" channel direction width_um nets tracks use_pct]
foreach {name direction box} $channels {
  lassign $box left low right high
  set along [expr {$direction eq "horizontal" ? "HORIZONTAL" : "VERTICAL"}]
  set tracks 0
  set layers {}
  for {set level 2} {$level <= [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {[$layer getDirection] eq $along} {
      lappend layers [$layer getName]
      set width [expr {$direction eq "horizontal" ? $high - $low : $right - $left}]
      incr tracks [expr {int($width / [to_microns [$layer getPitch]])}]
    }
  }
  set worst 0
  set cut_count 20
  for {set cut 1} {$cut < $cut_count} {incr cut} {
    set crossing [dict create]
    if {$direction eq "horizontal"} {
      set position [expr {$left + ($right - $left) * $cut / double($cut_count)}]
      foreach guide $boxes {
        lassign $guide x1 y1 x2 y2 layer net
        if {$layer in $layers && $x1 <= $position && $x2 >= $position && $y1 >= $low - 0.01 && $y2 <= $high + 0.01} {
          dict set crossing $net 1
        }
      }
    } else {
      set position [expr {$low + ($high - $low) * $cut / double($cut_count)}]
      foreach guide $boxes {
        lassign $guide x1 y1 x2 y2 layer net
        if {$layer in $layers && $y1 <= $position && $y2 >= $position && $x1 >= $left - 0.01 && $x2 <= $right + 0.01} {
          dict set crossing $net 1
        }
      }
    }
    set worst [expr {max($worst, [dict size $crossing])}]
  }
  set width [expr {$direction eq "horizontal" ? $high - $low : $right - $left}]
  puts $report [format "%-10s %-10s %8.2f %8d %8d %7.1f" $name $direction $width $worst $tracks [expr {100.0 * $worst / max($tracks, 1)}]]
}
close $report
puts [exec cat $reports/channel_congestion.txt]
