# Abstract and timing view of one corner

source [file dirname [info script]]/common.tcl

# Drop the input drivers from the constraints, since the view would count the clock
# port's driver into every arc and hide hold at the level above
set source_file [open $::env(SDC) r]
set view_sdc $BUILD_DIR/abstract_$CORNER.sdc
set view_file [open $view_sdc w]
foreach line [split [read $source_file] "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $view_file $line
  }
}
close $source_file
close $view_file
set ::env(SDC) $view_sdc

# Time the routed level with its tree and its extracted wires, the lanes of the top by their views
# Open the last stage, after the ECO where the level has one
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "11_final"}]
open_stage $final_stage
time_built_tree read_spef $BUILD_DIR/final.spef
set views $BUILD_DIR/views
file mkdir $views

# Write the timing view of this corner
write_timing_model -library_name ${DESIGN_NAME}_$CORNER $views/${DESIGN_NAME}_$CORNER.lib
puts "wrote the $CORNER view"

# Note the lane registers' mean clock latency behind the clk pin, which the top balances its own to
if {[info exists ::env(LATENCY_NOTE)]} {
  set latency [mean_clock_arrival clk]
  set latency_file [open $views/${DESIGN_NAME}_${CORNER}_clock.txt w]
  puts $latency_file [format "clk %.2f" $latency]
  close $latency_file
  puts [format "mean clock latency behind clk at %s: %.1f ps" $CORNER $latency]
}

# Write the abstract once, from the slow corner's session
if {$CORNER eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$DESIGN_NAME.lef
  puts "wrote the abstract"
}
