# Global placement

source [file dirname [info script]]/common.tcl

open_stage 3_scan_swap

# Place for timing, with the pins and macros fixed
global_placement -timing_driven -density $PLACE_DENSITY -skip_io

report_design_area
save_stage 4_global_place
