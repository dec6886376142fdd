# Revision B on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final_reva.odb 6_final_reva.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed wires and read them at every corner
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Print the worst slacks, overall and at the given pins
proc report_slacks {when pins} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "ECO: %s, setup %.1f ps, hold %.1f ps" $when $setup $hold]
  if {$pins != {}} {
    set ends [get_pins $pins]
    set setup [get_property [lindex [find_timing_paths -to $ends -path_delay max -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $ends -path_delay min -sort_by_slack] 0] slack]
    puts [format "ECO: %s, changed registers setup %.1f ps, hold %.1f ps" $when $setup $hold]
  }
  return [list $setup $hold]
}

extract_routed 5_5_revb_before
report_slacks before {}

# Note each instance's master and place, for the counts at the end
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# A register by its name in the RTL, with the suffix that synthesis adds.
# The database keeps bus brackets escaped.
proc find_register {base} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {[$inst findITerm CLK] == "NULL"} {
      continue
    }
    if {$name == $base || [string first "$base\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 970 "ECO: [llength $found] registers named $base, expected one."
  }
  return [lindex $found 0]
}

# Net on a pin, which must be connected
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    utl::error FLW 971 "ECO: [$inst getName]/$pin is not connected."
  }
  return $net
}

# Register names of the resynthesized netlist
set handle [open $::env(ECO_NETLIST)]
set netlist [read $handle]
close $handle
proc synthesized_name {base} {
  set pattern "\\\\([string map {. \\. \[ \\\[ \] \\\] $ \\$} $base]\\S*)\\s"
  set names [lsort -unique [lmap {all name} [regexp -all -inline $pattern $::netlist] {set name}]]
  if {[llength $names] != 1} {
    utl::error FLW 972 "ECO: [llength $names] registers named $base* in $::env(ECO_NETLIST)."
  }
  return [lindex $names 0]
}

# Spare cluster, whose centre picks the nearest copy of each signal and the
# place of new cells
set spares {}
set x_sum 0
set y_sum 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
}
set anchor_x [expr {$x_sum / [llength $spares]}]
set anchor_y [expr {$y_sum / [llength $spares]}]

# Distance from the spares to the nearest pin of a net
proc distance {net} {
  set best -1
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set d [expr {abs($x - $::anchor_x) + abs($y - $::anchor_y)}]
    if {$best < 0 || $d < $best} {
      set best $d
    }
  }
  return $best
}

# Nearest copy of a signal of the wanted polarity, among the nets that
# buffers and inverters drive from its root net
proc nearest_copy {root invert} {
  set queue [list [list $root 0]]
  set best {}
  while {$queue != {}} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {$inverted == $invert && ($best == {} || [distance $net] < [distance $best])} {
      set best $net
    }
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $cell]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] != "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $cell]}]]
        }
      }
    }
  }
  if {$best == {}} {
    utl::error FLW 973 "ECO: no copy of [$root getName] of that polarity."
  }
  return $best
}

# Registers of the change
set reset_sync [find_register u_core_reset_sync.sync_second]
set pending_q [find_register u_dispatch.update_pending_q]
set grant_q [find_register u_dispatch.upd_grant_q]
set wait_q {}
set mask_q {}
foreach bit {0 1 2 3} {
  lappend wait_q [find_register spare_sdfhx1_$bit]
  lappend mask_q [find_register "u_dispatch.pair_mask_q\[$bit\]"]
}

# Inputs of the new logic. A flop drives only QN (the inverted state), and
# the grant input is the upd_grant_q D pin, which is ~reset & grant_update.
set signals [dict create \
  reset_n [nearest_copy [pin_net $reset_sync QN] 0] \
  pending [nearest_copy [pin_net $pending_q QN] 1] \
  grant [pin_net $grant_q D] \
  pair_n0 [pin_net [find_register {u_dispatch.update_pair_q[0]}] QN] \
  pair_n1 [pin_net [find_register {u_dispatch.update_pair_q[1]}] QN]]
foreach bit {0 1 2 3} {
  dict set signals wait_n$bit [pin_net [lindex $wait_q $bit] QN]
}
dict for {name net} $signals {
  puts [format "ECO: input %-8s net %s" $name [$net getName]]
}

# Gates of the change, one a line: instance, cell, inputs, output net. The
# wait counter (update_wait_q, on the spare flops) counts while an update
# waits and stops at 11, and pair_mask_q masks the waiting update's lane once
# the count is 11. The spares run out at the mask, whose NOR3 gates are new
# cells. Grant arrives late, so it passes at most three gates to a D pin.
#  instance        cell     inputs                           output
set gates {
  spare_nor2x1_2   NOR2x1   {A wait_n1  B wait_n0}             low_ones
  spare_invx1_2    INVx1    {A wait_n2}                        wait2
  spare_nor2x1_3   NOR2x1   {A wait_n3  B wait2}               high_bits
  spare_nand2x1_2  NAND2x1  {A low_ones B high_bits}           full_n
  spare_invx1_3    INVx1    {A full_n}                         full
  spare_nand2x1_3  NAND2x1  {A reset_n  B pending}             idle
  spare_nor2x1_4   NOR2x1   {A idle     B grant}               run
  spare_invx1_4    INVx1    {A run}                            stop
  spare_xor2x1_0   XOR2x1   {A wait_n0  B full_n}              next0_n
  spare_nor2x1_5   NOR2x1   {A stop     B next0_n}             wait_d0
  spare_xor2x1_1   XOR2x1   {A wait_n1  B wait_n0}             flip1
  spare_nor2x1_6   NOR2x1   {A flip1    B full}                next1_n
  spare_nor2x1_7   NOR2x1   {A stop     B next1_n}             wait_d1
  spare_xor2x1_2   XOR2x1   {A wait_n2  B low_ones}            next2_n
  spare_nand2x1_4  NAND2x1  {A run      B full_n}              counting_n
  spare_nor2x1_1   NOR2x1   {A counting_n B next2_n}           wait_d2
  spare_nand2x1_5  NAND2x1  {A wait2    B low_ones}            carry3_n
  spare_xor2x1_3   XOR2x1   {A wait_n3  B carry3_n}            next3
  spare_nand2x1_6  NAND2x1  {A run      B next3}               wait_d3_n
  spare_invx1_5    INVx1    {A wait_d3_n}                      wait_d3
  spare_invx1_6    INVx1    {A pair_n1}                        pair1
  spare_invx1_7    INVx1    {A pair_n0}                        pair0
  spare_nand2x1_7  NAND2x1  {A full     B pair_n1}             low_pair_n
  spare_nand2x1_1  NAND2x1  {A full     B pair1}               high_pair_n
  eco_mask0        NOR3x1   {A stop     B low_pair_n  C pair0}   mask_d0
  eco_mask1        NOR3x1   {A stop     B low_pair_n  C pair_n0} mask_d1
  eco_mask2        NOR3x1   {A stop     B high_pair_n C pair0}   mask_d2
  eco_mask3        NOR3x1   {A stop     B high_pair_n C pair_n0} mask_d3
}

# Nets whose connections change, and the cells that may be left driving nothing
set touched {}
set orphans {}
proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old != "NULL"} {
    dict set ::touched [$old getName] 1
    lappend ::orphans [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# Free rows nearest the spares, as runs of filler cells
proc filler_runs {} {
  set window [expr {20 * $::dbu}]
  set rows {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] != "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $::anchor_x) < $window && abs($y - $::anchor_y) < $window} {
      dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
  }
  set runs {}
  dict for {y fillers} $rows {
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      if {$run != {} && [lindex $filler 0] != [lindex $run end 1]} {
        lappend runs [list $y $run]
        set run {}
      }
      lappend run $filler
    }
    lappend runs [list $y $run]
  }
  return $runs
}

# Place a new cell on the nearest run of fillers wide enough, in place of them
proc place_on_fillers {inst} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach run [filler_runs] {
    lassign $run y fillers
    set x [lindex $fillers 0 0]
    if {[lindex $fillers end 1] - $x < $width} {
      continue
    }
    set d [expr {abs($x - $::anchor_x) + abs($y - $::anchor_y)}]
    if {$best == {} || $d < [lindex $best 0]} {
      set best [list $d $x $y $fillers]
    }
  }
  if {$best == {}} {
    utl::error FLW 974 "ECO: no free row near the spares for [$inst getName]."
  }
  lassign $best d x y fillers
  set orient [[lindex $fillers 0 2] getOrient]
  foreach filler $fillers {
    if {[lindex $filler 0] >= $x + $width} {
      break
    }
    odb::dbInst_destroy [lindex $filler 2]
    incr ::fillers_removed
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Edit the database between the incremental route's start and end
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental

# Rename the counter's spare flops and the mask flops as synthesis names them
foreach bit {0 1 2 3} {
  foreach {inst base} [list [lindex $wait_q $bit] "u_dispatch.update_wait_q\[$bit\]\$" \
                            [lindex $mask_q $bit] "u_dispatch.pair_mask_q\[$bit\]\$"] {
    set name [string map {[ \\[ ] \\]} [synthesized_name $base]]
    set old [$inst getName]
    if {$old != $name} {
      puts "ECO: $old renamed $name"
      $inst rename $name
      dict set start $name [dict get $start $old]
      dict unset start $old
    }
  }
}

# Make the output nets, then wire each gate, spare or new
set fillers_removed 0
foreach {name master pins output} $gates {
  dict set signals $output [odb::dbNet_create $block eco_$output]
}
foreach {name master pins output} $gates {
  set inst [$block findInst $name]
  set cell ${master}_ASAP7_75t_R
  if {$inst == "NULL"} {
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    place_on_fillers $inst
  } elseif {[[$inst getMaster] getName] != $cell} {
    utl::error FLW 975 "ECO: $name is a [[$inst getMaster] getName], not a $cell."
  }
  $inst setDoNotTouch 0
  foreach {pin signal} $pins {
    connect [$inst findITerm $pin] [dict get $signals $signal]
  }
  connect [$inst findITerm Y] [dict get $signals $output]
  $inst setDoNotTouch 1
}

# Connect the registers' D pins, which revision A ties low
foreach bit {0 1 2 3} {
  connect [[lindex $wait_q $bit] findITerm D] [dict get $signals wait_d$bit]
  connect [[lindex $mask_q $bit] findITerm D] [dict get $signals mask_d$bit]
}

# Remove the tie cells and their buffers that now drive nothing
set removed {}
while {$orphans != {}} {
  set orphans [lassign $orphans name]
  set net [$block findNet $name]
  if {$net == "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads > 0 || $driver == "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} {
    utl::error FLW 976 "ECO: [$inst getName] is left driving nothing."
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input != "NULL"} {
      lappend orphans [$input getName]
      dict set touched [$input getName] 1
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  dict unset touched $name
  odb::dbNet_destroy $net
}

# Destroy the wires of every net whose pins changed, so that the router
# takes them up again
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_revb_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
  utl::error FLW 978 "ECO: the design has unrouted nets."
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_5_revb_antennas.log] > 0} {
  utl::error FLW 979 "ECO: antenna violations, see 5_5_revb_antennas.log."
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# Time the routed change, overall and at the registers that it feeds
extract_routed 5_5_revb_after
set ends {}
foreach inst [concat $wait_q $mask_q] {
  lappend ends [$inst getName]/D
}
lassign [report_slacks after $ends] setup hold
set report $::env(REPORTS_DIR)/5_5_revb.timing.rpt
report_checks -path_delay max -corner slow -to [get_pins $ends] -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -corner fast -to [get_pins $ends] -format full_clock_expanded -digits 1 >> $report
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0}]
if {$setup < 0 || $hold < $hold_target} {
  utl::error FLW 977 "ECO: the changed registers miss timing, see 5_5_revb.timing.rpt."
}

# Count the change against the start, fillers apart
set added 0
set moved 0
set resized 0
set fill_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start $name]} {
    if {[[$inst getMaster] getType] == "CORE_SPACER"} {
      incr fill_added
    } else {
      incr added
    }
    continue
  }
  set was [dict get $start $name]
  if {[lindex $was 0] != [lindex $now 0]} {
    incr resized
  }
  if {[lrange $was 1 end] != [lrange $now 1 end]} {
    incr moved
  }
}
puts "ECO: cells added $added, moved $moved, resized $resized, removed [llength $removed] ([join $removed {, }])"
puts "ECO: fillers removed $fillers_removed, added $fill_added"
puts "ECO: nets rerouted $rerouted"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
