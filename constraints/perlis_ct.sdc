# perlis_ct constraints

# Choose the mode
if {[info exists ::sdc_mode]} {
  set top_mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} else {
  set top_mode func
}
if {$top_mode ni {func shift flow}} {
  error "perlis_ct.sdc: mode $top_mode is none of func, shift and flow"
}

# Define the clocks. The core period in ps is that of the speed grade, 1176 at 850 MHz or 1000 at
# 1 GHz, which every flow stage, project check and sign-off mode gives as CORE_PERIOD_PS. It has
# no default, so that no step is timed at a grade that it did not name.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "perlis_ct.sdc: CORE_PERIOD_PS is not set; give the speed grade's core period in ps"
}
set core_period $::env(CORE_PERIOD_PS)
if {$core_period ni {1176 1000}} {
  error "perlis_ct.sdc: CORE_PERIOD_PS $core_period is the period of no speed grade (1176, 1000)"
}
set ring_period 10000
if {$top_mode eq "shift"} {
  set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The session cache macro has a typical view only, so it takes twice the derate where the lanes are read flat.
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Hold the scan enable for the mode
if {$top_mode eq "func"} {
  # scan_en is low in functional operation, and the scan inputs then reach only the scan multiplexers that it holds.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_in*]
} elseif {$top_mode eq "shift"} {
  # scan_en is high while the chains shift.
  set_case_analysis 1 [get_ports scan_en]
}

# Find the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# Budget a group of ports from a clock reference
proc budget_ports {reference way delay ports} {
  set_${way}_delay {*}$reference -max $delay $ports
  set_${way}_delay {*}$reference -min 0 $ports
}

# Set the budgets of the mode
set descriptor_budget 470
set verdict_budget 590
set message_budget 640
if {$top_mode eq "shift"} {
  set descriptor_budget 4500
  set verdict_budget 4500
  set message_budget 4500
}

# Budget the descriptor streams on clk (west)
budget_ports $core_reference input $descriptor_budget [get_ports {desc0_valid desc0_data* desc1_valid desc1_data*}]
budget_ports $core_reference output $descriptor_budget [get_ports {desc0_ready desc1_ready}]

# Budget the verdicts on clk (east)
budget_ports $core_reference output $verdict_budget [get_ports {verdict_valid* verdict_data*}]
budget_ports $core_reference input $verdict_budget [get_ports verdict_ready]

# Budget the install and miss ports on clk (north)
budget_ports $core_reference input $message_budget [get_ports {install_valid install_data*}]
budget_ports $core_reference output $message_budget [get_ports install_ready]
budget_ports $core_reference output $message_budget [get_ports {miss_valid miss_data*}]
budget_ports $core_reference input $message_budget [get_ports miss_ready]

# Pad the core inputs for setup by 20 ps more than sign-off asks, in the flow alone. The budgets
# count from the register nearest the mean clock arrival, which read flat with the lanes' own
# registers comes about 19 ps later at SS than among the top's registers (393.2 against 374.5 ps
# at 1 GHz), so an input that just meets its budget at the top misses it flat.
if {$top_mode eq "flow"} {
  foreach {budget ports} [list $descriptor_budget {desc0_valid desc0_data* desc1_valid desc1_data*} \
      $verdict_budget verdict_ready $message_budget {install_valid install_data* miss_ready}] {
    set_input_delay {*}$core_reference -max [expr {$budget + 20}] [get_ports $ports]
  }
}

# Budget the scan chains: the top's chain 31 and each lane's chain 19 run on ring_clk (south)
set scan_budget 0
if {$top_mode eq "shift"} {
  set scan_budget 4500
}
for {set chain 0} {$chain < 192} {incr chain} {
  set on_ring [expr {$chain < 32 ? $chain == 31 : ($chain - 32) % 20 == 19}]
  set reference [expr {$on_ring ? $ring_reference : $core_reference}]
  if {$top_mode ne "func"} {
    budget_ports $reference input $scan_budget [get_ports "scan_in\[$chain\]"]
  }
  budget_ports $reference output $scan_budget [get_ports "scan_out\[$chain\]"]
}
if {$top_mode eq "flow"} {
  budget_ports $core_reference input $scan_budget [get_ports scan_en]

  # Pad the scan inputs for hold by 20 ps more than sign-off asks. The chain heads are clocked
  # later than the mean arrival that the budgets count from, and shift mode at FF read -0.5 ps
  # at sign-off and -0.7 ps flat with the flow's common margin alone.
  for {set chain 0} {$chain < 192} {incr chain} {
    set on_ring [expr {$chain < 32 ? $chain == 31 : ($chain - 32) % 20 == 19}]
    set reference [expr {$on_ring ? $ring_reference : $core_reference}]
    set_input_delay {*}$reference -min -20 [get_ports "scan_in\[$chain\]"]
  }
}

# Budget the register ring on ring_clk (south)
budget_ports $ring_reference input 4500 [get_ports {ring_in_valid ring_in_data*}]
budget_ports $ring_reference output 4500 [get_ports {ring_in_ready ring_out_valid ring_out_data*}]

# In func mode scan_out carries the last flop of each chain, whose value means nothing while scan_en is low, so it is not timed.
if {$top_mode eq "func"} {
  set_false_path -to [get_ports scan_out*]
}

# Bound the asynchronous inputs
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# The raw resets enter two-flop reset synchronizers at both levels, so each is bounded by one core period instead of timed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound the clock crossings
# The clocks are asynchronous. Each path between them enters a two-flop synchronizer or carries data that the ring handshake holds stable, so it is bounded by one period of the receiving clock instead of cut.
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The core domain uses held ring data about two core cycles after the synchronized request, so one core period bounds it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning, since their edges drift; the maximum delays above stay.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold from ring_clk to clk is left out for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
