# Placed design setup check

source $::env(FLOW_CONFIG)
set mode $::env(SIGNOFF_MODE)
set failures 0
puts "checking $::env(CHECK_DEF) in mode $mode"

# Print one result and count it if it failed
proc result {passed name detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Read the cells, the macros and the placed design
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach flavor $VT_FLAVORS {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${CORNER}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach lib [dict get $ADDITIONAL_LIBS $CORNER] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Supply pins of every instance on a supply net
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $unpowered] == 0}] "supply pins" \
  "[llength $unpowered] instance supply pins on no supply net [lrange $unpowered 0 4]"

# Supply nets with a pin of the level, where the parent joins them
set supplies 0
set pinless {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  if {[llength [$net getBTerms]] == 0} {
    lappend pinless [$net getName]
  }
}
result [expr {$supplies >= 2 && [llength $pinless] == 0}] "supply nets" \
  "$supplies supply nets, [llength $pinless] without a pin [lrange $pinless 0 4]"

# Find the orientations that a master's symmetry allows
proc allowed_orients {master} {
  set allowed {R0}
  if {[$master getSymmetryX]} {
    lappend allowed MX
  }
  if {[$master getSymmetryY]} {
    lappend allowed MY
  }
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    lappend allowed R180
  }
  if {[$master getSymmetryR90]} {
    lappend allowed R90 R270 MXR90 MYR90
  }
  return $allowed
}

# Macros fixed inside the core, on the grid, allowed by their symmetry, apart and off the rows
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orient [$macro getOrient]
  set location [$macro getLocation]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  if {$orient ni [allowed_orients [$macro getMaster]]} {
    lappend illegal "$name is $orient, which its symmetry does not allow"
  }
  if {[lindex $location 0] % $grid || [lindex $location 1] % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > $name &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax] &&
        [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
      lappend illegal "$name lies over row [$row getName]"
      break
    }
  }
}
result [expr {[llength $macros] > 0 && [llength $illegal] == 0}] "macros" \
  "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 4]"

# Catch every object query of the constraints that matches nothing.
# The timer only warns at such a pattern and drops it, so each query is wrapped. A query with -quiet may match nothing.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query original_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [original_QUERY -quiet {*}$args]
    if {"-quiet" ni $args} {
      set options [lsearch -all -inline -glob $args -*]
      set patterns [lsearch -all -inline -not -glob $args -*]
      if {[llength $options] == 0 && [llength $patterns] == 1} {
        foreach pattern [lindex $patterns 0] {
          if {[llength [original_QUERY -quiet $pattern]] == 0} {
            lappend ::unmatched "QUERY $pattern"
          }
        }
      } elseif {[llength $result] == 0} {
        lappend ::unmatched "QUERY $args"
      }
    }
    return $result
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename original_$query $query
}
result [expr {[llength $unmatched] == 0}] "constraint objects" \
  "[llength $unmatched] queries of [file tail $::env(CHECK_SDC)] match nothing [lrange $unmatched 0 4]"

# Endpoints, ports and clocks left without constraints
set clean [check_setup -verbose]
result $clean "timing setup" \
  "check_setup [expr {$clean ? {finds nothing} : {finds the faults listed above}}]"

puts "$failures checks failed"
if {$failures} {
  exit 1
}
