# Margins on the model writer's own tables

# Margins of each port class, first match wins. The die's clock reaches
# the registers later than flat timing's by the figures that
# clock_drive.tcl measures on this layout (clock_early, clock_late), so
# setup checks and early output delays read better by clock_early, and hold
# checks and late output delays worse by clock_late. Each margin is that
# clock term with the class's own term below, rounded up to 0.1 ps. The own
# terms, in ps, are the largest that the clock term left uncovered on the 0.833 ns
# measurement layout (run record 028), over both revisions, both modes and
# three corners; that of the err_ setup was raised on the 0.769 ns layout
# (run record 032), and that of the scan_out early delay on the layout of
# run record 033. The die derates an output delay, and so its margin, by 0.95
# early and 1.05 late. Setup and hold margins are added to the checks, early
# ones taken off the output delays in the sdf_cond groups and late ones
# added to the others.
set model_margins {
  bin_*        {setup 0.00 hold 3.14}
  err_*        {setup 0.30 hold 0.29}
  scan_in*     {setup 0.00 hold 0.66}
  *rst_n       {setup 0.00}
  s_axi_*      {setup 0.00 hold 0.85 early 0.00 late 0.00}
  eq_*         {early 0.00 late 0.18}
  scan_out*    {early 1.61 late 0.11}
  axi_clk_out  {early 0.00 late 0.00}
}
set derate_early 0.95
set derate_late 1.05

# Causes of the own terms:
# - hold of bin_, scan_in and s_axi_ inputs on a long port wire: the die's
#   BUFx4 drives the pin's lumped capacitance, and the writer's ramp at the
#   pin reaches the first buffer later and slower than the real driver's
#   edge on the wire (bin_b_data[41] 3.14 ps, scan_in[15] 0.66 ps,
#   s_axi_wdata[10] 0.85 ps, slow)
# - setup of err_: the update partition's model holds the top wire in front
#   of its pin as a lumped pin (err_a_data[26] 0.15 ps, slow, at 0.833 ns).
#   On the 0.769 ns layout the top's wire and buffers in front of the pins
#   grew, and the models read up to 0.05 ps optimistic with 0.15 ps
#   (err_a_data[42], typical); 0.30 ps adds those 0.05 ps and the 0.1 ps
#   rounding step, so that the rounded margin grows by at least 0.05 ps
# - early of scan_out: the lane model's clock-to-output arc of a chain end
#   drives the lane's and the top's wire as a lumped load (scan_out[4]
#   1.30 ps, slow). On the layout of run record 033 the top's chain-end
#   wires changed, and the models read scan_out[10]'s hold 0.21 ps
#   optimistic with 1.30 ps (slow, both modes); 1.61 ps adds those 0.21 ps
#   and the 0.1 ps rounding step
# - hold of err_ and late of eq_ and scan_out: not traced, and covered by
#   the clock term on this layout (0.29, 0.18 and 0.11 ps)

proc round_up {value} {
  return [expr {max(0.0, ceil($value * 10.0 - 1e-6) / 10.0)}]
}

# Margin of a table from its kind and the edge of clk behind it
proc kind_margin {own kind edge clock_early clock_late derate_early derate_late} {
  switch $kind {
    setup { return [round_up [expr {$own + [dict get $clock_early $edge]}]] }
    hold { return [round_up [expr {$own - [dict get $clock_late $edge]}]] }
    early { return [round_up [expr {($own + [dict get $clock_early $edge]) / $derate_early}]] }
    late { return [round_up [expr {($own - [dict get $clock_late $edge]) / $derate_late}]] }
  }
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
# group's timing_type and sdf_cond, which come before the tables. The edge
# of clk is the group's own, or the table's through a combinational arc.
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
    set sense positive_unate
  } elseif {[regexp {^\s*timing_sense : (\w+);} $line -> sense]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    set clock_edge [expr {[string match *falling* $type] ? "fall" : "rise"}]
    switch -glob $type {
      setup_* { set kind setup }
      hold_* { set kind hold }
      rising_edge - falling_edge - combinational { set kind late }
      default { set kind "" }
    }
  } elseif {$kind eq "late" && [regexp {^\s*sdf_cond : } $line]} {
    set kind early
  } elseif {$kind ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table_name]} {
    set own [pin_margin $model_margins $margin_skipped $pin $kind]
    set edge $clock_edge
    if {$type eq "combinational"} {
      set edge [expr {($table_name eq "cell_rise") == ($sense ne "negative_unate") ? "rise" : "fall"}]
    }
    if {$own eq "skip"} {
      set margin 0.0
    } elseif {$own eq "none"} {
      lappend unmatched "$pin $kind"
      set margin 0.0
    } else {
      set margin [kind_margin $own $kind $edge $clock_early $clock_late $derate_early $derate_late]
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
