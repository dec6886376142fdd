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

# Registers, spares and input nets of the change, picked as revision A's
# routing hooks picked them
source $::env(ECO_SELECT_TCL)
source $::env(NET_LAYERS_TCL)
eco_select

# List the changed registers by their RTL names, for the equivalence proof.
# The instances keep revision A's names, since a metal-only change renames
# nothing.
set handle [open $::env(RESULTS_DIR)/5_5_revb_registers.txt w]
foreach bit {0 1 2 3} {
  set wait [lindex $wait_q $bit]
  set mask [lindex $mask_q $bit]
  puts "ECO: update_wait_q\[$bit\] on [$wait getName]"
  puts $handle "u_dispatch.update_wait_q\[$bit\] [$wait getName]"
  puts $handle "u_dispatch.pair_mask_q\[$bit\] [string map {\\[ [ \\] ]} [$mask getName]]"
}
close $handle

dict for {name net} $signals {
  puts [format "ECO: input %-8s net %s" $name [$net getName]]
}

# Nets whose connections change
set touched {}
proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old != "NULL"} {
    dict set ::touched [$old getName] 1
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# Edit the database between the incremental route's start and end
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental

# Make the output nets, then wire each gate's spare. The tie cells stay, on
# the inputs of the spares that are left.
foreach {master pins output} $gates {
  dict set signals $output [odb::dbNet_create $block eco_$output]
}
foreach {master pins output} $gates {
  set inst [dict get $gate_spares $output]
  $inst setDoNotTouch 0
  foreach {pin signal} $pins {
    connect [$inst findITerm $pin] [dict get $signals $signal]
  }
  connect [$inst findITerm Y] [dict get $signals $output]
  $inst setDoNotTouch 1
  puts [format "ECO: %-12s on %s" $output [$inst getName]]
}

# Connect the registers' D pins, which revision A ties low
foreach bit {0 1 2 3} {
  connect [[lindex $wait_q $bit] findITerm D] [dict get $signals wait_d$bit]
  connect [[lindex $mask_q $bit] findITerm D] [dict get $signals mask_d$bit]
}

# Destroy the wires of every net whose pins changed, so that the router
# takes them up again. A tie net keeps its dont_touch through the edit.
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net
}

# List the rewired nets, against which the wiring difference judges the rest
set handle [open $::env(RESULTS_DIR)/5_5_revb_nets.txt w]
foreach net $rerouted {
  puts $handle [$net getName]
}
close $handle

# Route the rewired nets no higher than ECO_TOP_LAYER. Masks above it still
# change where one of these nets had wire there in revision A.
set top_layer $::env(ECO_TOP_LAYER)
if {[[$db getTech] findLayer $top_layer] == "NULL"} {
  utl::error FLW 1009 "ECO: no layer $top_layer for ECO_TOP_LAYER."
}
hold_net_layers [get_nets [lmap net $rerouted {$net getName}]] $::env(MIN_ROUTING_LAYER)-$top_layer
puts "ECO: [llength $rerouted] nets routed on $::env(MIN_ROUTING_LAYER) to $top_layer"
global_route -end_incremental

# Hold every other routed net as a special net while the router runs. The
# router moves neighbours and clock trunks to make way, whatever their wire
# type or dont_touch, but it leaves special wiring alone.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL" && ![dict exists $touched [$net getName]]} {
    $net setSpecial
    lappend held $net
  }
}
puts "ECO: [llength $held] routed nets held"
set drc_report $::env(REPORTS_DIR)/5_5_revb_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
foreach net $held {
  $net clearSpecial
}

# Stop on any violation left, which the held wires can cause where the
# router would otherwise have moved them
if {[file size $drc_report] > 0} {
  utl::error FLW 1010 "ECO: the route left violations, see 5_5_revb_drc.rpt."
}
if {![design_is_routed -verbose]} {
  utl::error FLW 1006 "ECO: the design has unrouted nets."
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_5_revb_antennas.log] > 0} {
  utl::error FLW 1007 "ECO: antenna violations, see 5_5_revb_antennas.log."
}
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
# ECO_REPORT=1 is the measurement and closure mode: a miss is stated and every
# output is still written, so that it can be measured and carried. The release
# build leaves it unset and keeps the stop.
set report_mode [expr {[info exists ::env(ECO_REPORT)] && $::env(ECO_REPORT) == 1}]
if {$setup < 0 || $hold < $hold_target} {
  if {$report_mode} {
    utl::warn FLW 1011 "ECO: the changed registers miss timing (setup $setup, hold $hold), see 5_5_revb.timing.rpt; ECO_REPORT=1 carries the miss."
  } else {
    utl::error FLW 1005 "ECO: the changed registers miss timing, see 5_5_revb.timing.rpt."
  }
}

# Count the change against the start, fillers and taps included. A
# metal-only change adds, removes, moves and resizes nothing.
set added 0
set moved 0
set resized 0
set removed 0
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names $name 1
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start $name]} {
    incr added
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
foreach name [dict keys $start] {
  if {![dict exists $names $name]} {
    incr removed
  }
}
puts "ECO: cells added $added, removed $removed, moved $moved, resized $resized"
puts "ECO: nets rewired [llength $rerouted]"
if {$added + $removed + $moved + $resized > 0} {
  utl::error FLW 1008 "ECO: the change is not metal-only."
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
