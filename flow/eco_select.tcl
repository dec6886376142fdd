# Cells and nets of the revision B change
# Sourced by the top's routing hooks in revision A, which hold the nets that
# the change cuts, taps or lifts on the lowest layers, and by the change
# itself, so that both pick the same spares and nets.

# A register by its name in the RTL, with the suffix that synthesis adds.
# The database keeps bus brackets escaped.
proc find_register {base} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {[$inst findITerm CLK] == "NULL"} {
      continue
    }
    if {$name == $base || [string first "$base\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1001 "ECO: [llength $found] registers named $base, expected one."
  }
  return [lindex $found 0]
}

# Net on a pin, which must be connected
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    utl::error FLW 1002 "ECO: [$inst getName]/$pin is not connected."
  }
  return $net
}


# Take the unused spare of a master nearest a point
set used {}
proc take_spare {master x y} {
  set best {}
  foreach inst [dict get $::spares $master] {
    if {[$inst getName] in $::used} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best == {} || $d < [lindex $best 0]} {
      set best [list $d $inst]
    }
  }
  if {$best == {}} {
    utl::error FLW 1004 "ECO: no unused spare $master left in the dispatcher's group."
  }
  lappend ::used [[lindex $best 1] getName]
  return [lindex $best 1]
}

# Centre of some instances
proc centre {insts} {
  set x_sum 0
  set y_sum 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  return [list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]]
}

# Distance from the spares to the nearest pin of a net
proc distance {net} {
  set best -1
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set d [expr {abs($x - $::anchor_x) + abs($y - $::anchor_y)}]
    if {$best < 0 || $d < $best} {
      set best $d
    }
  }
  return $best
}

# Nearest copy of a signal of the wanted polarity, among the nets that
# buffers and inverters drive from its root net, or none
proc nearest_copy {root invert} {
  set queue [list [list $root 0]]
  set best {}
  while {$queue != {}} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {$inverted == $invert && ($best == {} || [distance $net] < [distance $best])} {
      set best $net
    }
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $cell]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] != "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $cell]}]]
        }
      }
    }
  }
  return $best
}

# Input of the change from the nearest copy of a flop's QN net. Synthesis may
# leave no copy of the wanted polarity, and then a spare inverter of the
# change makes it from the QN net.
proc take_signal {name root invert} {
  set net [nearest_copy $root $invert]
  if {$net != {}} {
    dict set ::signals $name $net
    return
  }
  dict set ::signals ${name}_inverse $root
  set ::gates [concat [list INVx1 [list A ${name}_inverse] $name] $::gates]
  puts "ECO: no copy of [$root getName] for $name, a spare inverter makes it"
}


# Gates of the change, one a line: cell, inputs, output net. The wait
# counter (update_wait_q, on spare flops) counts while an update waits and
# stops at 11, and pair_mask_q masks the waiting update's lane once the count
# is 11. Grant arrives late, so it passes at most three gates to a D pin.
# Each gate is the unused spare of its cell nearest the changed registers.
#  cell     inputs                           output
set ::change_gates {
  NOR2x1   {A wait_n1  B wait_n0}             low_ones
  INVx1    {A wait_n2}                        wait2
  NOR2x1   {A wait_n3  B wait2}               high_bits
  NAND2x1  {A low_ones B high_bits}           full_n
  INVx1    {A full_n}                         full
  NAND2x1  {A reset_n  B pending}             idle
  NOR2x1   {A idle     B grant}               run
  INVx1    {A run}                            stop
  XOR2x1   {A wait_n0  B full_n}              next0_n
  NOR2x1   {A stop     B next0_n}             wait_d0
  XOR2x1   {A wait_n1  B wait_n0}             flip1
  NOR2x1   {A flip1    B full}                next1_n
  NOR2x1   {A stop     B next1_n}             wait_d1
  XOR2x1   {A wait_n2  B low_ones}            next2_n
  NAND2x1  {A run      B full_n}              counting_n
  NOR2x1   {A counting_n B next2_n}           wait_d2
  NAND2x1  {A wait2    B low_ones}            carry3_n
  XOR2x1   {A wait_n3  B carry3_n}            next3
  NAND2x1  {A run      B next3}               wait_d3_n
  INVx1    {A wait_d3_n}                      wait_d3
  INVx1    {A pair_n1}                        pair1
  INVx1    {A pair_n0}                        pair0
  NAND2x1  {A full     B pair_n1}             low_pair_n
  NAND2x1  {A full     B pair1}               high_pair_n
  NOR3x1   {A stop     B low_pair_n  C pair0}   mask_d0
  NOR3x1   {A stop     B low_pair_n  C pair_n0} mask_d1
  NOR3x1   {A stop     B high_pair_n C pair0}   mask_d2
  NOR3x1   {A stop     B high_pair_n C pair_n0} mask_d3
}


# Pick the registers, spares and input nets of the change
proc eco_select {} {
  global spares used reset_sync pending_q grant_q mask_q wait_q anchor_x anchor_y signals gates gate_spares
  global eco_nets
  set block [ord::get_db_block]
  set gates $::change_gates

  # Spares of the dispatcher's group, by master
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_dispatch_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
      dict lappend spares [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}] $inst
    }
  }
  set used {}

  # Registers of the change
  set reset_sync [find_register u_core_reset_sync.sync_second]
  set pending_q [find_register u_dispatch.update_pending_q]
  set grant_q [find_register u_dispatch.upd_grant_q]
  set mask_q {}
  foreach bit {0 1 2 3} {
    lappend mask_q [find_register "u_dispatch.pair_mask_q\[$bit\]"]
  }
  lassign [centre $mask_q] mask_x mask_y
  set wait_q {}
  foreach bit {0 1 2 3} {
    lappend wait_q [take_spare SDFHx1 $mask_x $mask_y]
  }
  lassign [centre [concat $mask_q $wait_q]] anchor_x anchor_y

  # Inputs of the new logic. A flop drives only QN (the inverted state), and
  # the grant input is the upd_grant_q D pin, which is ~reset & grant_update.
  set signals [dict create \
    grant [pin_net $grant_q D] \
    pair_n0 [pin_net [find_register {u_dispatch.update_pair_q[0]}] QN] \
    pair_n1 [pin_net [find_register {u_dispatch.update_pair_q[1]}] QN]]
  take_signal reset_n [pin_net $reset_sync QN] 0
  take_signal pending [pin_net $pending_q QN] 1
  foreach bit {0 1 2 3} {
    dict set signals wait_n$bit [pin_net [lindex $wait_q $bit] QN]
  }

  # Spare of each gate, the unused one of its cell nearest the changed registers
  set gate_spares {}
  foreach {master pins output} $gates {
    dict set gate_spares $output [take_spare $master $anchor_x $anchor_y]
  }

  # Nets of revision A that the change cuts, taps or lifts: its input nets,
  # the registers' D nets and the nets on the pins of the gates' spares
  set eco_nets [dict create]
  dict for {name net} $signals {
    dict set eco_nets [$net getName] $net
  }
  set pins {}
  foreach inst [concat $mask_q $wait_q] {
    lappend pins [$inst findITerm D]
  }
  foreach {master inputs output} $gates {
    set inst [dict get $gate_spares $output]
    foreach pin [concat [dict keys $inputs] Y] {
      lappend pins [$inst findITerm $pin]
    }
  }
  foreach iterm $pins {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      dict set eco_nets [$net getName] $net
    }
  }
}
