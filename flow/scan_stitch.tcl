# Scan chain stitching

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order instances in a serpentine over bands of rows, so that each chain
# runs through one area and its shift wires stay short
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [center_of $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_port {block name} {
  set port [$block findBTerm $name]
  if {$port == "NULL"} {
    utl::error FLW 930 "Scan port $name is missing."
  }
  return $port
}

# Take a pin or port off its net, and drop the net and its tie cell once
# nothing reads it
proc release {object} {
  set net [$object getNet]
  if {$net == "NULL"} {
    return
  }
  $object disconnect
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc connect_to {object net} {
  release $object
  $object connect $net
}

proc scan_net_of {block object name} {
  set net [$object getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $object connect $net
  }
  return $net
}

# Scan flops of this level, outside the blocks and the synchronizers
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $::env(SCAN_EXCLUDE) [$inst getName]]} {
    lappend flops $inst
  }
}
set flops [serpentine $flops [expr {10 * [$block getDbUnitsPerMicron]}]]

# Put each named successor right after its flop
# A flop whose output is a clock net gets no hold repair on that net, so its next flop on the chain must
# be one whose clock the tree places next to it.
if {[info exists ::env(SCAN_SUCCESSORS)]} {
  foreach {leader follower} $::env(SCAN_SUCCESSORS) {
    set names {}
    foreach flop $flops {
      lappend names [$flop getName]
    }
    set leader_index [lsearch -glob $names $leader]
    set follower_index [lsearch -glob $names $follower]
    if {$leader_index < 0 || $follower_index < 0} {
      utl::error FLW 932 "Scan successor pair $leader $follower is not among the scan flops."
    }
    set follower_inst [lindex $flops $follower_index]
    set flops [lreplace $flops $follower_index $follower_index]
    set leader_index [lsearch -glob [lmap flop $flops {$flop getName}] $leader]
    set flops [linsert $flops [expr {$leader_index + 1}] $follower_inst]
    puts "Scan: [$follower_inst getName] follows $leader"
  }
}

# Partition chains to splice in at the top, with their lengths
set segments {}
if {$::env(FLOORPLAN_KIND) == "top"} {
  set lengths {}
  foreach chain_file $::env(PARTITION_SCAN_CHAINS) {
    set handle [open $chain_file]
    foreach line [split [read $handle] \n] {
      regexp {^design (\S+)} $line -> master_name
      if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} {
        dict set lengths $master_name $index $length
      }
    }
    close $handle
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $lengths $master_name]} {
      continue
    }
    dict for {index length} [dict get $lengths $master_name] {
      lappend segments [list $inst $index $length]
    }
  }
  if {[llength $segments] > $chain_count} {
    utl::error FLW 931 "[llength $segments] partition chains do not fit $chain_count top chains."
  }
}

# Share the top's own flops so that every chain comes near the mean length
set total [llength $flops]
foreach segment $segments {
  incr total [lindex $segment 2]
}
set mean [expr {double($total) / $chain_count}]
set quotas {}
set left [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set partition_length [expr {$chain < [llength $segments] ? [lindex $segments $chain 2] : 0}]
  set quota [expr {max(0, round($mean - $partition_length))}]
  lappend quotas $quota
}

# Scale the quotas to the flops there are, last chain takes the rest
set quota_sum [tcl::mathop::+ {*}$quotas]
set assigned 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain == $chain_count - 1} {
    lset quotas $chain [expr {[llength $flops] - $assigned}]
  } elseif {$quota_sum > 0} {
    lset quotas $chain [expr {round(double([lindex $quotas $chain]) * [llength $flops] / $quota_sum)}]
  }
  incr assigned [lindex $quotas $chain]
}

# Stitch each chain: scan_in, own flops, partition chain, scan_out
set report {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set quota [lindex $quotas $chain]
  set members [lrange $flops $start [expr {$start + $quota - 1}]]
  incr start $quota

  set scan_in [scan_port $block "scan_in\[$chain\]"]
  set net [scan_net_of $block $scan_in "scan_in_$chain"]
  foreach flop $members {
    connect_to [$flop findITerm SI] $net
    set net [scan_net_of $block [$flop findITerm QN] "scan_q_[$flop getName]"]
  }
  set length [llength $members]
  if {$chain < [llength $segments]} {
    lassign [lindex $segments $chain] inst index partition_length
    connect_to [$inst findITerm "scan_in\[$index\]"] $net
    set out_pin [$inst findITerm "scan_out\[$index\]"]
    release $out_pin
    set net [odb::dbNet_create $block "scan_[$inst getName]_$index"]
    $out_pin connect $net
    incr length $partition_length
  }
  connect_to [scan_port $block "scan_out\[$chain\]"] $net
  lappend report "chain $chain length $length own [llength $members]"
}

# Record the chains for the level above and for the checks. An SDFH flop
# has QN only and stores !SI, so a chain of n flops inverts its data n times
# and the length gives the parity that the test patterns must allow for.
set handle [open $::env(SCAN_CHAIN_FILE) w]
puts $handle "design $::env(DESIGN_NAME)"
foreach line $report {
  puts $handle $line
  puts "Scan: $line"
}
close $handle
