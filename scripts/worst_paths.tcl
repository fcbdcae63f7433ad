# Worst paths of a sign-off timing session

package require json

# Report anything that stops the script as its failure
if {[catch {
  foreach name {PATHS_LEVEL PATHS_GRADE PATHS_PERIOD_PS PATHS_MODE PATHS_CORNER PATHS_SIGNOFF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set level $::env(PATHS_LEVEL)
  set grade $::env(PATHS_GRADE)
  set period $::env(PATHS_PERIOD_PS)
  set mode $::env(PATHS_MODE)
  set corner $::env(PATHS_CORNER)
  set session_dir [file normalize $::env(PATHS_SIGNOFF)/timing/$mode/$corner]
  puts "worst paths of $level at grade $grade ($period ps), mode $mode, corner $corner, from $session_dir"

  # Find the session's script and reports
  foreach file {sta.tcl setup.rpt hold.rpt} {
    if {![file readable $session_dir/$file]} {
      error "cannot read $session_dir/$file"
    }
  }

  # Take the inputs from the session's script. Only its settings are read, in a safe interpreter, so
  # that none of its own code runs here.
  set reader [interp create -safe]
  $reader eval {namespace eval ::so {}}
  set handle [open $session_dir/sta.tcl]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set ::so::(here|odb|libs|spef|sdc|vars|root|helper|held_back) } $line]} {
      $reader eval $line
    }
  }
  close $handle
  foreach name {here odb libs spef sdc vars root helper held_back} {
    if {![$reader eval [list info exists ::so::$name]]} {
      error "$session_dir/sta.tcl sets no ::so::$name"
    }
    set session($name) [$reader eval [list set ::so::$name]]
  }
  interp delete $reader
  if {[llength $session(held_back)]} {
    error "sign-off held back the SDC commands {$session(held_back)}, which this script does not do"
  }
  foreach file [concat [list $session(odb) $session(helper)] $session(libs) $session(sdc) $session(spef)] {
    if {![file readable $file]} {
      error "cannot read $file, which $session_dir/sta.tcl names"
    }
  }
  puts "session: [llength $session(libs)] libraries, $session(odb), [expr {$session(spef) eq {} ? {no extraction} : $session(spef)}]"

  # Hold the session to the grade, since the constraints below are read with the session's own period
  set session_period none
  if {[dict exists $session(vars) CORE_PERIOD_PS]} {
    set session_period [dict get $session(vars) CORE_PERIOD_PS]
  }
  if {$session_period ne $period} {
    error "the session's CORE_PERIOD_PS is $session_period, not $period ps of the $grade grade"
  }

  # Hold the session to the project whose commit the table names
  if {[info exists ::env(PATHS_PROJECT)] && $::env(PATHS_PROJECT) ne ""
      && [file normalize $::env(PATHS_PROJECT)] ne [file normalize $session(root)]} {
    error "the session ran in $session(root), not in the project $::env(PATHS_PROJECT)"
  }

  # Name a file by its path in the project that the session ran in
  proc project_path {file root} {
    set parts [file split $file]
    set root_parts [file split $root]
    set depth [llength $root_parts]
    if {[lrange $parts 0 [expr {$depth - 1}]] eq $root_parts && [llength $parts] > $depth} {
      return [file join {*}[lrange $parts $depth end]]
    }
    return "[file tail $file] (outside the project)"
  }

  # Read sign-off's worst slacks, which its reports give in ns
  proc report_worst {file} {
    set worst ""
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    close $handle
    if {$worst eq ""} {
      error "no slack line in $file"
    }
    return [format %.1f [expr {$worst * 1000}]]
  }
  set signoff_setup [report_worst $session_dir/setup.rpt]
  set signoff_hold [report_worst $session_dir/hold.rpt]

  # List the inputs that changed after sign-off wrote its reports, since this table then differs
  # from them. The partition's timing views, which the top's session reads, are rebuilt in place.
  set reported [file mtime $session_dir/setup.rpt]
  set changed {}
  foreach file [concat [list $session(odb)] $session(libs) $session(sdc) $session(spef)] {
    if {[file mtime $file] > $reported} {
      lappend changed $file
    }
  }
  if {[llength $changed]} {
    puts "changed after sign-off's reports: [join $changed {, }]"
  }

  # Read the libraries and the layout
  suppress_message STA 1212
  foreach library $session(libs) {
    read_liberty $library
  }
  read_db $session(odb)

  # Read the extraction with its own hierarchy divider
  proc read_extraction {spef} {
    if {$spef eq ""} {
      return
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  }
  read_extraction $session(spef)

  # Let the clock arrival helper see the built tree
  source $session(helper)
  set ::clock_tree_built 1

  # Drop clock latencies that the SDC sets on pins, as sign-off does. They are targets for the tree
  # builder and would make the clock ideal from that pin on.
  set ::dropped_latencies 0
  rename ::sta::set_clock_latency_cmd ::sta::set_clock_latency_kept
  proc ::sta::set_clock_latency_cmd {clock pin args} {
    if {$pin ne "NULL"} {
      incr ::dropped_latencies
      return
    }
    ::sta::set_clock_latency_kept $clock $pin {*}$args
  }

  # Skip loads on supply ports, as sign-off does, because the timer crashes on them
  foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::set_${command}_kept
    proc ::sta::set_$command {port args} [format {
      if {[port_direction $port] in {power ground}} {
        return
      }
      ::sta::set_%s_kept $port {*}$args
    } $command]
  }

  # Read the constraints from the project's root with the session's variables
  foreach {name value} $session(vars) {
    set ::$name $value
    set ::env($name) $value
  }
  set here [pwd]
  cd $session(root)
  foreach file $session(sdc) {
    uplevel #0 [list source $file]
  }
  cd $here
  puts "constraints: [join $session(sdc)] with [join $session(vars)]"
  if {$::dropped_latencies} {
    puts "dropped $::dropped_latencies clock latencies set on pins"
  }

  # Propagate the clocks and time with on-chip variation
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Read the extraction again. Once the SDC has asked for an arrival, the timer keeps each net's
  # reduced model, which a later set_load does not reach.
  read_extraction $session(spef)

  # Report one path end to a string in the given format
  proc path_text {end format} {
    sta::set_report_path_format $format
    sta::set_report_path_digits 6
    sta::redirect_string_begin
    sta::report_path_ends [list $end]
    return [sta::redirect_string_end]
  }

  # Name a pin on the level's boundary: a port or a macro pin
  proc boundary {pin} {
    if {[$pin is_top_level_port]} {
      return "port [get_full_name $pin]"
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
      return "macro [get_full_name [$pin instance]] ([$master getName])"
    }
    return ""
  }

  # Find a clock edge's time in its waveform
  proc edge_time {clock edge} {
    lindex [[sta::find_clock $clock] waveform] [expr {$edge eq "fall"}]
  }

  # Describe one path end as a row of the table, times in ps
  proc describe {check end} {
    set ps 1e12
    set text [path_text $end json]
    set path [lindex [dict get [json::json2dict $text] checks] 0]
    set start [get_property $end startpoint]
    set points [get_property $end points]
    set data_points [dict get $path source_path]
    if {[llength $points] != [llength $data_points]} {
      error "[get_full_name [$end pin]]: [llength $points] path points, [llength $data_points] in the path's report"
    }
    set arrival [$end data_arrival_time]
    set notes {}

    # Find where the launching clock edge arrives. An input port is launched by its input delay
    # from the clock's arrival at its reference pin, which the path's full report shows.
    set launch_clock none
    set edge 0
    if {[dict exists $path source_clock]} {
      set launch_clock [dict get $path source_clock]
      set edge [edge_time $launch_clock [dict get $path source_clock_edge]]
    }
    if {$launch_clock eq "none"} {
      set launch 0
    } elseif {[dict exists $path source_clock_path] && [llength [dict get $path source_clock_path]]} {
      set launch [dict get [lindex [dict get $path source_clock_path] end] arrival]
    } elseif {[$start is_top_level_port]} {
      set full [path_text $end full]
      if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+input external delay$} $full -> delay time]} {
        error "[get_full_name [$end pin]]: no input external delay in the full report of a path from port [get_full_name $start]"
      }
      set launch [expr {[sta::time_ui_sta $time] - [sta::time_ui_sta $delay]}]
      lappend notes [format "input delay %.1f" [expr {[sta::time_ui_sta $delay] * $ps}]]
    } else {
      error "[get_full_name [$end pin]]: no launching clock path from [get_full_name $start]"
    }
    if {$launch < $edge - 1e-13} {
      error "[get_full_name [$end pin]]: the launching edge arrives before the clock's own edge"
    }

    # Find where the capturing clock edge arrives
    set capture_clock none
    set capture 0
    if {[dict exists $path target_clock]} {
      set capture_clock [dict get $path target_clock]
      set capture [$end target_clk_delay]
    }
    if {[dict get $path type] eq "output_delay"} {
      lappend notes [format "output delay %.1f" [expr {[dict get $path margin] * $ps}]]
    }
    if {[dict exists $path path_delay]} {
      set bound [dict get $path path_delay]
      set required [$end data_required_time]
      set unclocked [expr {$check eq "setup" ? $bound - [$end margin] : $bound + [$end margin]}]
      set ignored [expr {abs($required - $unclocked) < 1e-13 ? ", clock latency ignored" : ""}]
      lappend notes [format "path delay bound %.1f%s" [expr {$bound * $ps}] $ignored]
    }

    # Find the largest single delay, a cell arc or a net, the launching arc included
    set largest 0
    set largest_text none
    set first [lindex $data_points 0]
    if {![$start is_top_level_port] && [dict get $first instance] ne ""} {
      set largest [expr {[[lindex $points 0] arrival] - $launch}]
      set largest_text "cell [dict get $first instance] ([dict get $first cell])"
    }
    for {set index 1} {$index < [llength $points]} {incr index} {
      set point [lindex $data_points $index]
      set before [lindex $data_points [expr {$index - 1}]]
      if {[dict get $point pin] ne [get_full_name [[lindex $points $index] pin]]} {
        error "[get_full_name [$end pin]]: point $index is [dict get $point pin] in the report, another pin in the path"
      }
      set step [expr {[[lindex $points $index] arrival] - [[lindex $points $index-1] arrival]}]
      if {$step <= $largest} {
        continue
      }
      set largest $step
      if {[dict get $point instance] ne "" && [dict get $point instance] eq [dict get $before instance]} {
        set largest_text "cell [dict get $point instance] ([dict get $point cell])"
      } elseif {[dict exists $point net]} {
        set largest_text "net [dict get $point net]"
      } else {
        set largest_text "net [dict get $before net]"
      }
    }

    # Name the ports and macros that the path leaves and enters
    set crossings {}
    foreach pin [concat [list $start] [lmap point $points {$point pin}]] {
      set place [boundary $pin]
      if {$place ne "" && $place ni $crossings} {
        lappend crossings $place
      }
    }

    return [list [$end slack] [get_full_name [$end pin]] [join [list \
      $check \
      [format %.1f [expr {[$end slack] * $ps}]] \
      [get_full_name $start] \
      [get_full_name [$end pin]] \
      [dict get $path path_group] \
      [format "%s %.1f" $launch_clock [expr {($launch - $edge) * $ps}]] \
      [format "%s %.1f" $capture_clock [expr {$capture * $ps}]] \
      [format %.1f [expr {($arrival - $launch) * $ps}]] \
      [format "%.1f %s" [expr {$largest * $ps}] $largest_text] \
      [expr {[llength $crossings] ? [join $crossings ", "] : "none"}] \
      [expr {[llength $notes] ? [join $notes ", "] : "-"}]] " | "]]
  }

  # Describe the five worst endpoints of each group, which holds the five worst over all groups.
  # A search frees the paths of the one before, so each is described at once.
  set rows {}
  foreach {side check} {max setup min hold} {
    set found {}
    foreach group [sta::path_group_names] {
      if {$group eq "unconstrained"} {
        continue
      }
      foreach end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        lappend found [describe $check $end]
      }
    }
    set seen {}
    set kept {}
    foreach entry [lsort -real -index 0 $found] {
      lassign $entry slack endpoint row
      if {[dict exists $seen $endpoint]} {
        continue
      }
      dict set seen $endpoint 1
      lappend kept $row
      if {[llength $kept] == 5} {
        break
      }
    }
    puts "$check: [llength $kept] worst endpoints of [llength $found] group paths"
    if {![llength $kept]} {
      error "no $check path found"
    }
    lappend rows {*}$kept
  }

  # Write the table
  set lines [list \
    "worst paths of $level at grade $grade (core period $period ps), mode $mode, corner $corner" \
    "session: [project_path $session(here) $session(root)]" \
    "sign-off's reports: worst setup $signoff_setup ps, worst hold $signoff_hold ps" \
    "changed after sign-off's reports: [expr {[llength $changed] ? [join [lmap file $changed {project_path $file $session(root)}] {, }] : {nothing}}]" \
    "Times are in ps. A clock arrival is the latency from the clock's edge at its source, and data is" \
    "the data arrival less the launching clock's arrival." \
    "check | slack | startpoint | endpoint | group | launch clock | capture clock | data | largest delay | ports and macros | notes"]
  lappend lines {*}$rows
  if {[info exists ::env(PATHS_REPORT)] && $::env(PATHS_REPORT) ne ""} {
    file mkdir [file dirname $::env(PATHS_REPORT)]
    set report [open $::env(PATHS_REPORT) w]
    puts $report [join $lines \n]
    close $report
    puts "table in $::env(PATHS_REPORT)"
  }
  puts [join $lines \n]

  # Trace the worst setup path to each pin that PATHS_ENDPOINTS names, clock paths expanded, with
  # where each cell of its data path stands and the span of each net that a cell drives
  if {[info exists ::env(PATHS_ENDPOINTS)] && $::env(PATHS_ENDPOINTS) ne ""} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set traced [list "traced setup paths of $level at grade $grade (core period $period ps), mode $mode, corner $corner" ""]
    foreach name [regexp -all -inline {\S+} $::env(PATHS_ENDPOINTS)] {
      set pins [get_pins -quiet $name]
      if {[llength $pins] != 1} {
        error "PATHS_ENDPOINTS names $name, which matches [llength $pins] pins"
      }
      sta::redirect_string_begin
      report_checks -path_delay max -to $pins -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
      lappend traced [sta::redirect_string_end]
      set end [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
      lappend traced "data path of $name: pin, cell, lower left corner (um), half perimeter of the net driven (um)"
      foreach point [get_property $end points] {
        set pin [$point pin]
        if {[$pin is_top_level_port]} {
          lappend traced "  port [get_full_name $pin]"
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        set wire ""
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set box [[$iterm getNet] getTermBBox]
          set wire [format "%.1f" [expr {double([$box dx] + [$box dy]) / $micron}]]
        }
        lappend traced [format "  %-64s %-26s %8.2f %8.2f %8s" [get_full_name $pin] [[$inst getMaster] getName] \
          [expr {double($x) / $micron}] [expr {double($y) / $micron}] $wire]
      }
      lappend traced ""
    }
    if {[info exists ::env(PATHS_TRACE)] && $::env(PATHS_TRACE) ne ""} {
      set report [open $::env(PATHS_TRACE) w]
      puts $report [join $traced \n]
      close $report
      puts "traced paths in $::env(PATHS_TRACE)"
    }
    puts [join $traced \n]
  }
} message]} {
  puts "FAIL worst paths: $message"
  exit 1
}
