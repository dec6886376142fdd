# Spare cell field

# The field is sized for metal-only fixes of the top. The dispatcher's group
# holds the revision B change (4 flops, 7 NAND2, 7 NOR2, 6 inverters, 4 XOR2
# and 4 NOR3) twice over, so one later fix of that size still finds its
# gates there. The pair bus, the gradient merge and the AXI registers each
# get a smaller group of the same kinds, so that a fix anywhere in the top's
# logic has spares within a short wire. Inputs are tied low, a tie cell for
# at most SPARE_TIE_LOADS pins, which keeps the tie nets under the fanout
# limit so that no repair buffers them. Outputs stay free. Flops take the
# core clock and scan enable, so that the tree puts them on a clock leaf and
# the stitcher on a chain, and are left free for the tree builder.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(SPARE_TIE) tie_name tie_pin
set tie_master [$db findMaster $tie_name]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Centre of a module after global placement, from its cells or, where
# synthesis renamed them, from the cells on its nets. The anchor is the
# member cell nearest that centre, since the centre itself can fall on the
# keep-out.
proc spare_anchor {module} {
  set block [ord::get_db_block]
  set pattern "^$module\[./\]"
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {$members == {}} {
    foreach net [$block getNets] {
      if {[regexp $pattern [$net getName]]} {
        foreach iterm [$net getITerms] {
          lappend members [$iterm getInst]
        }
      }
    }
  }
  set cells {}
  set x_sum 0
  set y_sum 0
  foreach inst [lsort -unique $members] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend cells $inst
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  if {$cells == {}} {
    utl::error FLW 952 "No instance under $module to place spare cells by."
  }
  set mean_x [expr {$x_sum / [llength $cells]}]
  set mean_y [expr {$y_sum / [llength $cells]}]
  set best {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$best == {} || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  return [lrange $best 1 2]
}

# Create each group in a small block of columns; detailed placement
# legalizes them
set step [expr {round(2.0 * $dbu)}]
set total 0
set ties 0
set tie_nets {}
foreach module $::env(SPARE_GROUPS) {
  set group [regsub {^u_} $module {}]
  lassign [spare_anchor $module] center_x center_y
  set index 0
  set tie_net NULL
  set tie_loads 0
  set counts {}
  foreach entry $::env(SPARE_CELLS_$module) {
    lassign [split $entry :] master_name number
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
      utl::error FLW 953 "Spare master $master_name is not loaded."
    }
    dict set counts [lindex [split $master_name _] 0] $number
    for {set n 0} {$n < $number} {incr n} {
      set name "spare_${group}_[string tolower [lindex [split $master_name _] 0]]_$n"
      set spare [odb::dbInst_create $block $master $name]
      set column [expr {$index % 8 - 4}]
      set row [expr {$index / 8 - 2}]
      set x [expr {$center_x + $column * $step}]
      set y [expr {$center_y + $row * $step}]
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      foreach iterm [$spare getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT"} {
          continue
        }
        switch -- [$mterm getName] {
          CLK {$iterm connect $clock_net}
          SE {$iterm connect $scan_enable}
          SI {}
          default {
            # Start a new tie cell once the current one has its share
            if {$tie_net == "NULL" || $tie_loads >= $::env(SPARE_TIE_LOADS)} {
              set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$ties]
              set tie_net [odb::dbNet_create $block spare_${group}_tie_lo_$ties]
              [$tie findITerm $tie_pin] connect $tie_net
              $tie setLocation $x $y
              $tie setPlacementStatus PLACED
              $tie setDoNotTouch 1
              lappend tie_nets $tie_net
              set tie_loads 0
              incr ties
            }
            $iterm connect $tie_net
            incr tie_loads
          }
        }
      }
      if {![string match SDFH* $master_name]} {
        $spare setDoNotTouch 1
      }
      incr index
    }
  }
  incr total $index
  puts [format "Spares: %s, %d cells around (%.3f, %.3f): %s" $group $index \
    [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}] $counts]
}

# Keep repair off the tie nets once every spare is on them
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "Spares: $total cells and $ties tie cells"
