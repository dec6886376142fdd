# Macro and block placement

source $::env(FLOW_DIR)/geometry.tcl

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Place a macro near the given corner. The placer moves it by up to a track
# pitch so that its pins fall on the routing tracks, without which the
# router finds no access to the register file pins.
proc place_fixed {name x y orient} {
  set x [format %.3f $x]
  set y [format %.3f $y]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "Macros: %s at %.3f %.3f %s (asked %s %s)" $name [um $placed_x] [um $placed_y] $orient $x $y]
}

# Place a row of register files with their pins (west edge in R0) turned to
# the east by MY, each followed by a gap for its drivers and hold buffers.
proc place_row {names x y gap} {
  foreach name $names {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    place_fixed $name $x $y MY
    set x [expr {$x + [um [$master getWidth]] + $gap}]
  }
}

lassign [die_box] die_x0 die_y0 die_x1 die_y1
set gap $::env(MACRO_GAP)
set row_grid 0.27

# Lane: the four tap banks in a row across the west half, centred in height
if {$::env(DESIGN_NAME) == "wleq_lane"} {
  set banks [macros_of fakeregfile_64x64]
  set height [lindex [master_size fakeregfile_64x64] 1]
  set y [snap_down [expr {($die_y1 - $height) / 2}] $row_grid]
  place_row $banks $::env(PARTITION_MARGIN) $y $gap
}

# Update partition: error park, capture and power memories in one row
if {$::env(DESIGN_NAME) == "wleq_update"} {
  set memories [macros_of fakeregfile_128x64]
  set height [lindex [master_size fakeregfile_128x64] 1]
  set y [snap_down [expr {($die_y1 - $height) / 2}] $row_grid]
  place_row $memories $::env(PARTITION_MARGIN) $y $gap
}

# Top: blocks in the 3 x 2 grid, park memories at the top region's north-west
if {$::env(DESIGN_NAME) == "wleq_cluster"} {
  dict for {name spot} [partition_plan] {
    place_fixed $name {*}$spot
  }
  lassign [top_region] region_x0 region_y0 region_x1 region_y1
  set park [macros_of fakeregfile_128x64]
  set height [lindex [master_size fakeregfile_128x64] 1]
  set y [snap_down [expr {$region_y1 - $height - 1}] $row_grid]
  place_row $park [expr {$region_x0 + 1}] $y $gap
}
