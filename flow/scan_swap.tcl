# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  set port [$block findBTerm scan_en]
  if {$port == "NULL"} {
    utl::error FLW 910 "The netlist has no scan_en port."
  }
  set scan_enable [$port getNet]
}

# Collect the flops first, since the loop below edits the instance list
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_} $master_name]} {
    continue
  }
  if {[string match $::env(SCAN_EXCLUDE) [$inst getName]]} {
    incr kept
    continue
  }
  lappend flops $inst
}

# Rebuild each flop on the SDFHx* of the same strength and reconnect its
# nets. The kit's scan_replace crashes on ASAP7, and an odb master swap
# refuses masters with other pins. Both flops have QN only, so the function
# keeps its polarity.
foreach inst $flops {
  set name [$inst getName]
  regsub {^DFFHQNx([0-9])} [[$inst getMaster] getName] {SDFHx\1} scan_name
  set scan_master [$db findMaster $scan_name]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  if {$module != "NULL" && $module != [$block getTopModule]} {
    set scan_flop [odb::dbInst_create $block $scan_master $name 0 $module]
  } else {
    set scan_flop [odb::dbInst_create $block $scan_master $name]
  }
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "Scan swap: [llength $flops] flops replaced, $kept synchronizer flops kept"
