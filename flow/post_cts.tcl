# After the clock tree

source $::env(FLOW_DIR)/clock_check.tcl
set block [ord::get_db_block]

# Walk the ungated tree from the clock port through its buffers. A register
# file or its own clock gate must hang on no branch behind another gate.
set dbu [$block getDbUnitsPerMicron]
set parents {}
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {$nets != {}} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $parents [$net getName]]} {
      dict set leaves [$net getName] 1
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] != "NULL"} {
      dict set parents [[$output getNet] getName] [list $inst $net]
      lappend nets [$output getNet]
    }
  }
}
if {[dict size $leaves] == 0} {
  utl::error FLW 943 "The clock tree has no ungated leaf that drives registers."
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Give each register file a leaf buffer of its own, beside its clock pins and
# driven by the same net as the nearest register leaf, so that it is clocked
# at the registers' depth. Its two clock pins load a leaf as much as 50
# flops would, which on a shared leaf cost 40 ps of skew.
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set pins_by_macro {}
foreach entry $::regfile_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend pins_by_macro $inst_name $pin_name
}
dict for {inst_name pin_names} $pins_by_macro {
  set macro [$block findInst $inst_name]
  set x_sum 0
  set y_sum 0
  foreach pin_name $pin_names {
    lassign [[$macro findITerm $pin_name] getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  set x [expr {$x_sum / [llength $pin_names]}]
  set y [expr {$y_sum / [llength $pin_names]}]
  set best {}
  foreach leaf_name [dict keys $leaves] {
    lassign [dict get $parents $leaf_name] driver parent
    if {[load_count $parent] >= $::env(CLOCK_LEAF_FANOUT)} {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best == {} || $distance < [lindex $best 1]} {
      set best [list $leaf_name $distance]
    }
  }
  if {$best == {}} {
    utl::error FLW 944 "No branch of the clock tree has room for a leaf of $inst_name."
  }
  lassign $best leaf_name distance
  lassign [dict get $parents $leaf_name] driver parent
  regsub -all {[^A-Za-z0-9_]} $inst_name _ suffix
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_regfile_$suffix]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clknet_regfile_$suffix]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $leaf_net
  }
  puts [format "Clock tree: %s (%s) on %s beside the leaf %s, %.1f um away" \
    [$buffer getName] [join $pin_names {, }] [$parent getName] [$driver getName] [expr {double($distance) / $dbu}]]
}
# Hang each register file's clock gate on the net that drives the nearest
# register leaf. The gate then stands where a leaf buffer would, and its
# register file is clocked at the registers' depth. The gate moves to its
# clock pin at a size and threshold flavor that drive the pin about as fast
# as a leaf buffer. The RTL's smallest gate missed the slew limit there by
# 0.19 ns at the slow corner, a four-times RVT gate put the pin 30 to 45 ps
# behind the latest register, and the larger DC gates load the tree's
# branch with nearly three times the clock pin capacitance.
# A branch takes the gates of as few register files as it can. Each gate's
# clock pin loads it like a BUFx12f, and three register files' gates on one
# branch made its leaves 36 ps later than the earliest register's.
set gate_master [[ord::get_db] findMaster $::env(REGFILE_GATE_CELL)]
set regfiles_on_parent {}
foreach gate_name $::regfile_gates {
  regsub {(\.gen_gates)?\.u_(read|write)_gate\..*$} $gate_name {} regfile_name
  set gate [$block findInst $gate_name]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] != $gate} {
      lassign [$iterm getAvgXY] found x y
    }
  }
  $gate swapMaster $gate_master
  $gate setLocation $x $y
  set best {}
  foreach leaf_name [dict keys $leaves] {
    lassign [dict get $parents $leaf_name] driver parent
    if {[load_count $parent] >= $::env(CLOCK_LEAF_FANOUT)} {
      continue
    }
    set others 0
    if {[dict exists $regfiles_on_parent [$parent getName]]} {
      set others [llength [lsearch -all -inline -not -exact [dict get $regfiles_on_parent [$parent getName]] $regfile_name]]
    }
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best == {} || $others < [lindex $best 2] || ($others == [lindex $best 2] && $distance < [lindex $best 1])} {
      set best [list $leaf_name $distance $others]
    }
  }
  if {$best == {}} {
    utl::error FLW 951 "No branch of the clock tree has room for the clock gate $gate_name."
  }
  lassign $best leaf_name distance
  lassign [dict get $parents $leaf_name] driver parent
  [$gate findITerm CLK] connect $parent
  dict lappend regfiles_on_parent [$parent getName] $regfile_name
  puts [format "Clock tree: %s (%s) on %s beside the leaf %s, %.1f um away" \
    $gate_name [$gate_master getName] [$parent getName] [$driver getName] [expr {double($distance) / $dbu}]]
}

# Give each output port a buffer of its own where logic drives it directly,
# and keep every port buffer out of later repair, which may rebuild it as an
# inverter. The scan outputs were joined to the chains' last flops after the
# placement buffered the ports, so a chain end can reach its pin bare.
set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "OUTPUT" || $net == "NULL"} {
    continue
  }
  set driver {}
  set iterms [$net getITerms]
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver != {} && [llength $iterms] == 1 && [llength [$net getBTerms]] == 1 \
        && [string match BUF* [[$driver getMaster] getName]]} {
    $driver setDoNotTouch 1
    continue
  }
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ suffix
  set inner [odb::dbNet_create $block portnet_$suffix]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_master portbuf_$suffix]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "Ports: [$buffer getName] put on [$bterm getName]"
}
global_connect

# Read the constraints again now that the tree is built, so that the port
# budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Leave scan_en free, as it is in neither mode here, so that hold repair also
# sees the chains' shift paths, which the functional constraints turn off
unset_case_analysis [get_ports scan_en]

# Keep the tree's cells out of timing repair, which would otherwise size
# them for single paths and spend the tree's skew
set tree_cells {}
set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
while {$nets != {}} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend tree_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
puts "Clock tree: [llength $tree_cells] tree cells kept out of repair"

# Repair setup and hold against the built tree
estimate_parasitics -placement
check_clock_skew clk $::env(CLOCK_SKEW_LIMIT)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report and bound the tree's skew
check_clock_skew clk $::env(CLOCK_SKEW_LIMIT)
report_worst_slack -max
report_worst_slack -min
report_tns
