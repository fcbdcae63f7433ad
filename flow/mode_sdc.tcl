# Constraints of one mode for the hand-off

source [file dirname [info script]]/common.tcl

# Read the mode's constraints on the routed level, so that every clock reference and port budget
# is resolved against its built tree
# Open the last stage, after the ECO where the level has one
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "12_final"}]
open_stage $final_stage
time_built_tree read_spef $BUILD_DIR/final.spef
set views $BUILD_DIR/views
file mkdir $views

# Write them as plain SDC, which needs none of the project's procedures, one file for each speed
# grade and mode
set mode $::env(SIGNOFF_MODE)
set grade $::env(SPEED_GRADE)
write_sdc -no_timestamp $views/${DESIGN_NAME}_${grade}_$mode.sdc
puts "wrote the $mode constraints of the $grade grade, core period $::env(CORE_PERIOD_PS) ps"
