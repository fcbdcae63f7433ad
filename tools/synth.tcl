# Synthesis of one level

# Take the settings and sources from the command line
set sources {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    set setting($key) $value
  } else {
    lappend sources $word
  }
}
foreach key {top out sdc dont_use threads} {
  if {![info exists setting($key)]} {
    error "synth.tcl: $key=... is missing"
  }
}
set out $setting(out)
set reports $out/synth
file mkdir $reports
set_thread_count $setting(threads)

# Read the slow corner, RVT first for the units, the macro last
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach part {SIMPLE AO OA INVBUF SEQ} {
    set found [glob -nocomplain $platform/asap7sc7p5t_${part}_${flavour}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "synth.tcl: expected one $part $flavour SS library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/fakeram_256x64.lib

# Bar the excluded cells
set list_file [open $setting(dont_use)]
set excluded [split [string trim [read $list_file]] "\n"]
close $list_file
if {![llength $excluded]} {
  error "synth.tcl: $setting(dont_use) is empty"
}
# The list also names multi-bit flops of libraries that synthesis does not read.
set_dont_use -quiet $excluded

# Keep every register as the RTL names it, storing its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL, with the hardened partitions as black boxes and assertions left to simulation
set boxes {}
if {[info exists setting(blackbox)]} {
  foreach module [split $setting(blackbox) ,] {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $setting(top) -ignore_assertions {*}$boxes {*}$sources

# Read the flow's constraints, which leave scan_en free
set sdc_mode flow
read_sdc -read_dir /opt/signoff $setting(sdc)

# Build the netlist and its guide for equivalence checking
synthesize -stages $reports/stages
write_netlist $out/synth.v
write_register_record $reports/registers.tsv

# Report
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_self_check > $reports/self_check.txt
report_results
