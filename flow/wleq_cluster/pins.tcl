# Top pin placement

source $::env(FLOW_DIR)/pins.tcl

# Move the error stream pins to the north ends of the channels beside the
# update partition, the A stream west and the rest east, in the order of
# the partition's own pins. Their port buffers can stand only in the
# channels, since the strip between the die's north edge and the partition
# has no rows. With the pins above the partition, every net ran through
# that 2.16 um strip twice and overflowed global routing.
lassign [dict get [partition_plan] u_update] update_x update_y update_orient
set update_x1 [expr {$update_x + [lindex [master_size wleq_update] 0]}]
set west_x [expr {$update_x - $::env(CHANNEL_X) + 1}]
set east_x [expr {$update_x1 + 1}]
lassign [track_pattern M5] track_offset track_pitch
set pitch [expr {2 * $track_pitch / 1000.0}]
proc place_run {names x0 pitch track_offset track_pitch} {
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set x [expr {$track_offset / 1000.0 + ceil(($x0 - $track_offset / 1000.0) / ($track_pitch / 1000.0)) * $track_pitch / 1000.0}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [format %.3f $x] $die_y1] \
      -pin_size {0.024 0.084} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  puts [format "Pins: %d error stream pins from x %.3f" [llength $names] $x0]
}
set west_names [lsort -dictionary [lmap port [get_ports err_a_*] {get_full_name $port}]]
set east_names {}
foreach port [get_ports err_*] {
  set name [get_full_name $port]
  if {$name ni $west_names} {
    lappend east_names $name
  }
}
place_run $west_names $west_x $pitch $track_offset $track_pitch
place_run [lsort -dictionary $east_names] $east_x $pitch $track_offset $track_pitch
