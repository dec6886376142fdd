# Floorplan geometry

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 901 "Master $name is not loaded."
  }
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Offset and pitch of a layer's preferred-direction tracks in nanometres
proc track_pattern {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] == "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set scale [expr {1000.0 / [$block getDbUnitsPerMicron]}]
  return [list [expr {round($origin * $scale)}] [expr {round($step * $scale)}]]
}

# Lower-left y of a block copy such that its M4 pins, which sit on the
# block's own M4 tracks, also fall on the top's M4 tracks once the copy is
# flipped about x (MX, R180). Worked in nanometres to stay exact.
proc snap_track_y {y height orient} {
  lassign [track_pattern M4] offset pitch
  set y_nm [expr {round($y * 1000)}]
  set mirrored [expr {$orient in {MX R180}}]
  set height_nm [expr {$mirrored ? round($height * 1000) : 0}]
  set target [expr {$mirrored ? 2 * $offset : 0}]
  set y_nm [expr {$y_nm + (($target - $y_nm - $height_nm) % $pitch + $pitch) % $pitch}]
  return [format %.3f [expr {$y_nm / 1000.0}]]
}

# Placement of the hardened blocks and the top region in the 3 x 2 grid
proc partition_plan {} {
  lassign [die_box] x0 y0 x1 y1
  lassign [master_size wleq_lane] lane_w lane_h
  lassign [master_size wleq_update] update_w update_h
  set margin $::env(DIE_MARGIN)
  set row_h [expr {max($lane_h, $update_h)}]
  set north_y [expr {$margin + $row_h + $::env(CHANNEL_Y)}]
  set center_x [expr {$margin + $lane_w + $::env(CHANNEL_X)}]
  set east_x [expr {$x1 - $margin - $lane_w}]

  dict set plan u_lane0 [list $margin [snap_track_y $margin $lane_h R0] R0]
  dict set plan u_lane1 [list $east_x [snap_track_y $margin $lane_h MY] MY]
  dict set plan u_lane2 [list $margin [snap_track_y $north_y $lane_h MX] MX]
  dict set plan u_lane3 [list $east_x [snap_track_y $north_y $lane_h R180] R180]
  dict set plan u_update [list $center_x [snap_track_y $north_y $update_h R0] R0]
  return $plan
}

proc top_region {} {
  lassign [die_box] x0 y0 x1 y1
  lassign [master_size wleq_lane] lane_w lane_h
  set margin $::env(DIE_MARGIN)
  set left [expr {$margin + $lane_w + $::env(CHANNEL_X)}]
  set right [expr {$x1 - $margin - $lane_w - $::env(CHANNEL_X)}]
  return [list $left $margin $right [expr {$margin + $lane_h}]]
}

proc middle_channel {} {
  lassign [die_box] x0 y0 x1 y1
  lassign [master_size wleq_lane] lane_w lane_h
  set bottom [expr {$::env(DIE_MARGIN) + $lane_h}]
  return [list $bottom [expr {$bottom + $::env(CHANNEL_Y)}]]
}

proc keepout_box {} {
  lassign [die_box] x0 y0 x1 y1
  set x [expr {($x1 - $x0) / 2 + $::env(KEEPOUT_OFFSET_X)}]
  set y $::env(KEEPOUT_Y)
  set size $::env(KEEPOUT_SIZE)
  return [list $x $y [expr {$x + $size}] [expr {$y + $size}]]
}

# Area of a netlist from its cell masters (one entry per instance): plain
# cells, what the scan flop swap adds, macros other than the hardened blocks
proc netlist_area {masters} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set area [dict create cells 0.0 scan 0.0 macros 0.0 flops 0]
  foreach master $masters {
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
      if {$name ni {wleq_lane wleq_update}} {
        dict set area macros [expr {[dict get $area macros] + $size}]
      }
      continue
    }
    dict set area cells [expr {[dict get $area cells] + $size}]
    if {[regsub {^DFFHQNx([0-9])} $name {SDFHx\1} scan_name]} {
      set scan_master [$db findMaster $scan_name]
      set scan_size [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
      dict set area scan [expr {[dict get $area scan] + $scan_size - $size}]
      dict incr area flops
    }
  }
  return $area
}

# Core area that a netlist needs at the partitions' starting utilization
proc core_area_of {area} {
  set grown [expr {([dict get $area cells] + [dict get $area scan]) * $::env(CELL_GROWTH)}]
  return [expr {($grown + [dict get $area macros]) / $::env(PARTITION_UTILIZATION)}]
}
