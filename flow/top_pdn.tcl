# Top level power grid

source [file dirname [info script]]/common.tcl

open_stage 1_floorplan
set block [ord::get_db_block]

# Join every supply pin, the lanes' too, to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre each bump between a VSS and a VDD strap on M8 and M9, where a pad covers three straps of
# each net. The straps repeat every strap pitch, so the bump pitch must be a whole number of them.
set strap_pairs [expr {$BUMP_PITCH / $PDN_TOP_PITCH}]
if {abs($strap_pairs - round($strap_pairs)) > 1e-6} {
  error "bump pitch $BUMP_PITCH is no whole number of strap pitches $PDN_TOP_PITCH"
}
set core [$block getCoreArea]
set pair_centre [expr {($PDN_TOP_WIDTH + $PDN_TOP_SPACING) / 2}]
set m9_offset [expr {fmod([lindex $BUMP_ORIGIN 0] - $pair_centre - [to_microns [$core xMin]], $PDN_TOP_PITCH)}]
set m8_offset [expr {fmod([lindex $BUMP_ORIGIN 1] - $pair_centre - [to_microns [$core yMin]], $PDN_TOP_PITCH)}]
puts [format "M8 and M9 strap pairs every %.3f um from %.3f and %.3f um, %d to a bump pitch" \
  $PDN_TOP_PITCH $m8_offset $m9_offset [expr {round($strap_pairs)}]]

# Rails in the regions and channels, a mesh on M5 to M7 there, M8 and M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch $PDN_M7_PITCH -offset 2.16
add_pdn_stripe -grid top -layer M8 -width $PDN_TOP_WIDTH -spacing $PDN_TOP_SPACING -pitch $PDN_TOP_PITCH -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $PDN_TOP_WIDTH -spacing $PDN_TOP_SPACING -pitch $PDN_TOP_PITCH -offset $m9_offset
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
