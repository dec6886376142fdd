# AXI4-Lite timing on the forwarded clock

set forwarded [get_ports axi_clk_out]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set period [get_property [get_clocks axi_clk_out] period]

# Sweep points: slews on clk and the AXI4-Lite inputs, loads on axi_clk_out
# and the AXI4-Lite outputs. A load counts the pin's own capacitance, as in
# the model writer's tables.
set clock_slews {0 10 20 40 80 160}
set clock_loads {2.88 5.76 11.52 23.04 46.08 92.16}
set data_slews {0 10 20 40 80 160}
set data_loads {2.88 5.76 23.04 46.08 92.16}

# Take other loads on axi_clk_out only where the stop test gives them
if {[env_var_exists_and_non_empty VIEW_CLOCK_LOADS]} {
  set clock_loads $::env(VIEW_CLOCK_LOADS)
}

# Read the model writer's output and the capacitance of each pin in it. The
# stop test gives a damaged copy in its place.
set raw_liberty $::env(VIEW_WORK)/wleq_cluster_${view_corner}.raw.lib
if {[env_var_exists_and_non_empty VIEW_RAW_LIBERTY]} {
  set raw_liberty $::env(VIEW_RAW_LIBERTY)
}
set handle [open $raw_liberty]
set lines [split [read $handle] \n]
close $handle
set pin_capacitance {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> value]} {
    dict set pin_capacitance $pin $value
    set pin ""
  }
}

proc set_total_load {capacitances total ports} {
  foreach port $ports {
    set own [dict get $capacitances [get_full_name $port]]
    if {$own > $total} {
      utl::error FLW 984 "[get_full_name $port] has $own fF of its own, above the table's load of $total fF."
    }
    set_load [expr {$total - $own}] $port
  }
}

# Give the divided clocks back their insertion from clk, which the model
# writer's session holds at zero
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    unset_clock_latency -source $clock
  }
}

# Zero the AXI4-Lite budgets and the uncertainty, so that each slack reads
# as the port's own figure against the pin, and take clk ideal
set_clock_uncertainty 0 [all_clocks]
set_input_delay -clock axi_clk_out 0 $axi_inputs
set_output_delay -clock axi_clk_out 0 $axi_outputs
set_input_transition 0 [get_ports clk]

proc port_slack {port property} {
  set value [get_property $port $property]
  if {$value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# Margins of the AXI4-Lite tables, in ps, from the causes of their gaps to
# flat timing, rounded up to 0.1 ps. This session times the top on the
# partitions' models, whose clock pins load the tree as lumped
# capacitances, and the die's clock lands later on the lumped clk pin.
# Together they read the tables up to 0.15 ps better than flat timing on
# the 0.833 ns measurement layout (run record 028, setup of s_axi_rvalid,
# slow), against 0.08 ps on release 2.0's. An input pin is one lumped
# capacitance to the chip's timer, which drives it with a ramp into the
# tables. Flat timing drives the wire inside from the real driver, and with
# the constraints' BUFx4 read the hold of s_axi_wdata[8] 1.20 ps worse
# than the model did on release 2.0's layout (slow).
set table_margin 0.2
set input_hold_margin 1.3

# Measure setup and hold of the inputs with the constraints' derates, as the
# model writer does for its own checks. The die's derates never reach a check
# value, so the cluster's variation has to be inside it.
set figures {}
foreach load $clock_loads {
  set_total_load $pin_capacitance $load $forwarded
  foreach slew $data_slews {
    set_input_transition $slew $axi_inputs
    foreach port $axi_inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup [port_slack $port slack_max_$edge]
        set hold [port_slack $port slack_min_$edge]
        dict lappend figures $name,setup_$edge [expr {$setup eq "" ? "" : $period - $setup + $table_margin}]
        dict lappend figures $name,hold_$edge [expr {$hold eq "" ? "" : $input_hold_margin - $hold}]
      }
    }
  }
}

# Take the design's derates from the constraints
set handle [open $sdc_file]
set sdc_lines [split [read $handle] \n]
close $handle
set derates {}
foreach line $sdc_lines {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind value]} {
    dict set derates $side,$kind $value
  }
}
foreach side {early late} {
  set cell [expr {[dict exists $derates $side,cell] ? [dict get $derates $side,cell] : 1.0}]
  set net [expr {[dict exists $derates $side,net] ? [dict get $derates $side,net] : 1.0}]
  if {$cell != $net} {
    utl::error FLW 985 "The $side derates of cells ($cell) and nets ($net) differ, so no one factor takes an output delay back to flat timing."
  }
  set derate($side) $cell
}

# Measure the outputs with the derates, and divide each figure by the derate
# that the die applies to it. The die derates an output delay as one piece,
# while flat timing derates the register's clock branch late and the pin's
# branch early, so a nominal delay reads better at the die than flat.
set related_slews {}
foreach load $clock_loads {
  set_total_load $pin_capacitance $load $forwarded
  lappend related_slews [get_property $forwarded slew_max_rise]
  foreach output_load $data_loads {
    set_total_load $pin_capacitance $output_load $axi_outputs
    foreach port $axi_outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set late [port_slack $port slack_max_$edge]
        set early [port_slack $port slack_min_$edge]
        dict lappend figures $name,late_$edge [expr {$late eq "" ? "" : ($period - $late) / $derate(late) + $table_margin}]
        dict lappend figures $name,early_$edge [expr {$early eq "" ? "" : $early / $derate(early) - $table_margin}]
        if {$load == [lindex $clock_loads 0]} {
          dict lappend figures $name,slew_$edge [get_property $port slew_max_$edge]
        }
      }
    }
  }
}

# The checks and output delays are looked up by the slew of axi_clk_out,
# which stands for its load, so they follow the pin's latency at the die
for {set index 1} {$index < [llength $related_slews]} {incr index} {
  if {[lindex $related_slews $index] <= [lindex $related_slews [expr {$index - 1}]]} {
    utl::error FLW 980 "The slew of axi_clk_out does not grow with its load: $related_slews."
  }
}

# Measure clk to axi_clk_out without derates, as the model writer's delays
# are. The pin falls at the clk edge half a forwarded period after the one
# that raises it.
unset_timing_derate
foreach slew $clock_slews {
  set_input_transition $slew [get_ports clk]
  foreach load $clock_loads {
    set_total_load $pin_capacitance $load $forwarded
    dict lappend figures forwarded,rise [get_property $forwarded arrival_max_rise]
    dict lappend figures forwarded,fall [expr {[get_property $forwarded arrival_max_fall] - $period / 2.0}]
    dict lappend figures forwarded,slew_rise [get_property $forwarded slew_max_rise]
    dict lappend figures forwarded,slew_fall [get_property $forwarded slew_max_fall]
  }
}

# Liberty tables
proc table_values {values columns} {
  set rows {}
  for {set start 0} {$start < [llength $values]} {incr start $columns} {
    set row [lmap value [lrange $values $start [expr {$start + $columns - 1}]] {format %.2f $value}]
    lappend rows "\"[join $row ,]\""
  }
  return " values([join $rows ",\\\n "]);"
}

proc table {kind template values columns} {
  return [list "        $kind\($template\) \{" [table_values $values $columns] "        \}"]
}

# One table of a port, left out where no path makes that edge. The sweep
# changes only slews and loads, so a port has its path at every point or at
# none.
proc port_table {figures name key kind template columns} {
  set values [dict get $figures $name,$key]
  if {[lindex $values 0] eq ""} {
    return {}
  }
  return [table $kind $template $values $columns]
}

proc timing_group {related type body {condition ""}} {
  if {[llength $body] == 0} {
    return {}
  }
  set lines [list "      timing() \{" "        related_pin : \"$related\";" "        timing_type : $type;"]
  if {$condition ne ""} {
    lappend lines "        sdf_cond : \"$condition\";"
  }
  return [concat $lines $body [list "      \}"]]
}

proc index_list {values} {
  return "\"[join [lmap value $values {format %g $value}] ,]\""
}

set templates [list \
  "  lu_table_template(forwarded_clock_delay) \{" \
  "    variable_1 : input_net_transition;" \
  "    variable_2 : total_output_net_capacitance;" \
  "    index_1([index_list $clock_slews]);" \
  "    index_2([index_list $clock_loads]);" \
  "  \}" \
  "  lu_table_template(forwarded_clock_check) \{" \
  "    variable_1 : related_pin_transition;" \
  "    variable_2 : constrained_pin_transition;" \
  "    index_1([index_list [lmap value $related_slews {format %.3f $value}]]);" \
  "    index_2([index_list $data_slews]);" \
  "  \}" \
  "  lu_table_template(forwarded_clock_output) \{" \
  "    variable_1 : input_net_transition;" \
  "    variable_2 : total_output_net_capacitance;" \
  "    index_1([index_list [lmap value $related_slews {format %.3f $value}]]);" \
  "    index_2([index_list $data_loads]);" \
  "  \}" \
  "  lu_table_template(forwarded_clock_slew) \{" \
  "    variable_1 : total_output_net_capacitance;" \
  "    index_1([index_list $data_loads]);" \
  "  \}"]

# Groups of each pin. The early delays go in the group with an sdf_cond, as
# in the model writer's own output arcs.
set columns [llength $clock_loads]
set groups [dict create axi_clk_out [timing_group clk rising_edge [concat \
  [table cell_rise forwarded_clock_delay [dict get $figures forwarded,rise] $columns] \
  [table rise_transition forwarded_clock_delay [dict get $figures forwarded,slew_rise] $columns] \
  [table cell_fall forwarded_clock_delay [dict get $figures forwarded,fall] $columns] \
  [table fall_transition forwarded_clock_delay [dict get $figures forwarded,slew_fall] $columns]]]]
set columns [llength $data_slews]
foreach port $axi_inputs {
  set name [get_full_name $port]
  dict set groups $name [concat \
    [timing_group axi_clk_out setup_rising [concat \
      [port_table $figures $name setup_rise rise_constraint forwarded_clock_check $columns] \
      [port_table $figures $name setup_fall fall_constraint forwarded_clock_check $columns]]] \
    [timing_group axi_clk_out hold_rising [concat \
      [port_table $figures $name hold_rise rise_constraint forwarded_clock_check $columns] \
      [port_table $figures $name hold_fall fall_constraint forwarded_clock_check $columns]]]]
}
set columns [llength $data_loads]
foreach port $axi_outputs {
  set name [get_full_name $port]
  set early [concat \
    [port_table $figures $name early_rise cell_rise forwarded_clock_output $columns] \
    [port_table $figures $name early_fall cell_fall forwarded_clock_output $columns]]
  set late [concat \
    [port_table $figures $name late_rise cell_rise forwarded_clock_output $columns] \
    [port_table $figures $name late_fall cell_fall forwarded_clock_output $columns]]
  set slews [concat \
    [table rise_transition forwarded_clock_slew [dict get $figures $name,slew_rise] $columns] \
    [table fall_transition forwarded_clock_slew [dict get $figures $name,slew_fall] $columns]]
  if {[llength $early] == 0 && [llength $late] == 0} {
    dict set groups $name {}
    continue
  }
  dict set groups $name [concat \
    [timing_group axi_clk_out rising_edge [concat $early $slews] "1'b1"] \
    [timing_group axi_clk_out rising_edge [concat $late $slews]]]
}

# Rewrite the model: the templates before the cell, the AXI4-Lite ports'
# groups on clk dropped, and the new groups at the end of each pin. The model
# writer has no way to relate a port to an output clock pin, so its groups
# are replaced here.
set text {}
set depth 0
set pin ""
set pin_depth 0
set group {}
set dropped {}
set written {}
foreach line $lines {
  if {[regexp {^\s*cell\s*\(} $line] && $depth == 1} {
    lappend text {*}$templates
  }
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pin $name
    set pin_depth $depth
  }
  set opened [regexp -all {\{} $line]
  set closed [regexp -all {\}} $line]
  if {$pin ne "" && [dict exists $groups $pin] && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
  } elseif {[llength $group]} {
    lappend group $line
  } else {
    if {$pin ne "" && $depth + $opened - $closed == $pin_depth} {
      if {[dict exists $groups $pin]} {
        lappend text {*}[dict get $groups $pin]
        lappend written $pin
      }
      set pin ""
    }
    lappend text $line
  }
  incr depth [expr {$opened - $closed}]

  # Keep a group of a measured pin only if it is not on clk
  if {[llength $group] && $depth == $pin_depth + 1} {
    if {[lsearch -regexp $group {related_pin : "clk";}] >= 0} {
      lappend dropped $pin
    } else {
      lappend text {*}$group
    }
    set group {}
  }
}
set missing [lmap name [dict keys $groups] {expr {$name in $written ? [continue] : $name}}]
if {[llength $missing]} {
  utl::error FLW 982 "No pin group in the model for [join $missing {, }]."
}

# Check that the ports moved onto axi_clk_out are exactly those that the
# writer had on clk
set timed {}
dict for {name body} $groups {
  if {$name ne "axi_clk_out" && [llength $body]} {
    lappend timed $name
  }
}
set dropped [lsort -unique $dropped]
if {$dropped ne [lsort $timed]} {
  set extra [lmap name $timed {expr {$name in $dropped ? [continue] : $name}}]
  set lost [lmap name $dropped {expr {$name in $timed ? [continue] : $name}}]
  utl::error FLW 983 "AXI4-Lite pins timed against axi_clk_out here but not on clk in the model: [join $extra {, }]; on clk in the model but untimed here: [join $lost {, }]."
}

# Write the model and report the arc
set handle [open $::env(VIEW_LIBERTY) w]
puts -nonewline $handle [join $text \n]
close $handle
puts [format "Forwarded clock: clk to axi_clk_out %.1f ps rising, %.1f ps falling at an ideal clk and %s fF" \
  [lindex [dict get $figures forwarded,rise] 1] [lindex [dict get $figures forwarded,fall] 1] [lindex $clock_loads 1]]
puts "Forwarded clock: [llength $timed] AXI4-Lite pins moved from clk to axi_clk_out"
