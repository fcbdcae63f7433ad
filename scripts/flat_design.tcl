# Flat routed top of one corner

source $::env(FLOW_CONFIG)
set corner $::env(CHECK_CORNER)
set top_dir $::env(BUILD_DIR)
set lane_dir $::env(LANE_DIR)

# Take the speed grade and its core period, which the constraints read too
foreach name {CHECK_GRADE CORE_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set; give the speed grade and its core period"
  }
}
set check_grade $::env(CHECK_GRADE)
set check_period $::env(CORE_PERIOD_PS)
puts "reading $DESIGN_NAME with its $LANE_MASTER copies flat at $corner, mode $::env(SIGNOFF_MODE),\
  grade $check_grade (core period $check_period ps)"

# Read one Liberty file, which the pattern must name alone
proc read_one {pattern} {
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] Liberty files match $pattern"
  }
  read_liberty [lindex $found 0]
}

# Read the corner's libraries, with the run-time copies of the sequential ones. The kit ships a
# second, identical copy of some files under a later date, so each file is named by the release
# that the platform uses.
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor $VT_FLAVORS {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_one $kit_libs/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${release}.lib*
  }
  read_one $::env(CHECK_LIBERTY)/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_one $kit_libs/fakeram_256x64.lib

# Find every routed netlist and extraction before reading any
foreach file [list $lane_dir/final.v $top_dir/final.v $lane_dir/final.spef $top_dir/final.spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Link the top with the lane's netlist
read_verilog $lane_dir/final.v
read_verilog $top_dir/final.v
link_design $DESIGN_NAME
set lanes [lsort [lmap cell [get_cells -filter "ref_name == $LANE_MASTER" *] {get_full_name $cell}]]
set planned [lsort [concat {*}$LANE_ROWS]]
if {$lanes ne $planned} {
  error "the top holds the lanes {$lanes}, the floorplan places {$planned}"
}

# Annotate the top's wires and each lane's from their own extractions
read_spef $top_dir/final.spef
foreach lane $lanes {
  read_spef -path $lane $lane_dir/final.spef
}
puts "lanes: [llength $lanes] copies annotated with the lane's parasitics, the top with its own"

# Count the drivers without parasitics whose nets have a load. An adder's unused carry output has
# no load and no wire, so it is left out.
set report [with_output_to_variable report_text {report_parasitic_annotation -report_unannotated}]
set unannotated 0
set loadless 0
foreach line [split $report_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [string match {\[*} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unreadable line of the annotation report: $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads] > 0} {
    incr unannotated
    if {$unannotated <= 5} {
      puts "no parasitics on the loaded net of $name"
    }
  } else {
    incr loadless
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $report_text -> partial]} {
  error "the annotation report gives no count of partially annotated drivers"
}
puts "parasitics: $unannotated loaded nets without parasitics, $partial partly annotated, $loadless drivers without load"
if {$unannotated > 0 || $partial > 0} {
  error "$unannotated loaded nets lack parasitics and $partial are partly annotated"
}

# Read the top's sign-off constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[llength [get_lib_cells -quiet */fakeram_256x64]] == 0} {
  error "the SRAM's timing view is not loaded, so the constraints set no derate on it"
}
puts "constraints: $::env(CHECK_SDC) in mode $::env(SIGNOFF_MODE), clocks propagated"
