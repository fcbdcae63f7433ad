# Electrical ECO on the routed top

source [file dirname [info script]]/common.tcl

open_stage 12_final
set block [ord::get_db_block]
set reports $BUILD_DIR/reports
file mkdir $reports

# Read the pins that sign-off found over a slew or capacitance limit, at every mode and corner
set signoff_dir $::env(ECO_SIGNOFF)
set verdict_file [open $signoff_dir/report.json r]
set verdict [read $verdict_file]
close $verdict_file
if {![regexp {"electrical":\s*\{\s*"status":\s*"(\w+)"} $verdict -> electrical]} {
  error "the sign-off report in $signoff_dir gives no status of its electrical check"
}
set report_files [glob -nocomplain $signoff_dir/timing/*/*/max_slew.rpt $signoff_dir/timing/*/*/max_capacitance.rpt]
if {[llength $report_files] == 0} {
  error "no slew or capacitance reports under $signoff_dir/timing"
}
set pins {}
foreach report_file $report_files {
  set file [open $report_file r]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "unread line in $report_file: $line"
    }
  }
  close $file
}
set pins [lsort -unique $pins]
puts "sign-off electrical check: $electrical, [llength $pins] pins over a limit"
if {$electrical eq "fail" && [llength $pins] == 0} {
  error "the electrical check failed, and its reports name no pin over a limit"
}

# Find the nets of those pins and their drivers
set nets {}
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "sign-off names $name, which the routed top does not hold"
  }
  set net [get_nets -of_objects $pin]
  lappend nets [get_full_name $net]
}
set nets [lsort -unique $nets]

# Check the buffer against the generated cell list
check_not_excluded $ECO_BUFFER

# Drive each net's loads from a strong buffer beside its driver, so that the long wire gets a
# strong source, and let the router take both new nets afresh
if {[llength $nets] > 0} {
  remove_fillers
}
set changed {}
foreach name $nets {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "net $name has no driving cell or no loads"
  }
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set length [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
  set buffer [insert_buffer -buffer_cell $ECO_BUFFER -load_pins $loads -location [list [to_microns $x] [to_microns $y]] \
    -buffer_name eco_drive -net_name eco_drive]
  puts [format "net %s: %d loads, %.1f um routed, now driven by %s" $name [llength $loads] [to_microns $length] [get_full_name $buffer]]
  lappend changed $name [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
}

# Legalize the new buffers alone, and route the changed nets again
if {[llength $changed] > 0} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_drive* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  global_route -start_incremental
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_in_detail $reports/eco_drc.rpt

  # Fill the rows again
  filler_placement $FILL_CELLS
  global_connect
  check_placement
}
puts "ECO: [expr {[llength $changed] / 2}] nets buffered"

# Write the database and the final views
save_stage 13_eco
write_routed_views final
