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
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "12_final"}]
open_stage $final_stage
time_built_tree read_spef $BUILD_DIR/final.spef
set views $BUILD_DIR/views
file mkdir $views

# Write the timing model of this corner, which the last step below turns into the view
set model $BUILD_DIR/abstract_$CORNER.lib
write_timing_model -library_name ${DESIGN_NAME}_$CORNER $model
puts "wrote the $CORNER timing model"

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

# Launch each data input from a virtual copy of each clock, since the model counts its arcs from
# a port event at time zero. This replaces the level's input delays, so it follows the model.
set inputs [all_inputs -no_clocks]
set clocks [all_clocks]
set add {}
foreach clock $clocks {
  set name [get_name $clock]
  set waveform [lmap time [$clock waveform] {sta::time_sta_ui $time}]
  create_clock -name view_$name -period [get_property $clock period] -waveform $waveform
  set_input_delay 0 -clock view_$name {*}$add $inputs
  set add -add_delay
}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch ne $capture} {
      set_false_path -from [get_clocks view_[get_name $launch]] -to $capture
    }
  }
}

# Note the ports' slews
set checks $BUILD_DIR/abstract_${CORNER}_checks.txt
set checks_file [open $checks w]
puts $checks_file "# port checks of $DESIGN_NAME at $CORNER"
foreach port [all_inputs] {
  puts $checks_file [format "slew %s %.3f %.3f" [get_full_name $port] \
    [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
}

# Time each input's worst setup and hold for each edge at the port. The model can miss the worst
# path where it inverts the data's edge, and a search from one port edge at a time does not. Paths
# under set_max_delay -ignore_clock_latency (the raw resets) count from the clock pin's arrival,
# as in the model, so all their ends are searched.
foreach port $inputs {
  foreach clock $clocks {
    set related [get_full_name [lindex [get_property $clock sources] 0]]
    foreach edge {rise fall} {
      foreach {delay check side} {max setup min min hold max} {
        set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 1 \
                    -endpoint_path_count 1]
        if {[lsearch -exact [lmap end $ends {$end is_path_delay}] 1] >= 0} {
          set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1]
        }
        set worst {}
        foreach end $ends {
          set data [expr {[$end data_arrival_time] * 1e12}]
          set latency [expr {[$end target_clk_delay] * 1e12}]
          if {[$end is_path_delay]} {
            set latency [get_property [get_property $end endpoint_clock_pin] arrival_${side}_rise]
          }
          set margin [expr {[$end margin] * 1e12}]
          set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
          if {$worst eq {} || $value > [lindex $worst 0]} {
            set worst [list $value [get_full_name [get_property $end endpoint]]]
          }
        }
        if {$worst ne {}} {
          puts $checks_file [format "%s %s %s %s %.3f %s" $check [get_full_name $port] $edge $related {*}$worst]
        }
      }
    }
  }
}
close $checks_file
puts "timed the port checks of [llength $inputs] inputs by edge"

# Write the view, raising each setup and hold table that falls short of its edge's worst path
set script [file dirname [info script]]/../scripts/raise_constraints.py
puts [exec python3 $script --design $DESIGN_NAME --corner $CORNER --liberty $model --checks $checks \
  --out $views/${DESIGN_NAME}_$CORNER.lib]
