# Pin placement

source $::env(FLOW_DIR)/geometry.tcl

# Constrain the ports that match the patterns to one stretch of an edge, in
# name order. A pattern may match nothing (lane_busy exists in the trial
# netlist only), but every port must end up in some group.
proc pin_group {region patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names == {}} {
    utl::error FLW 902 "No port matches $patterns."
  }
  set names [lsort -dictionary $names]
  set_io_pin_constraint -region $region -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
  lappend ::grouped_ports {*}$names
  puts "Pins: [llength $names] on $region ($patterns)"
}

set ::grouped_ports {}

lassign [die_box] die_x0 die_y0 die_x1 die_y1
set kind $::env(FLOORPLAN_KIND)

# Lane: every signal pin on the east edge, gradient bus at the north end, results at the south end
if {$kind == "partition" && $::env(DESIGN_NAME) == "wleq_lane"} {
  set third [expr {($die_y1 - $die_y0) / 3}]
  set y1 [format %.3f [expr {$die_y0 + $third}]]
  set y2 [format %.3f [expr {$die_y0 + 2 * $third}]]
  pin_group "right:$y2-$die_y1" {grad_*}
  pin_group "right:$y1-$y2" {clk reset lane_id* grant_* pair_* scan_en}
  pin_group "right:$die_y0-$y1" {result_* scan_in* scan_out* lane_busy}
}

# Update partition: error streams on the north edge, the rest on the south edge
if {$kind == "partition" && $::env(DESIGN_NAME) == "wleq_update"} {
  pin_group "top:*" {err_*}
  pin_group "bottom:*" {clk reset pair_* grad_* upd_* cfg_* stat_* scan_*}
}

# Top: streams on the west and east edges at the middle channel
if {$kind == "top"} {
  lassign [middle_channel] channel_y0 channel_y1
  lassign [top_region] region_x0 region_y0 region_x1 region_y1
  set update_x0 [lindex [dict get [partition_plan] u_update] 0]
  set update_x1 [expr {$update_x0 + [lindex [master_size wleq_update] 0]}]
  set middle [expr {($die_x1 - $die_x0) / 2}]
  pin_group "left:$channel_y0-$channel_y1" {bin_*}
  pin_group "right:$channel_y0-$channel_y1" {eq_*}
  pin_group [format "top:%.3f-%.3f" $update_x0 $update_x1] {err_*}
  pin_group [format "bottom:%.3f-%.3f" [expr {$middle - 3}] [expr {$middle + 3}]] {clk rst_n}
  pin_group [format "bottom:%.3f-%.3f" $region_x0 [expr {$middle - 4}]] {s_axi_aw* s_axi_w* s_axi_b*}
  pin_group [format "bottom:%.3f-%.3f" [expr {$middle + 4}] $region_x1] {s_axi_ar* s_axi_r* axi_clk_out axi_rst_n scan_*}
}

# Refuse a port that no group names, since the placer would put it anywhere
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $::grouped_ports} {
    utl::error FLW 903 "Port $name has no pin group."
  }
}

# Put every pin where the level's pin plan has it, so that the pins stay
# where the chip and the top's wiring to the partitions expect them. Without
# a plan the placer chooses inside the groups above.
set plan_file $::env(FLOW_DIR)/$::env(DESIGN_NAME)/pins.txt
if {[info exists ::env(PIN_PLAN)]} {
  set plan_file $::env(PIN_PLAN)
}
if {[file exists $plan_file]} {
  set handle [open $plan_file]
  set planned {}
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 6} {
      utl::error FLW 907 "Unparsed line in [file tail $plan_file]: $line"
    }
    lassign $line name layer x y width height
    if {[get_ports -quiet $name] == {}} {
      utl::error FLW 908 "The pin plan names $name, which is no port."
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict set planned $name 1
  }
  close $handle
  foreach name $::grouped_ports {
    if {![dict exists $planned $name]} {
      utl::error FLW 909 "The pin plan has no place for $name."
    }
  }
  puts "Pins: [dict size $planned] placed from the pin plan"
} else {
  place_pins -hor_layers M4 -ver_layers M5
}
