# Clock tree skew check

# Spread of the registers' clock arrivals at each corner, midway between
# early and late so that the derates cancel. Clock gates and register files
# are no registers of the tree.
proc clock_skew_by_corner {clock_name} {
  set head "($clock_name ^) r "
  set result {}
  foreach corner $::env(CORNERS) {
    set low {}
    set high {}
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
      set cell_name [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $cell_name] || [string match fakeregfile* $cell_name]} {
        continue
      }
      with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
      set at [string first $head $report]
      if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        utl::error FLW 941 "No clock arrival at [get_full_name $pin] in the $corner corner."
      }
      set arrival [expr {($early + $late) / 2}]
      if {$low == {} || $arrival < [lindex $low 0]} {
        set low [list $arrival [get_full_name $pin]]
      }
      if {$high == {} || $arrival > [lindex $high 0]} {
        set high [list $arrival [get_full_name $pin]]
      }
    }
    dict set result $corner [list [expr {[lindex $high 0] - [lindex $low 0]}] $low $high]
  }
  return $result
}

# Fail the stage where the skew at any corner exceeds the limit
proc check_clock_skew {clock_name limit} {
  set failed 0
  dict for {corner entry} [clock_skew_by_corner $clock_name] {
    lassign $entry skew low high
    puts [format "Clock tree: %s %s skew %.1f ps, latency %.1f (%s) to %.1f ps (%s)" \
      $clock_name $corner $skew {*}$low {*}$high]
    if {$skew > $limit} {
      set failed 1
    }
  }
  if {$failed} {
    utl::error FLW 942 "Clock $clock_name has more than $limit ps of skew."
  }
}
