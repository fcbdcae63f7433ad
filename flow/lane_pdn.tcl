# Lane power grid

source [file dirname [info script]]/common.tcl

open_stage 1_floorplan

# Join every supply pin to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, a dense M5 and M6 mesh, supply pins on M6 for the top's M7 straps
define_pdn_grid -name lane -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $PDN_M5_PITCH -offset 1.08
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch $PDN_M6_PITCH -offset 1.08
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Strap each SRAM's M4 rails on M5 at twice the core density, since each draws 3 mW
define_pdn_grid -name sram -macro -cells $MACRO_MASTER -voltage_domains CORE -halo {0.1 0.1 0.1 0.1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $PDN_MACRO_M5_PITCH -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Keep the supply pins on M6 alone, where the top's M7 straps join the lane
keep_supply_pins_on $PDN_PIN_LAYER

# Stop on a grid that leaves any shape unjoined
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
