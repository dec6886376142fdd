# AXI4-Lite input checks of the shift model

# The model writer's setup and hold tables of some AXI4-Lite inputs read up
# to 7.7 ps above the worst check that its own session times for the same
# pin, edge and slews (s_axi_arvalid setup rising, s_axi_araddr[10] setup
# falling at the slow corner), by the same amount at every slew. The pins
# end on the top's own scan flops. Every AXI4-Lite input table of the shift
# model is measured here at the writer's own slews and written in its place.

set clock_port [get_ports clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set shift_clock {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    lappend shift_clock $clock
  }
}
if {[llength $shift_clock] != 1} {
  utl::error FLW 987 "Expected one clock on clk in the shift mode, found [llength $shift_clock]."
}
set period [get_property $shift_clock period]

# Read the writer's templates and the tables of the AXI4-Lite inputs
set handle [open $checks_input]
set lines [split [read $handle] \n]
close $handle
set templates {}
set template ""
set pin ""
set table_templates {}
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    continue
  }
  if {$template ne "" && [regexp {^\s*(index_[12])\("([^"]*)"\);} $line -> index values]} {
    dict set templates $template $index [split $values ,]
    continue
  }
  if {[regexp {^\s*\}} $line]} {
    set template ""
  }
  if {[regexp {^\s*pin\("(s_axi_[^"]+)"\)\s*\{} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*pin\(} $line]} {
    set pin ""
  }
  if {$pin ne "" && [regexp {^\s*(?:rise|fall)_constraint\((\w+)\)} $line -> name]} {
    dict lappend table_templates $pin $name
  }
}

# Every AXI4-Lite input table shares the related slews, so one sweep of clk
# serves them all. The constrained slews end at each pin's own limit, so
# each input takes its own column values.
set related_slews {}
set pin_slews {}
foreach port $axi_inputs {
  set name [get_full_name $port]
  if {![dict exists $table_templates $name]} {
    continue
  }
  foreach template [lsort -unique [dict get $table_templates $name]] {
    set related [dict get $templates $template index_1]
    set constrained [dict get $templates $template index_2]
    if {$related_slews eq ""} {
      set related_slews $related
    }
    if {$related ne $related_slews || ([dict exists $pin_slews $name] && [dict get $pin_slews $name] ne $constrained)} {
      utl::error FLW 988 "The AXI4-Lite tables of the shift model differ in their slews ($name, $template)."
    }
    dict set pin_slews $name $constrained
  }
}
if {![dict size $pin_slews]} {
  utl::error FLW 989 "No AXI4-Lite input tables in the shift model."
}
set columns [llength [lindex [dict values $pin_slews] 0]]
dict for {name slews} $pin_slews {
  if {[llength $slews] != $columns} {
    utl::error FLW 988 "The AXI4-Lite tables of the shift model differ in their slews ($name)."
  }
}

# Time each input against the pin, without budgets or uncertainty, as the
# writer's checks are
set_clock_uncertainty 0 [all_clocks]
set measured_inputs [get_ports [dict keys $pin_slews]]
set_input_delay -clock $shift_clock 0 $measured_inputs

# Sweep the slews of clk and of the inputs
set figures {}
foreach related $related_slews {
  set_input_transition $related $clock_port
  for {set column 0} {$column < $columns} {incr column} {
    dict for {name slews} $pin_slews {
      set_input_transition [lindex $slews $column] [get_ports $name]
    }
    foreach port $measured_inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        dict lappend figures $name,setup,$edge [expr {$setup in {INF -INF} ? "" : $period - $setup}]
        dict lappend figures $name,hold,$edge [expr {$hold in {INF -INF} ? "" : -$hold}]
      }
    }
  }
}

# Write the measured rows over the writer's, one quoted row at a time
set text {}
set pin ""
set kind ""
set key ""
set row 0
set replaced 0
set lowest 0.0
set highest 0.0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set kind ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    set kind [expr {$type in {setup_rising hold_rising} ? [lindex [split $type _] 0] : ""}]
  } elseif {$kind ne "" && [dict exists $pin_slews $pin]
            && [regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    set key $pin,$kind,$edge
    set row 0
    if {[lindex [dict get $figures $key] 0] eq ""} {
      utl::error FLW 990 "The shift model times $pin $kind $edge, which has no path in this session."
    }
    incr replaced
  }
  if {$key ne "" && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head old tail]} {
    set start [expr {$row * $columns}]
    set values [lrange [dict get $figures $key] $start [expr {$start + $columns - 1}]]
    foreach before [split $old ,] after $values {
      set lowest [expr {min($lowest, $after - $before)}]
      set highest [expr {max($highest, $after - $before)}]
    }
    set line "$head\"[join [lmap value $values {format %.2f $value}] ,]\"$tail"
    incr row
    if {[string match {*);*} $tail]} {
      set key ""
    }
  }
  lappend text $line
}
set handle [open $checks_output w]
puts -nonewline $handle [join $text \n]
close $handle
puts [format "Shift checks: %d AXI4-Lite input tables measured, %+.2f to %+.2f ps against the writer's" \
  $replaced $lowest $highest]
