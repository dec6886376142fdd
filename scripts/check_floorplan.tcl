# Floorplan and scan check

set level $::env(LEVEL)
set def_file $::env(DEF)
set build $::env(BUILD)
set repo [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set top [expr {$level == "wleq_cluster"}]
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) == 1}]
set failures 0

proc result {item ok message} {
  if {$ok} {
    puts "check_floorplan: PASS $item: $message"
  } else {
    puts "check_floorplan: FAIL $item: $message"
    incr ::failures
  }
}

# Read a setting from the level's config.mk or common.mk
proc setting {name} {
  foreach file [list $::repo/flow/$::level/config.mk $::repo/flow/common.mk] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line "^export $name \\??= *(.*)\$" $text -> value]} {
      return [string trim $value]
    }
  }
  error "Setting $name is not in the flow's configuration."
}

# Load the technology, the cells, the register files and, at the top, the blocks
puts "check_floorplan: reading [expr {$routed ? "routed" : "placed"}] $def_file"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach regfile {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$regfile.lef
}
if {$top} {
  set views [expr {$routed ? "final" : "abstract"}]
  foreach partition {wleq_lane wleq_update} {
    read_lef $build/$partition/$views/$partition.lef
  }
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Settings: utilization, channels, routing layers
set utilization [setting PARTITION_UTILIZATION]
result settings.utilization [expr {$utilization == 0.52}] "partitions start at $utilization"
foreach channel {CHANNEL_X CHANNEL_Y} {
  set width [setting $channel]
  result settings.[string tolower $channel] [expr {$width <= 12.0}] "$width um"
}
set max_layer [setting MAX_ROUTING_LAYER]
set expected_layer [expr {$top ? "M7" : "M6"}]
result settings.layers [expr {$max_layer == $expected_layer}] "top routing layer $max_layer, expected $expected_layer"

# Utilization of a partition: cells, taps and macros over the core, without
# the filler and decap cells of the routed design
if {!$top} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set placed [expr {$used / $core_area}]
  result utilization [expr {$placed >= 0.49 && $placed <= 0.60}] \
    [format "%.1f%% of the core (from 52%% plus scan and repair growth, at most 60%%)" [expr {100 * $placed}]]
}

# Die of the top: near 1.6:1, channels at most 12 um
if {$top} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result die.aspect [expr {abs($aspect - 1.6) <= 0.1}] \
    [format "%.1f x %.1f um, %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]
}

# Partition orientation at the top
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {wleq_lane wleq_update}} {
    dict set blocks [$inst getName] $inst
  }
}
if {$top} {
  set plan {u_lane0 R0 u_lane1 MY u_lane2 MX u_lane3 R180 u_update R0}
  dict for {name orient} $plan {
    if {![dict exists $blocks $name]} {
      result orient.$name 0 "missing"
      continue
    }
    set actual [[dict get $blocks $name] getOrient]
    result orient.$name [expr {$actual == $orient}] "$actual, planned $orient"
  }

  # Measure the channels between neighbouring blocks
  set gaps {}
  foreach {a b axis} {u_lane0 u_lane1 x u_lane2 u_update x u_update u_lane3 x u_lane0 u_lane2 y u_lane1 u_lane3 y} {
    set box_a [[dict get $blocks $a] getBBox]
    set box_b [[dict get $blocks $b] getBBox]
    if {$axis == "x"} {
      set gap [um [expr {[$box_b xMin] - [$box_a xMax]}]]
    } else {
      set gap [um [expr {[$box_b yMin] - [$box_a yMax]}]]
    }
    if {$a == "u_lane0" && $b == "u_lane1"} {
      continue
    }
    result channel.$a.$b [expr {$gap > 0 && $gap <= 12.0}] [format "%.3f um" $gap]
  }
}

# Lane pins: M4, on the edge that faces the die's middle, on the top's M4 tracks
proc m4_grid {} {
  set grid [$::block findTrackGrid [$::tech findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  return [list $origin $step]
}
if {$top} {
  lassign [m4_grid] origin step
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  dict for {name inst} $blocks {
    if {[[$inst getMaster] getName] != "wleq_lane"} {
      continue
    }
    set box [$inst getBBox]
    set facing [expr {[$box xMax] < $middle_x ? [$box xMax] : [$box xMin]}]
    set off_track 0
    set off_edge 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
        continue
      }
      incr pins
      set pin_box [$iterm getBBox]
      set center_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($center_y - $origin) % $step != 0} {
        incr off_track
      }
      if {[$pin_box xMin] != $facing && [$pin_box xMax] != $facing} {
        incr off_edge
      }
    }
    result lane_pins.$name [expr {$pins > 0 && $off_track == 0 && $off_edge == 0}] \
      "$pins pins, $off_track off the top's M4 tracks, $off_edge away from the inner edge"
  }
}
if {$level == "wleq_lane"} {
  set faults {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] != "SIGNAL"} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] != "M4" || [$box xMax] != [$die xMax]} {
          lappend faults [$bterm getName]
        }
      }
    }
  }
  result pins.east [expr {$faults == {}}] "[llength $faults] lane pins not on M4 at the east edge [lrange $faults 0 4]"
}

# Pin sides by port prefix
proc edge_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  if {[$box yMax] == [$::die yMax]} { return north }
  if {[$box yMin] == [$::die yMin]} { return south }
  return inside
}
if {$top} {
  set sides {bin_* west err_* north eq_* east s_axi_* south axi_* south scan_* south clk south rst_n south}
} elseif {$level == "wleq_update"} {
  set sides {err_* north * south}
} else {
  set sides {* east}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] != "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {[edge_of $bterm] != $side} {
        lappend misplaced "$name ([edge_of $bterm], expected $side)"
      }
      break
    }
  }
}
result pins.sides [expr {$misplaced == {}}] "[llength $misplaced] ports on the wrong edge [lrange $misplaced 0 4]"
if {$top} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set far {}
  foreach name {clk rst_n} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 5 * $dbu} {
      lappend far $name
    }
  }
  result pins.clock [expr {$far == {}}] "clk and rst_n within 5 um of the south edge's middle [join $far]"
}

# Register files: the orientation that turns their pins to the logic
set faults {}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match fakeregfile_* [$master getName]]} {
    continue
  }
  incr count
  if {[$inst getOrient] != "MY" || ![$master getSymmetryY]} {
    lappend faults "[$inst getName] [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % [$tech getManufacturingGrid] || $y % [$tech getManufacturingGrid]} {
    lappend faults "[$inst getName] off grid"
  }
  lassign [m4_grid] origin step
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] == "SIGNAL"} {
      set pin_box [$iterm getBBox]
      if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $origin) % $step != 0} {
        incr off_track
      }
    }
  }
  if {$off_track > 0} {
    lappend faults "[$inst getName] has $off_track pins off the M4 tracks"
  }
}
result macros [expr {$count > 0 && $faults == {}}] "$count register files in MY with pins on M4 tracks, faults: [join $faults {, }]"

# Supply pins on the top layer of the level
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result supply.pins [expr {$supply_layers == $expected_layer}] "supply pins on [join $supply_layers], expected $expected_layer"

# Keep-out box at the top
set max_level [[$tech findLayer $expected_layer] getRoutingLevel]
set keepout_level [[$tech findLayer M5] getRoutingLevel]
if {$top} {
  set size [expr {round([setting KEEPOUT_SIZE] * $dbu)}]
  set x0 [expr {[$die dx] / 2 + round([setting KEEPOUT_OFFSET_X] * $dbu)}]
  set y0 [expr {round([setting KEEPOUT_Y] * $dbu)}]
  set x1 [expr {$x0 + $size}]
  set y1 [expr {$y0 + $size}]
} else {
  lassign {0 0 0 0} x0 y0 x1 y1
}
# Opening on M6 and M7 over the keep-out for the monitor's own connections
set opening {}
if {$top && [setting MONITOR_OPENING] != ""} {
  lassign [setting MONITOR_OPENING] left bottom right upper
  set opening [list [expr {$x0 + round($left * $dbu)}] [expr {$y0 + round($bottom * $dbu)}] \
    [expr {$x0 + round($right * $dbu)}] [expr {$y0 + round($upper * $dbu)}]]
}
set opening_low [[$tech findLayer M6] getRoutingLevel]
set opening_high [[$tech findLayer M7] getRoutingLevel]

proc overlaps {box} {
  return [expr {[$box xMin] < $::x1 && [$box xMax] > $::x0 && [$box yMin] < $::y1 && [$box yMax] > $::y0}]
}
proc covers {box} {
  return [expr {[$box xMin] <= $::x0 && [$box xMax] >= $::x1 && [$box yMin] <= $::y0 && [$box yMax] >= $::y1}]
}

# Count one routing shape against the keep-out and the top layer. A shape
# spans the metal levels low to high, so a V5 via counts as M5 and M6.
set inside [dict create signal 0 supply 0 pin 0]
set inside_nets [dict create signal {} supply {} pin {}]
set above 0
set above_nets {}
set in_opening [dict create signal 0 supply 0 pin 0]
set opening_nets [dict create signal {} supply {} pin {}]
proc note_shape {name kind low high xmin ymin xmax ymax} {
  if {$::opening != {} && $low <= $::opening_high && $high >= $::opening_low} {
    lassign $::opening ox0 oy0 ox1 oy1
    if {$xmin < $ox1 && $xmax > $ox0 && $ymin < $oy1 && $ymax > $oy0} {
      dict incr ::in_opening $kind
      set names [dict get $::opening_nets $kind]
      if {[llength $names] < 5 && $name ni $names} {
        dict lappend ::opening_nets $kind $name
      }
    }
  }
  if {$high > $::max_level} {
    incr ::above
    if {[llength $::above_nets] < 5 && $name ni $::above_nets} {
      lappend ::above_nets $name
    }
  }
  if {$::top && $low <= $::keepout_level
      && $xmin < $::x1 && $xmax > $::x0 && $ymin < $::y1 && $ymax > $::y0} {
    dict incr ::inside $kind
    set names [dict get $::inside_nets $kind]
    if {[llength $names] < 5 && $name ni $names} {
      dict lappend ::inside_nets $kind $name
    }
  }
}

proc via_levels {via} {
  return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

# Walk the routed wire of a signal net with the wire decoder. Segments get
# half the wire width around their centre line and beyond each end, vias
# their own outline, and patches their rectangle.
set undecoded 0
set decoder [odb::dbWireDecoder]
proc decode_wire {net wire} {
  set name [$net getName]
  $::decoder begin $wire
  set layer NULL
  set point {}
  set half 0
  while {1} {
    set opcode [$::decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      return
    }
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set layer [$::decoder getLayer]
      set point {}
      set half [expr {[$layer getWidth] / 2}]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        lassign [$::decoder getPoint] x y
        set extension $half
      } else {
        lassign [$::decoder getPoint_ext] x y extension
      }
      if {$point != {}} {
        lassign $point last_x last_y
        set level [$layer getRoutingLevel]
        note_shape $name signal $level $level \
          [expr {min($x, $last_x) - max($half, $extension)}] [expr {min($y, $last_y) - max($half, $extension)}] \
          [expr {max($x, $last_x) + max($half, $extension)}] [expr {max($y, $last_y) + max($half, $extension)}]
      }
      set point [list $x $y]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$::decoder getVia] : [$::decoder getTechVia]}]
      lassign $point x y
      lassign [via_levels $via] low high
      set outline [$via getBBox]
      note_shape $name signal $low $high [expr {$x + [$outline xMin]}] [expr {$y + [$outline yMin]}] \
        [expr {$x + [$outline xMax]}] [expr {$y + [$outline yMax]}]
      set bottom [$via getBottomLayer]
      set layer [expr {[$layer getName] == [$bottom getName] ? [$via getTopLayer] : $bottom}]
      set half [expr {[$layer getWidth] / 2}]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      # Some odb builds take the patch's offsets as output arguments, which
      # Tcl cannot pass, so such a patch counts as not decoded
      if {[catch {$::decoder getRect} offsets] || [llength $offsets] != 4} {
        incr ::undecoded
        continue
      }
      lassign $point x y
      lassign $offsets left bottom right top
      set level [$layer getRoutingLevel]
      note_shape $name signal $level $level [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set half [expr {max($half, [[$::decoder getRule] getWidth] / 2)}]
    } elseif {$opcode ni [list $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM]} {
      # Junctions, shorts and virtual wires never come from a DEF
      incr ::undecoded
    }
  }
}

# Signal wires, supply wires and vias, and port shapes
set wired 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr signal_nets
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    incr wired
    decode_wire $net $wire
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [via_levels $via] low high
      } else {
        set low [[$box getTechLayer] getRoutingLevel]
        set high $low
      }
      note_shape [$net getName] supply $low $high [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set pin_level [[$box getTechLayer] getRoutingLevel]
      note_shape [$bterm getName] pin $pin_level $pin_level [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
if {$routed} {
  result routing.wires [expr {$wired > 0 && $undecoded == 0}] \
    "$wired of $signal_nets signal nets carry wires, $undecoded wire steps not decoded"
}
result layers [expr {$above == 0}] "$above shapes above $expected_layer [join $above_nets]"

# Keep-out at the top: blocked, and free of cells, blocks and routing on M1 to M5
if {$top} {
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox]]} {
      set covered 1
    }
  }
  result keepout.placement $covered "placement blockage over [um $x0] [um $y0] [um $x1] [um $y1]"
  set layers {}
  foreach obstruction [$block getObstructions] {
    if {[covers [$obstruction getBBox]]} {
      lappend layers [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5} {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  if {$routed && $layers == {}} {
    # The final DEF carries no routing blockages, so the wires inside are
    # what tells the rule
    puts "check_floorplan: SKIP keepout.routing: no routing blockages in the final DEF, wires counted below"
  } else {
    result keepout.routing [expr {$missing == {}}] "routing blockages on M1-M5, missing: [join $missing]"
  }
  set cells {}
  set partitions {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox]]} {
      if {[[$inst getMaster] getName] in {wleq_lane wleq_update}} {
        lappend partitions [$inst getName]
      } else {
        lappend cells [$inst getName]
      }
    }
  }
  # Monitor opening: blocked on M6 and M7 before routing, and free of wires,
  # straps, vias and pins on those layers once routed
  result opening.defined [expr {$opening != {}}] "MONITOR_OPENING set for the top"
  if {$opening != {}} {
    lassign $opening ox0 oy0 ox1 oy1
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= $ox0 && [$box xMax] >= $ox1 && [$box yMin] <= $oy0 && [$box yMax] >= $oy1} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    if {$routed && $layers == {}} {
      puts "check_floorplan: SKIP opening.routing: no routing blockages in the final DEF, wires counted below"
    } else {
      result opening.routing [expr {"M6" in $blocked && "M7" in $blocked}] \
        "routing blockages on M6 and M7 over [um $ox0] [um $oy0] [um $ox1] [um $oy1], found on [join [lsort -unique $blocked]]"
    }
    dict for {kind label} {signal "signal wires and vias" supply "supply wires and vias" pin "port shapes"} {
      result opening.$kind [expr {[dict get $in_opening $kind] == 0}] \
        "[dict get $in_opening $kind] $label on M6-M7 inside the monitor opening [join [dict get $opening_nets $kind]]"
    }
  }
  result keepout.partitions [expr {$partitions == {}}] "[llength $partitions] partitions overlap it [join $partitions]"
  result keepout.cells [expr {$cells == {}}] "[llength $cells] instances inside [lrange $cells 0 4]"
  dict for {kind label} {signal "signal wires and vias" supply "supply wires and vias" pin "port shapes"} {
    result keepout.$kind [expr {[dict get $inside $kind] == 0}] \
      "[dict get $inside $kind] $label on M1-M5 or V1-V5 inside [join [dict get $inside_nets $kind]]"
  }
}

# Scan chains: trace each from scan_in to scan_out through SI and QN
set chain_count [setting SCAN_CHAINS]
set partition_lengths {}
if {$top} {
  foreach partition {wleq_lane wleq_update} {
    set handle [open $build/$partition/abstract/scan_chains.txt]
    foreach line [split [read $handle] \n] {
      if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} {
        dict set partition_lengths $partition $index $length
      }
    }
    close $handle
  }
}
set exclude [setting SCAN_EXCLUDE]

# Loads of a net, looking through the buffers and inverters that repair
# put on the shift path: {port NAME} or {pin ITERM}
proc sinks_of {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "OUTPUT"} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend sinks {*}[sinks_of [$output getNet]]
        }
      }
    } else {
      lappend sinks [list pin $iterm]
    }
  }
  return $sinks
}
set lengths {}
set faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port == "NULL"} {
    lappend faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  set last ""
  while {$net != "NULL" && $length < 100000} {
    set next "NULL"
    foreach sink [sinks_of $net] {
      if {[lindex $sink 0] == "port"} {
        if {[lindex $sink 1] == "scan_out\[$chain\]"} {
          set ended 1
        }
        continue
      }
      set iterm [lindex $sink 1]
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {$pin == "SI"} {
        incr length
        set last [$inst getName]
        if {[string match $exclude $last]} {
          lappend faults "chain $chain passes synchronizer $last"
        }
        set next [[$inst findITerm QN] getNet]
      } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> index] && [dict exists $partition_lengths $master_name]} {
        incr length [dict get $partition_lengths $master_name $index]
        set last "[$inst getName]/scan_out\[$index\]"
        set next [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
    if {$ended} {
      break
    }
    set net $next
  }
  if {!$ended} {
    lappend faults "chain $chain does not reach scan_out\[$chain\] (stops after $last)"
  }
  lappend lengths $length
}
if {$lengths != {}} {
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  foreach length $lengths {
    if {$mean == 0 || abs($length - $mean) > 0.2 * $mean} {
      lappend faults "length $length against mean [format %.0f $mean]"
    }
  }
}
result scan.chains [expr {$faults == {} && [llength $lengths] == $chain_count}] \
  "[llength $lengths] of $chain_count chains, lengths [join $lengths {, }]; faults: [join [lrange $faults 0 4] {; }]"

# Scan flops outside the chains, other than the synchronizers
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] == "NULL"} {
    incr loose
  }
}
result scan.coverage [expr {$loose == 0}] "$loose scan flops with an open scan input"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
