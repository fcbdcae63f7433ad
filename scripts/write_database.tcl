# Database of a routed level

source $::env(FLOW_CONFIG)
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(DATABASE_DEF)
write_db $::env(DATABASE_OUT)
puts "wrote $::env(DATABASE_OUT) from $::env(DATABASE_DEF): [llength [[ord::get_db_block] getInsts]] instances"
