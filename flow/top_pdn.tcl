# Top level power grid

source [file dirname [info script]]/common.tcl

open_stage 1_floorplan
set block [ord::get_db_block]

# Join every supply pin, the lanes' too, to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Space the M9 straps a quarter of the lane pitch apart, one of each four over an SRAM stack
set lanes [instances_of $LANE_MASTER]
set first_lane [$block findInst [lindex $LANE_ROWS 0 0]]
set second_lane [$block findInst [lindex $LANE_ROWS 0 1]]
set lane_pitch [to_microns [expr {[lindex [$second_lane getLocation] 0] - [lindex [$first_lane getLocation] 0]}]]
set stack_centre [expr {[to_microns [lindex [$first_lane getLocation] 0]] + $SRAM_STACK_CENTRE}]
set m9_pitch [expr {$lane_pitch / 4}]
set m9_offset [expr {fmod($stack_centre - $PDN_M9_WIDTH, $m9_pitch)}]
puts [format "M9 straps every %.3f um from %.3f um, on the SRAM stacks" $m9_pitch $m9_offset]

# Rails in the regions and channels, a mesh on M5 to M7 there, M8 and M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch $PDN_M7_PITCH -offset 2.16
add_pdn_stripe -grid top -layer M8 -width $PDN_M8_WIDTH -spacing 1.0 -pitch $PDN_M8_PITCH -offset 4.32
add_pdn_stripe -grid top -layer M9 -width $PDN_M9_WIDTH -spacing 1.0 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Over each lane, M7 straps onto its M6 supply pins, twice as dense over the SRAM stack
define_pdn_grid -name lane -macro -cells $LANE_MASTER -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.32 -pitch [expr {$PDN_M7_PITCH / 4}] \
  -offset 1.08 -number_of_straps $SRAM_STACK_STRAPS
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.32 -pitch $PDN_M7_PITCH \
  -offset [expr {1.08 + $SRAM_STACK_STRAPS * $PDN_M7_PITCH / 4}]
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8}

pdngen

# Keep the supply pins on M9 alone, where the package feeds the grid
keep_supply_pins_on $PDN_PIN_LAYER

# Stop on a grid that leaves any shape unjoined
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
