# Top level before the clock tree

# Price the tree's leaf wires at the trunk layer
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the park register files' clock pins off the clock, so that the tree
# builder does not give them a macro tree of their own. The partitions stay
# on the clock, and the tree allows for the insertion delay of their views.
set ::regfile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin_name $::env(REGFILE_CLOCK_PINS) {
    set iterm [$inst findITerm $pin_name]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      utl::error FLW 960 "[$inst getName] has no clock pin $pin_name on a net."
    }
    lappend ::regfile_clock_pins [list [$inst getName] $pin_name]
    $iterm disconnect
  }
}
if {$::regfile_clock_pins == {}} {
  utl::error FLW 961 "No park register file clock pin found."
}
puts "Clock tree: [llength $::regfile_clock_pins] register file clock pins taken off the clock"
