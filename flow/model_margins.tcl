# Margins on the model writer's own tables

# Margins in ps of each port class, first match wins. The die reads a
# model pin as one lumped capacitance behind its driver, clk included, while
# flat timing drives the wires behind each port from the driver itself. With
# the constraints' BUFx4 that read the writer's tables up to 2.8 ps better
# than flat timing (hold of the bin_ inputs), each class by its own amount,
# and the amount moves with the layout. Each margin is the largest gap seen
# on four layouts at 0.943 and 0.892 ns with about 0.5 ps to spare.
# Setup and hold margins are added to the checks, early ones taken off the
# output delays in the sdf_cond groups and late ones added to the others.
set model_margins {
  bin_*        {setup 1.7 hold 3.7}
  err_*        {setup 2.5 hold 0.9}
  scan_in*     {setup 1.8 hold 1.4}
  *rst_n       {setup 1.8 hold 0.9}
  s_axi_*      {setup 1.8 hold 1.4 early 1.9 late 0.9}
  eq_*         {early 1.9 late 0.9}
  scan_out*    {early 3.1 late 0.9}
  axi_clk_out  {early 1.5 late 0.9}
}

# Pins that keep the writer's tables as written. In the functional model
# forwarded_clock.tcl writes the AXI4-Lite tables with margins of their own.
set margin_skipped {}
if {$view_mode eq "func"} {
  set margin_skipped {s_axi_* axi_clk_out}
}

proc pin_margin {margins skipped pin kind} {
  foreach pattern $skipped {
    if {[string match $pattern $pin]} {
      return skip
    }
  }
  foreach {pattern values} $margins {
    if {[string match $pattern $pin] && [dict exists $values $kind]} {
      return [dict get $values $kind]
    }
    if {[string match $pattern $pin]} {
      break
    }
  }
  return none
}

# Read the model, then walk its pins: the kind of a table follows from its
# group's timing_type and sdf_cond, which come before the tables
set handle [open $margin_input]
set lines [split [read $handle] \n]
close $handle
set text {}
set pin ""
set kind ""
set margin 0.0
set shifted {}
set unmatched {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set kind ""
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set kind ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    switch -glob $type {
      setup_* { set kind setup }
      hold_* { set kind hold }
      rising_edge - falling_edge - combinational { set kind late }
      default { set kind "" }
    }
  } elseif {$kind eq "late" && [regexp {^\s*sdf_cond : } $line]} {
    set kind early
  } elseif {$kind ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line]} {
    set margin [pin_margin $model_margins $margin_skipped $pin $kind]
    if {$margin eq "skip"} {
      set margin 0.0
    } elseif {$margin eq "none"} {
      lappend unmatched "$pin $kind"
      set margin 0.0
    } else {
      dict incr shifted "$kind $margin"
    }
    if {$kind eq "early"} {
      set margin [expr {-$margin}]
    }
  } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
    set margin 0.0
  }

  # Shift the values of the table, one quoted row at a time
  if {$margin != 0.0 && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head row tail]} {
    set row [lmap value [split $row ,] {format %.2f [expr {$value + $margin}]}]
    set line "$head\"[join $row ,]\"$tail"
    if {[string match {*);*} $tail]} {
      set margin 0.0
    }
  }
  lappend text $line
}

# A table of a kind that its class has no margin for means a port class or
# arc that these margins were never measured on
if {[llength $unmatched]} {
  utl::error FLW 986 "No margin for the tables of [join [lsort -unique $unmatched] {, }]."
}
set handle [open $margin_output w]
puts -nonewline $handle [join $text \n]
close $handle
dict for {key count} $shifted {
  lassign $key kind margin
  puts [format "Model margins: %d %s tables moved by %.1f ps" $count $kind $margin]
}
