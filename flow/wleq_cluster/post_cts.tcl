# Top level after the clock tree

source $::env(FLOW_DIR)/wleq_cluster/clock_check.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walk a clock's ungated tree from a net through its buffers, noting each
# buffer's input net and the leaf nets that drive scan flops
proc walk_tree {start_net} {
  set parents {}
  set leaves {}
  set nets [list $start_net]
  while {$nets != {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [dict exists $parents [$net getName]]} {
        dict set leaves [$net getName] 1
      }
      if {![string match BUF* $master_name] || [$inst isDoNotTouch]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] != "NULL"} {
        dict set parents [[$output getNet] getName] [list $inst $net]
        lappend nets [$output getNet]
      }
    }
  }
  return [list $parents [dict keys $leaves]]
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

# Leaf driver nearest to a point whose parent net has room for one more load
proc nearest_leaf {parents leaves x y} {
  set best {}
  foreach leaf_name $leaves {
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
  return $best
}

# Hang each park register file on a leaf buffer of its own, driven by the
# net that drives the nearest register leaf, so that it is clocked at the
# registers' depth
lassign [walk_tree [[$block findBTerm clk] getNet]] core_parents core_leaves
if {$core_leaves == {}} {
  utl::error FLW 965 "The core clock tree has no ungated leaf that drives registers."
}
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
  set best [nearest_leaf $core_parents $core_leaves $x $y]
  if {$best == {}} {
    utl::error FLW 966 "No branch of the clock tree has room for a leaf of $inst_name."
  }
  lassign $best leaf_name distance
  lassign [dict get $core_parents $leaf_name] driver parent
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

# Give each output port a buffer of its own where logic drives it directly,
# and keep every port buffer out of later repair. The scan outputs were
# joined to the chains' last flops after the placement buffered the ports.
# The new buffer takes the port onto a net of its own, since one net can
# drive several ports (constant AXI response bits). The old net loses the
# port's name, which would otherwise join it to the port again in the DEF.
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
  set outer [odb::dbNet_create $block portnet_$suffix]
  $bterm disconnect
  $bterm connect $outer
  if {[$block findBTerm [$net getName]] != "NULL"} {
    $net rename portsource_$suffix
  }
  set buffer [odb::dbInst_create $block $port_master portbuf_$suffix]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $outer
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "Ports: [$buffer getName] put on [$bterm getName]"
}
# Give each scan input a buffer of its own too, since the chains were
# joined to these ports after the placement buffered the rest
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_in* [$bterm getName]] || $net == "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ suffix
  set inner [odb::dbNet_create $block portnet_$suffix]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_master portbuf_$suffix]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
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

source $::env(FLOW_DIR)/wleq_cluster/repair_modes.tcl

# Clock the AXI clock divider from a branch of the core tree that keeps it
# within DIVIDER_LEAD of the latest register. The tree builder clocks it far
# earlier, to line the AXI registers up with the core's, but the divider is a
# core clock register and counts in the hierarchy's skew budget. The AXI
# registers then come later than the core's, and hold repair pads the paths
# between the two clocks.
estimate_parasitics -placement
set corner [lindex $::env(CORNERS) 0]
set core [own_register_arrivals clk $corner]
set target [expr {[lindex $core end 0] - $::env(DIVIDER_LEAD)}]
set divider [$block findInst u_clocks.u_divider]
lassign [[$divider findITerm CLK] getAvgXY] found x y
set best {}
dict for {net_name entry} $core_parents {
  set driver [lindex $entry 0]
  set arrival [clock_arrival clk [get_pins [$driver getName]/Y] $corner]
  set box [$driver getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  set cost [expr {abs($arrival + $::env(DIVIDER_BUFFER_DELAY) - $target) + 0.2 * $distance}]
  if {$best == {} || $cost < [lindex $best 1]} {
    set best [list $net_name $cost $arrival $distance]
  }
}
lassign $best net_name cost arrival distance
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] clkbuf_divider]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set divider_net [odb::dbNet_create $block clknet_divider]
$divider_net setSigType CLOCK
[$buffer findITerm A] connect [$block findNet $net_name]
[$buffer findITerm Y] connect $divider_net
[$divider findITerm CLK] disconnect
[$divider findITerm CLK] connect $divider_net
$buffer setDoNotTouch 1
detailed_placement
estimate_parasitics -placement
puts [format "Clock tree: divider on %s (%.1f ps, %.1f um away), now at %.1f ps for a target of %.1f ps" \
  $net_name $arrival $distance [clock_arrival clk [get_pins u_clocks.u_divider/CLK] $corner] $target]

# In the shift mode the AXI clock mux passes the core clock, and the AXI
# registers and the axi_clk_out pin follow it. Feed the mux from the tree
# net that clocks those registers SHIFT_CLOCK_LAG after the core registers'
# mean, since the shift constraints time the pin as data against that mean
# and its hold needs the lag. DIVIDER_BUFFER_DELAY stands for the mux. Only
# nets that come no earlier than the target qualify: an earlier one takes
# the lag away and the pin misses hold, while a later one only adds to the
# AXI inputs' hold, which repair pads.
set mux [$block findInst u_clocks.u_axi_clk_mux]
set mux_output [get_pins u_clocks.u_axi_clk_mux/Y]
set axi_mean [mean_arrival [own_register_arrivals axi_clk $corner]]
set mux_to_registers [expr {$axi_mean - [clock_arrival axi_clk $mux_output $corner]}]
set core_mean [mean_arrival [own_register_arrivals clk $corner]]
set target [expr {$core_mean + $::env(SHIFT_CLOCK_LAG) - $mux_to_registers - $::env(DIVIDER_BUFFER_DELAY)}]
lassign [[$mux findITerm B1] getAvgXY] found x y
set best {}
dict for {net_name entry} $core_parents {
  set driver [lindex $entry 0]
  set arrival [clock_arrival clk [get_pins [$driver getName]/Y] $corner]
  if {$arrival < $target} {
    continue
  }
  set box [$driver getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  set cost [expr {$arrival - $target + 0.2 * $distance}]
  if {$best == {} || $cost < [lindex $best 1]} {
    set best [list $net_name $cost $arrival $distance]
  }
}
if {$best == {}} {
  utl::error FLW 968 "No tree net reaches the AXI clock mux's target of [format %.1f $target] ps."
}
lassign $best net_name cost arrival distance
[$mux findITerm B1] disconnect
[$mux findITerm B1] connect [$block findNet $net_name]
estimate_parasitics -placement
puts [format "Clock tree: AXI clock mux fed in the shift mode from %s (%.1f ps, %.1f um away) for a target of %.1f ps" \
  $net_name $arrival $distance $target]

# Ask hold repair on the AXI inputs for the lag that this net gives, which
# is the target's or more
set shift_lag [expr {$::env(SHIFT_CLOCK_LAG) + $arrival - $target}]
set_input_delay -clock axi_clk_out -min [expr {-($shift_lag + 10)}] [get_ports -filter "direction == input" s_axi_*]
puts [format "Clock tree: AXI registers %.1f ps after the core registers' mean in the shift mode" $shift_lag]

# Drive the forwarded AXI clock's port buffer from the net of the AXI tree
# that brings the pin nearest the mean arrival at the AXI registers, since
# the AXI ports are timed against the clock at that pin. Each net of the
# tree is tried in the slow corner.
set out_buffer {}
foreach iterm [[[$block findBTerm axi_clk_out] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set out_buffer [$iterm getInst]
  }
}
if {$out_buffer == {} || ![string match BUF* [[$out_buffer getMaster] getName]]} {
  utl::error FLW 967 "No buffer drives the port axi_clk_out."
}
set out_input [$out_buffer findITerm A]
$out_buffer setDoNotTouch 0
set candidates [list [[[$block findInst u_clocks.u_axi_clk_mux] findITerm Y] getNet]]
set nets $candidates
while {$nets != {}} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] || $inst == $out_buffer} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output != "NULL"} {
      lappend candidates $output
      lappend nets $output
    }
  }
}
set best {}
foreach net $candidates {
  $out_input disconnect
  $out_input connect $net
  estimate_parasitics -placement
  set axi_mean [mean_arrival [own_register_arrivals axi_clk $corner]]
  if {[catch {clock_arrival axi_clk [get_ports axi_clk_out] $corner} port]} {
    set port [clock_arrival axi_clk_out [get_ports axi_clk_out] $corner]
  }
  if {$best == {} || abs($port - $axi_mean) < [lindex $best 1]} {
    set best [list $net [expr {abs($port - $axi_mean)}]]
  }
}
$out_input disconnect
$out_input connect [lindex $best 0]
$out_buffer setDoNotTouch 1
estimate_parasitics -placement
puts [format "Clock tree: axi_clk_out buffer on %s, %.1f ps from the AXI registers' mean in the %s corner" \
  [[lindex $best 0] getName] [lindex $best 1] $corner]

# Keep the tree's cells out of timing repair, the AXI clock mux and the
# forwarded clock's buffer included
set tree_cells {}
set nets [list [[$block findBTerm clk] getNet]]
while {$nets != {}} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG|AO22)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match AO22* [[$inst getMaster] getName]] && [$inst getName] != "u_clocks.u_axi_clk_mux"} {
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
foreach inst [lsort -unique $tree_cells] {
  $inst setDoNotTouch 1
}
puts "Clock tree: [llength [lsort -unique $tree_cells]] tree cells kept out of repair"

# Repair setup and hold against the built tree
estimate_parasitics -placement
check_top_clocks $::env(CLOCK_SKEW_LIMIT)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report and bound the tree's skew
check_top_clocks $::env(CLOCK_SKEW_LIMIT)
report_worst_slack -max
report_worst_slack -min
report_tns
