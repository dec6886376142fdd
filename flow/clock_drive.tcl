# Die's drive on the model's clock pin

# The die drives clk as one lumped capacitance, and the writer's tables
# start from an ideal ramp at the port, through the port's wire to the
# first clock buffer. Flat timing drives that wire from the real driver.
# The step times the clock sinks both ways here, with the constraints'
# driving cell, and leaves clock_early and clock_late (by edge of clk) to
# model_margins.tcl. A positive figure means that the die's clock reaches
# the registers later than flat timing's.

set clock_port [get_ports clk]

# Take the driving cell that the copy of the constraints left out
set drive_cell ""
set handle [open $::env(VIEW_SDC)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]\s*$} $line -> cell pin]} {
    set drive_cell $cell
    set drive_pin $pin
  }
}
close $handle
if {$drive_cell eq ""} {
  utl::error FLW 991 "No set_driving_cell on all inputs in $::env(VIEW_SDC), so the die's drive on clk cannot be measured."
}

# Read the capacitance range of clk and the writer's clock slews. The die
# loads the pin with the low end of its range early and the high end late.
set handle [open $drive_liberty]
set liberty_lines [split [read $handle] \n]
close $handle
set clock_loads {}
set related_slews {}
set pin ""
foreach line $liberty_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    continue
  }
  if {$pin eq "clk" && [regexp {^\s*(rise|fall)_capacitance_range\s*\(\s*([0-9.eE+-]+)\s*,\s*([0-9.eE+-]+)\s*\)} $line -> edge low high]} {
    dict set clock_loads $edge [list $low $high]
  }
  if {$related_slews eq "" && [regexp {^\s*variable_1 : related_pin_transition;} $line]} {
    set related_slews pending
  } elseif {$related_slews eq "pending" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> values]} {
    set related_slews [split $values ,]
  }
}
if {![dict exists $clock_loads rise] || ![dict exists $clock_loads fall]} {
  utl::error FLW 992 "The model gives clk no capacitance range, so the die's load on it cannot be measured."
}
if {[llength $related_slews] < 2} {
  utl::error FLW 992 "The model has no related pin slews to read the clock at."
}

# Clock sinks: the register clock pins that the clock of clk alone reaches.
# The divided clock's registers change edge through the divider.
set base_clock {}
foreach candidate [all_clocks] {
  if {![get_property $candidate is_generated]} {
    lappend base_clock $candidate
  }
}
if {[llength $base_clock] != 1} {
  utl::error FLW 987 "Expected one clock on clk, found [llength $base_clock]."
}
set base_name [get_full_name $base_clock]
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[lmap clock [get_property $pin clocks] {get_full_name $clock}] eq [list $base_name]} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  utl::error FLW 994 "No register clock pin that $base_name alone reaches, to measure the die's clock on."
}
set first_pin [lindex [get_pins -of_objects [get_nets -of_objects $clock_port] -filter "direction == input"] 0]

# Time with the constraints' derates, since the die derates its own drive
# and the writer derates its checks. The functional step took them off to
# measure the forwarded clock.
unset_timing_derate
set handle [open $sdc_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind value]} {
    set_timing_derate -$side -${kind}_delay $value
  }
}
close $handle

proc sink_arrivals {pins} {
  set values {}
  foreach pin $pins {
    foreach key {min_rise min_fall max_rise max_fall} {
      set value [get_property $pin arrival_$key]
      lappend values [expr {$value in {INF -INF} ? "" : $value}]
    }
  }
  return $values
}

# Ideal ramps at clk, as in the writer's session, at each of its slews.
# These go first, since a driving cell cannot be taken back.
set ramp {}
foreach slew $related_slews {
  set_input_transition $slew $clock_port
  lappend ramp [sink_arrivals $sinks]
}

# The real driver on the routed wire, as flat timing has it
set_driving_cell -lib_cell $drive_cell -pin $drive_pin $clock_port
set flat [sink_arrivals $sinks]

# The same driver into the pin's lumped capacitance, as the die has it,
# read at the first clock buffer, where no wire is left, from the edge at
# the port. Each edge takes its own range, and the early and late loads
# have to be set together for either to hold.
set lumped {}
foreach edge {rise fall} {
  lassign [dict get $clock_loads $edge] low high
  sta::set_pi_model -min clk 0 0 $low
  sta::set_pi_model -max clk 0 0 $high
  foreach side {min max} {
    set arrival [get_property $first_pin arrival_${side}_$edge]
    set edge_time [get_property $clock_port arrival_${side}_$edge]
    if {$arrival in {INF -INF} || $edge_time in {INF -INF}} {
      utl::error FLW 995 "No $side $edge arrival at [get_full_name $first_pin] with clk driven as the die drives it."
    }
    dict set lumped $side,$edge [list [expr {$arrival - $edge_time}] [get_property $first_pin slew_${side}_$edge]]
  }
}
read_spef $::env(VIEW_PARASITICS)

# Ramp arrival at the die's slew, read between the writer's slews as the
# die reads its tables
proc ramp_at {slews values slew} {
  set last [expr {[llength $slews] - 1}]
  if {$slew < [lindex $slews 0] || $slew > [lindex $slews $last]} {
    return ""
  }
  for {set index 0} {$index < $last - 1} {incr index} {
    if {$slew <= [lindex $slews [expr {$index + 1}]]} {
      break
    }
  }
  lassign [lrange $slews $index [expr {$index + 1}]] low high
  lassign [lrange $values $index [expr {$index + 1}]] below above
  if {$below eq "" || $above eq ""} {
    return ""
  }
  return [expr {$below + ($above - $below) * ($slew - $low) / ($high - $low)}]
}

# Difference at each sink, the die's way less the flat one. A margin takes
# the latest early difference and the earliest late one over the sinks.
set clock_early {}
set clock_late {}
foreach key {min_rise min_fall max_rise max_fall} key_index {0 1 2 3} {
  lassign [split $key _] side edge
  lassign [dict get $lumped $side,$edge] arrival slew
  set differences {}
  for {set index 0} {$index < [llength $sinks]} {incr index} {
    set column [expr {$index * 4 + $key_index}]
    set at [ramp_at $related_slews [lmap step $ramp {lindex $step $column}] $slew]
    set real [lindex $flat $column]
    if {$at ne "" && $real ne ""} {
      lappend differences [expr {$arrival + $at - $real}]
    }
  }
  if {[llength $differences] == 0} {
    utl::error FLW 995 "No clock sink timed both ways on the $side $edge edge of clk at the die's slew of [format %.1f $slew] ps."
  }
  if {$side eq "min"} {
    dict set clock_early $edge [tcl::mathfunc::max {*}$differences]
  } else {
    dict set clock_late $edge [tcl::mathfunc::min {*}$differences]
  }
}
puts [format "Clock drive: %s into %.2f to %.2f fF lumped on clk, the die's clock %+.2f / %+.2f ps early and %+.2f / %+.2f ps late (rise / fall) at %d sinks" \
  $drive_cell [lindex [dict get $clock_loads rise] 0] [lindex [dict get $clock_loads rise] 1] \
  [dict get $clock_early rise] [dict get $clock_early fall] [dict get $clock_late rise] [dict get $clock_late fall] [llength $sinks]]
