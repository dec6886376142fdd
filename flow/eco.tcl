# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires and time them at every corner
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc slacks {} {
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

extract_routed 5_4_eco_before

# Level's own constraints for the routed repair
if {[info exists ::env(ECO_CONSTRAINTS_TCL)]} {
  source $::env(ECO_CONSTRAINTS_TCL)
}
lassign [slacks] setup hold
puts [format "ECO: before, setup %.1f ps, hold %.1f ps" $setup $hold]

# Repair only where the routed slack misses the margins that the stages
# before aimed at
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0}]
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0}]
if {$setup >= $setup_target && $hold >= $hold_target} {
  puts "ECO: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Note each instance's master and place, to find the nets that the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the extracted parasitics, with the fillers out of the rows
remove_fillers
global_route -start_incremental
if {[info exists ::env(HOLD_NETS_TCL)]} {
  source $::env(HOLD_NETS_TCL)
}
# Hold repair works on global routes, so a level may ask it to keep more
# setup slack in hand than the wires will leave
set hold_options {}
if {[info exists ::env(ECO_HOLD_SETUP_MARGIN)]} {
  set hold_options [list -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)]
}
if {$hold < $hold_target} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_options -verbose
}

# Buffer the load pin of each hold endpoint that repair left under the
# target. Repair leaves a net alone whose driver is on the clock network,
# such as the AXI clock divider, which also starts a scan chain hop.
set hold_buffers 0
set hold_buffer_cell BUFx2_ASAP7_75t_R
foreach end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 20 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if {[get_property $end slack] >= $hold_target || [get_property $pin slack_max] < 50} {
    continue
  }
  insert_buffer -buffer_cell $hold_buffer_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
  incr hold_buffers
  puts "ECO: hold buffer on [get_full_name $pin], slack [format %.1f [get_property $end slack]] ps"
}
puts "ECO: $hold_buffers hold buffers on load pins"

# A level with a setup target repairs setup also where hold repair took
# the slack under it
if {[info exists ::env(ECO_SETUP_TARGET)]} {
  set setup [sta::worst_slack -max]
  puts [format "ECO: after hold repair, setup %.1f ps" $setup]
}
if {$setup < $setup_target} {
  # Repair leaves the clock gates alone (they are on the don't-use list), and
  # a late enable meets the gate's own setup time, about 23 ps shorter at SS
  # in the SLVT flavor of the same footprint. Each gate whose enable is
  # within the repair's setup margin of a miss takes its SLVT twin, then
  # repair does the rest.
  set swapped 0
  foreach end [find_timing_paths -path_delay max -slack_max $::env(SETUP_SLACK_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set cell [get_property $pin instance]
    set master [get_property $cell ref_name]
    if {![regexp {^(ICGx\d+_ASAP7_75t)_(R|L)$} $master -> base]} {
      continue
    }
    if {[get_lib_cells -quiet */${base}_SL] eq ""} {
      continue
    }
    puts "ECO: clock gate [get_full_name $cell] $master to ${base}_SL, enable slack [format %.1f [get_property $end slack]] ps"
    # The clock gates are kept from the repair's hands; this swap keeps the
    # function, the footprint and the pins
    unset_dont_touch $cell
    replace_cell $cell ${base}_SL
    set_dont_touch $cell
    incr swapped
  }
  puts "ECO: $swapped clock gates to SLVT"
  repair_timing -setup -setup_margin $setup_target -verbose
}
detailed_placement

# Destroy the wires of every net on a new, moved or resized instance, so that
# the router takes them up again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] == $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_routed 5_4_eco_after
lassign [slacks] setup hold
puts [format "ECO: after, setup %.1f ps, hold %.1f ps" $setup $hold]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
