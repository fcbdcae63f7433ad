# Fill and final database

source [file dirname [info script]]/common.tcl

open_stage 11_detail_route

# Name the routed views final unless an ECO stage follows
if {![info exists ROUTED_NAME]} {
  set ROUTED_NAME final
}

# Fill every gap in the rows, decap first, and join the new cells to the supplies
filler_placement $FILL_CELLS
global_connect
check_placement

# Write the database, its DEF and the netlist before extraction, which drops the router's patches
save_stage 12_final
write_def $BUILD_DIR/$ROUTED_NAME.def
write_verilog $BUILD_DIR/$ROUTED_NAME.v
puts "wrote $ROUTED_NAME.def and $ROUTED_NAME.v"

# Extract the routed wires and keep them for the views and the top
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $BUILD_DIR/$ROUTED_NAME.spef
puts "wrote $ROUTED_NAME.spef"
