# Top level clock checks

# Clock pin of the AXI clock divider, which the skew of the top's own
# registers leaves out and reports on its own
set ::clock_dividers {u_clocks.u_divider/CLK}

# Mean of the early and late clock arrival at a pin in one corner
proc clock_arrival {clock_name pin corner} {
  set head "($clock_name ^) r "
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 962 "No $clock_name arrival at [get_full_name $pin] in the $corner corner:\n$report"
  }
  return [expr {($early + $late) / 2}]
}

# Arrivals at the top's own registers of a clock. Clock gates, the divider,, register
# files and the partitions' clock pins are left out: the partitions are
# judged with their insertion delay, flat.
proc own_register_arrivals {clock_name corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(ICG|fakeregfile|wleq_)} $cell_name] || [get_full_name $pin] in $::clock_dividers} {
      continue
    }
    lappend arrivals [list [clock_arrival $clock_name $pin $corner] [get_full_name $pin]]
  }
  if {$arrivals == {}} {
    utl::error FLW 963 "Clock $clock_name reaches no register of the top."
  }
  return [lsort -real -index 0 $arrivals]
}

proc mean_arrival {arrivals} {
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  return [expr {$sum / [llength $arrivals]}]
}

# Skew of the top's own registers on the core clock, the forwarded AXI
# clock against its registers, and the partitions' clock pins; fail on a
# skew over the limit or a forwarded clock further than the limit from
# the mean of its registers
proc check_top_clocks {limit} {
  set divider [get_pins [lindex $::clock_dividers 0]]
  set failed 0
  foreach corner $::env(CORNERS) {
    set core [own_register_arrivals clk $corner]
    set skew [expr {[lindex $core end 0] - [lindex $core 0 0]}]
    puts [format "Clock tree: clk %s skew %.1f ps, mean %.1f ps, latency %.1f (%s) to %.1f ps (%s)" \
      $corner $skew [mean_arrival $core] {*}[lindex $core 0] {*}[lindex $core end]]
    if {$skew > $limit} {
      set failed 1
    }
    foreach inst [get_cells -filter "ref_name =~ wleq_*" *] {
      set pin [get_pins [get_full_name $inst]/clk]
      puts [format "Clock tree: clk %s %s at %.1f ps" $corner [get_full_name $pin] [clock_arrival clk $pin $corner]]
    }
    puts [format "Clock tree: clk %s divider %s at %.1f ps" $corner [get_full_name $divider] \
      [clock_arrival clk $divider $corner]]
    set axi [own_register_arrivals axi_clk $corner]
    set axi_mean [mean_arrival $axi]
    if {[catch {clock_arrival axi_clk [get_ports axi_clk_out] $corner} port]} {
      set port [clock_arrival axi_clk_out [get_ports axi_clk_out] $corner]
    }
    puts [format "Clock tree: axi_clk %s registers %.1f to %.1f ps, mean %.1f ps, axi_clk_out pin %.1f ps" \
      $corner [lindex $axi 0 0] [lindex $axi end 0] $axi_mean $port]
    if {abs($port - $axi_mean) > $limit} {
      set failed 1
    }
  }
  report_clock_latency -clock clk -include_internal_latency -digits 1
  if {$failed} {
    utl::error FLW 964 "A clock of the top is more than $limit ps out of balance."
  }
}
