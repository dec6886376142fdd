# Before the clock tree

# Price the tree's leaf wires at the trunk layer instead of the platform's
# clock value, which is two and a half times the resistance of M5
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the register files' clock pins off the clock. The tree builder would
# give them a macro tree of their own, clocked apart from the registers, so
# post_cts.tcl hangs them on leaves of the register tree instead. A pin
# behind a clock gate of its own stays on the gate, and the gate's clock
# input comes off in its place.
set ::regfile_clock_pins {}
set ::regfile_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $::env(REGFILE_CLOCK_PINS) {
    set iterm [$inst findITerm $pin_name]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      utl::error FLW 940 "[$inst getName] has no clock pin $pin_name on a net."
    }
    set gate {}
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate == {}} {
      lappend ::regfile_clock_pins [list [$inst getName] $pin_name]
      $iterm disconnect
      continue
    }
    if {[llength [[$iterm getNet] getITerms]] != 2} {
      utl::error FLW 948 "The clock gate [$gate getName] of [$inst getName]/$pin_name drives other pins too."
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] == "NULL"} {
      utl::error FLW 949 "The clock gate [$gate getName] of [$inst getName]/$pin_name has no clock."
    }
    lappend ::regfile_gates [$gate getName]
    $gate_clock disconnect
  }
}
puts "Clock tree: [llength $::regfile_clock_pins] register file clock pins and [llength $::regfile_gates] of their clock gates taken off the clock"
