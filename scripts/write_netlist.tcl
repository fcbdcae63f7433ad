# Netlist of a placed design

source $::env(FLOW_CONFIG)
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
set block [ord::get_db_block]

# Drop taps and other cells that carry nothing but supply pins
set dropped 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}

write_verilog $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT): [llength [$block getInsts]] instances, $dropped supply-only cells dropped"
