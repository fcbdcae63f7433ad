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

# Write the database and the routed views
save_stage 12_final
write_routed_views $ROUTED_NAME
