# Outline from the netlist

source $::env(FLOW_DIR)/geometry.tcl

# Keep the cells that carry a generated clock, and those kept by name, out
# of the floorplan's buffer removal and of every later repair
set kept {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![catch {get_property $source is_port} is_port] && !$is_port} {
      lappend kept {*}[get_cells -of_objects $source]
    }
  }
}
if {[info exists ::env(KEEP_CELLS)]} {
  foreach pattern $::env(KEEP_CELLS) {
    set cells [get_cells -quiet $pattern]
    if {$cells == {}} {
      utl::error FLW 904 "No cell matches $pattern, which the flow must keep."
    }
    lappend kept {*}$cells
  }
}
if {$kept != {}} {
  set_dont_touch $kept
  puts "Outline: kept [llength $kept] cells ([join [lmap cell $kept {get_full_name $cell}] {, }])"
}

# Sum the standard cell and macro area of the netlist
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend masters [$inst getMaster]
}
set area [netlist_area $masters]
puts [format "Outline: %d flops, cells %.1f um2, scan adds %.1f um2, macros %.1f um2" \
  [dict get $area flops] [dict get $area cells] [dict get $area scan] [dict get $area macros]]

# Give a partition its released core width at the common partition height,
# which the outline step chose from all partitions for a die near 1.6:1. The
# width was sized once to the starting utilization and is now part of the
# outline that the top and the die area depend on, so a later netlist only
# changes the utilization that it starts from.
set margin $::env(PARTITION_MARGIN)
set x_grid 0.432
if {$::env(FLOORPLAN_KIND) == "partition"} {
  source $::env(OUTLINE_FILE)
  set core_area [core_area_of $area]
  set core_h [expr {$partition_height - 2 * $margin}]
  set core_w $::env(PARTITION_CORE_WIDTH)
  set die_w [expr {$core_w + 2 * $margin}]
  set die_h $partition_height
  set start [expr {100 * $::env(PARTITION_UTILIZATION) * $core_area / ($core_w * $core_h)}]
  puts [format "Outline: core %.1f um2 at %.0f%% would be %.3f um wide, the fixed %.3f um starts at %.1f%%, die %.3f x %.3f um" \
    $core_area [expr {100 * $::env(PARTITION_UTILIZATION)}] [expr {$core_area / $core_h}] $core_w $start $die_w $die_h]
}

# Build the die from the blocks: lanes in the corners, update and the top region in the middle column
if {$::env(FLOORPLAN_KIND) == "top"} {
  lassign [master_size wleq_lane] lane_w lane_h
  lassign [master_size wleq_update] update_w update_h
  set row_h [expr {max($lane_h, $update_h)}]
  set keepout_area [expr {$::env(KEEPOUT_SIZE) * $::env(KEEPOUT_SIZE)}]
  set region_area [expr {[core_area_of $area] + $keepout_area / $::env(PARTITION_UTILIZATION)}]
  set region_w [snap_up [expr {$region_area / $row_h}] $x_grid]
  set center_w [expr {max($update_w, $region_w)}]
  set die_w [expr {2 * $::env(DIE_MARGIN) + 2 * $lane_w + 2 * $::env(CHANNEL_X) + $center_w}]
  set die_h [expr {2 * $::env(DIE_MARGIN) + 2 * $row_h + $::env(CHANNEL_Y)}]
  puts [format "Outline: top region needs %.1f um2 (%.3f um wide), update is %.3f um wide" \
    $region_area $region_w $update_w]
  puts [format "Outline: die %.3f x %.3f um, aspect %.2f" $die_w $die_h [expr {$die_w / $die_h}]]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
