# Before the clock tree

# Price the tree's leaf wires at the trunk layer instead of the platform's
# clock value, which is two and a half times the resistance of M5
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the register files' clock pins off the clock. The tree builder would
# give them a macro tree of their own, clocked apart from the registers, so
# post_cts.tcl hangs them on leaves of the register tree instead.
set ::regfile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $::env(REGFILE_CLOCK_PINS) {
    set iterm [$inst findITerm $pin_name]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      utl::error FLW 940 "[$inst getName] has no clock pin $pin_name on a net."
    }
    lappend ::regfile_clock_pins [list [$inst getName] $pin_name]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::regfile_clock_pins] register file clock pins taken off the clock"
