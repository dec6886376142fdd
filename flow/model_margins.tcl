# Margins on the model writer's own tables

# Margins in ps of each port class, first match wins. Each covers the
# cause of its class's gap to flat timing on release 2.0's layout at
# 0.892 ns, the worst of the three corners and both modes, rounded up to
# 0.1 ps. The die drives every model pin as one lumped capacitance, where
# flat timing drives the wire behind the port. A kind of table whose gap is
# pessimistic in every case gets 0. The die derates an output delay, and so
# its margin, early by 0.95, so an early margin is the gap divided by 0.95.
# Setup and hold margins are added to the checks, early ones taken off the
# output delays in the sdf_cond groups and late ones added to the others.
set model_margins {
  bin_*        {setup 0.0 hold 2.7}
  err_*        {setup 0.8 hold 0.0}
  scan_in*     {setup 0.2 hold 0.9}
  *rst_n       {setup 0.2}
  s_axi_*      {setup 0.2 hold 1.0 early 0.2 late 0.0}
  eq_*         {early 0.2 late 0.1}
  scan_out*    {early 1.9 late 0.0}
  axi_clk_out  {early 0.2 late 0.0}
}

# Causes behind the margins:
# - clk: the die's BUFx4 into the pin's lumped 1.9 to 2.4 fF, and the slower
#   edge that the tables see there, put the clock up to 0.14 ps later than
#   flat timing, so setup and the early output delays read better
#   (setup of inputs, early of outputs, the resets' recovery)
# - hold of bin_, scan_in and s_axi_ inputs on a long port wire: the die's
#   BUFx4 is 2.5 ps slower into bin_b_data[4]'s lumped 8.3 fF than into its
#   wire, and the writer's ramp at the pin reaches the first buffer 8 ps
#   slower, so the data lands 2.64 ps later (typical). scan_in[15] gives
#   0.82 ps and s_axi_wdata[8] 0.98 ps.
# - setup of err_: the update partition's model holds the 12.7 ps of wire
#   from the top's last buffer as a lumped pin, 0.75 ps (err_b_data[47],
#   typical)
# - early of scan_out: the lane model's clock-to-output arc of a chain end
#   drives the lane's and the top's wire as a lumped load and reaches the
#   top's first buffer 1.2 ps later, with an edge that costs 0.6 ps more
#   there, 1.77 ps (scan_out[4], slow)
# - late of eq_: 0.01 ps (eq_lower[21], slow), the rounding of the tables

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
