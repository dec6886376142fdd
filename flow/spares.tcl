# Spare cells beside the dispatcher

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the dispatcher's centre after global placement, from its cells or,
# where synthesis renamed them, from the cells on its nets
set pattern "^$::env(SPARE_NEAR)\[./\]"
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
set x_sum 0
set y_sum 0
set cells {}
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
  utl::error FLW 940 "No instance under $::env(SPARE_NEAR) to place the spare cells by."
}

# Anchor the cluster on the dispatcher cell nearest its centre, since the
# centre itself can fall on the keep-out
set mean_x [expr {$x_sum / [llength $cells]}]
set mean_y [expr {$y_sum / [llength $cells]}]
set best_distance -1
foreach inst $cells {
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
  if {$best_distance < 0 || $distance < $best_distance} {
    set best_distance $distance
    set center_x $x
    set center_y $y
  }
}

# Tie every spare input low
lassign $::env(SPARE_TIE) tie_name tie_pin
set tie_master [$db findMaster $tie_name]
set tie [odb::dbInst_create $block $tie_master spare_tie]
set tie_net [odb::dbNet_create $block spare_tie_lo]
[$tie findITerm $tie_pin] connect $tie_net
$tie setLocation $center_x $center_y
$tie setPlacementStatus PLACED

# Clock and scan enable for the spare flops, so that an ECO finds them on a clock leaf and a chain
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Create the spares in a small cluster; detailed placement legalizes them
set index 0
set step [expr {round(2.0 * $dbu)}]
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] master_name number
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 941 "Spare master $master_name is not loaded."
  }
  for {set n 0} {$n < $number} {incr n} {
    set name "spare_[string tolower [lindex [split $master_name _] 0]]_$n"
    set spare [odb::dbInst_create $block $master $name]
    set column [expr {$index % 8 - 4}]
    set row [expr {$index / 8 - 2}]
    $spare setLocation [expr {$center_x + $column * $step}] [expr {$center_y + $row * $step}]
    $spare setPlacementStatus PLACED
    foreach iterm [$spare getITerms] {
      set mterm [$iterm getMTerm]
      # Keep clock pins, which the LEF marks as USE CLOCK
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT"} {
        continue
      }
      switch -- [$mterm getName] {
        CLK {$iterm connect $clock_net}
        SE {$iterm connect $scan_enable}
        SI {}
        default {$iterm connect $tie_net}
      }
    }
    if {![string match SDFH* $master_name]} {
      $spare setDoNotTouch 1
    }
    incr index
  }
}
puts "Spares: $index cells around ([expr {double($center_x) / $dbu}], [expr {double($center_y) / $dbu}])"
