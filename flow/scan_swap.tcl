# Scan flop swap

source [file dirname [info script]]/common.tcl

open_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Pair every plain flop master with its scan twin of the same flavor
set twins [dict create]
foreach {plain scan} $SCAN_FLOP_MAP {
  foreach flavor {R L SL} {
    set twin [$db findMaster ${scan}_ASAP7_75t_$flavor]
    if {$twin ne "NULL"} {
      dict set twins ${plain}_ASAP7_75t_$flavor $twin
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# Rebuild each flop as its scan twin under the same name; D, CLK, QN and its fence group stay
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [dict get $twins $master_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# Stop on any register left without a scan twin
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match {DFF*} $master_name] || [string match {DHL*} $master_name] || [string match {DLL*} $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left] > 0} {
  error "[llength $left] registers have no scan twin: [lrange $left 0 9]"
}

save_stage 3_scan_swap
