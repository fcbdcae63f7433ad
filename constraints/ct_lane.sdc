# ct_lane constraints

# Choose the mode
if {[info exists ::sdc_mode]} {
  set lane_mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set lane_mode $::env(SIGNOFF_MODE)
} else {
  set lane_mode func
}
if {$lane_mode ni {func shift flow}} {
  error "ct_lane.sdc: mode $lane_mode is none of func, shift and flow"
}

# Define the clocks. The core period in ps is that of the speed grade, 1176 at 850 MHz or 1000 at
# 1 GHz, which every flow stage, project check and sign-off mode gives as CORE_PERIOD_PS. It has
# no default, so that no step is timed at a grade that it did not name.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "ct_lane.sdc: CORE_PERIOD_PS is not set; give the speed grade's core period in ps"
}
set core_period $::env(CORE_PERIOD_PS)
if {$core_period ni {1176 1000}} {
  error "ct_lane.sdc: CORE_PERIOD_PS $core_period is the period of no speed grade (1176, 1000)"
}
set ring_period 10000
if {$lane_mode eq "shift"} {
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

# The session cache macro has a typical view only, so it takes twice the derate.
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Hold the scan enable for the mode
if {$lane_mode eq "func"} {
  # scan_en is low in functional operation, and the scan inputs then reach only the scan multiplexers that it holds.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_in*]
} elseif {$lane_mode eq "shift"} {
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

# Budget the links to the top on clk. One pair serves both grades, because one top layout takes
# one share of each link; make link-budgets holds the routed top's shares to it.
set link_input_budget 580
set link_output_budget 640
if {$lane_mode eq "shift"} {
  set link_input_budget 4500
  set link_output_budget 4500
}
budget_ports $core_reference input $link_input_budget [get_ports {dsp0_data* dsp1_data* dsp_take0 dsp_take1}]
budget_ports $core_reference output $link_output_budget [get_ports dsp_credit]
budget_ports $core_reference output $link_output_budget [get_ports {vrd_valid vrd_data*}]
budget_ports $core_reference input $link_input_budget [get_ports vrd_credit]
budget_ports $core_reference output $link_output_budget [get_ports {miss_valid miss_last miss_data*}]
budget_ports $core_reference input $link_input_budget [get_ports miss_credit]
budget_ports $core_reference input $link_input_budget [get_ports {install_valid install_last install_data*}]
budget_ports $core_reference output $link_output_budget [get_ports install_credit]

# Budget the scan chains on clk
set scan_budget 0
if {$lane_mode eq "shift"} {
  set scan_budget 4500
}
for {set chain 0} {$chain < 19} {incr chain} {
  if {$lane_mode ne "func"} {
    budget_ports $core_reference input $scan_budget [get_ports "scan_in\[$chain\]"]
  }
  budget_ports $core_reference output $scan_budget [get_ports "scan_out\[$chain\]"]
}
# The flow times scan_en against clk, and the top's wires to the eight lanes need the link budget
if {$lane_mode eq "flow"} {
  budget_ports $core_reference input $link_input_budget [get_ports scan_en]
}

# Budget the ring hops on ring_clk
budget_ports $ring_reference input 4500 [get_ports {ring_in_valid ring_in_data*}]
budget_ports $ring_reference output 4500 [get_ports {ring_out_valid ring_out_data*}]

# Budget the scan chain on ring_clk
if {$lane_mode ne "func"} {
  budget_ports $ring_reference input $scan_budget [get_ports {scan_in[19]}]
}
budget_ports $ring_reference output $scan_budget [get_ports {scan_out[19]}]

# In func mode scan_out carries the last flop of each chain, whose value means nothing while scan_en is low, so it is not timed.
if {$lane_mode eq "func"} {
  set_false_path -to [get_ports scan_out*]
}

# Bound the asynchronous inputs
set_input_delay 0 -clock clk [get_ports {rst_n lane_id*}]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# The raw resets enter two-flop reset synchronizers, and lane_id is a strap that the top ties, so each is bounded by one core period instead of timed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n lane_id*}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n lane_id*}]

# Bound the clock crossings
# The clocks are asynchronous. Each path between them enters a two-flop synchronizer or carries data that the ring handshake holds stable, so it is bounded by one period of the receiving clock instead of cut.
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The core domain uses held ring data about two core cycles after the synchronized request, so one core period bounds it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning, since their edges drift; the maximum delays above stay.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold from ring_clk to clk is left out for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
