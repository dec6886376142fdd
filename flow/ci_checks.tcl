# Placement checks for continuous integration

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
load_design $stage.odb 2_floorplan.sdc

set failures {}
proc fail {item message} {
  lappend ::failures $item
  puts "CI check FAILED: $item: $message"
}
proc pass {item message} {
  puts "CI check passed: $item: $message"
}

# Look for unconstrained endpoints, unclocked registers, loops and clock faults
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set problems [regexp -all -inline -line {^(?:Warning|Error):.*$} $text]
if {$problems == {}} {
  pass setup "no unconstrained endpoint or clocking fault"
} else {
  puts $text
  fail setup [join $problems "; "]
}

# Read the constraints again with object queries that record empty matches
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [checked_COMMAND {*}$args]
    if {$result == {} && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
if {$unmatched == {}} {
  pass constraints "every object query in the constraints matches"
} else {
  fail constraints "queries that match nothing: [join $unmatched {; }]"
}

# Check macros: placed, fixed, legal orientation, on grid, inside the core, no overlap
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend faults "$name is not fixed"
  }
  set allowed {R0}
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
  if {$orient ni $allowed} {
    lappend faults "$name has orientation $orient, master allows $allowed"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "$name origin ($x $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {$faults == {}} {
  pass macros "[llength $macros] macros legal"
} else {
  fail macros [join $faults "; "]
}

# Check every supply pin is on a supply net, and that the grid reaches each cell
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open_pins == {}} {
  pass supply "every supply pin is connected"
} else {
  fail supply "[llength $open_pins] supply pins open, such as [lrange $open_pins 0 4]"
}
# Before detailed placement the cells sit off the rows, so only the grid
# itself (straps, rails and macro pins) is checked then
set grid_args {}
if {$stage != "3_place"} {
  set grid_args -floorplanning
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name {*}$grid_args} message]} {
    fail grid "$net_name: $message"
  } else {
    pass grid "$net_name grid connected ([expr {$grid_args == {} ? "with the cells" : "straps, rails and macros"}])"
  }
}

if {$failures != {}} {
  utl::error FLW 950 "CI checks failed: [join $failures {, }]"
}
puts "CI checks passed"
