# Timing and area after placement

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set sdc [expr {$stage == "3_place" ? "3_place.sdc" : "2_floorplan.sdc"}]
load_design $stage.odb $sdc
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/$stage.timing.rpt
set handle [open $report_file w]

# Worst paths at the slow corner
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts $handle "Worst setup paths (slow corner)"
close $handle
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report_file

# Design area and utilization
set block [ord::get_db_block]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set summary [format "Summary: stage %s wns %.1f tns %.1f hold %.1f cell_area %.1f instances %d" \
  $stage $wns $tns $hold $cell_area [llength [$block getInsts]]]
puts $summary
set handle [open $report_file a]
puts $handle $summary
close $handle

# DEF for the checks and pictures
write_def $::env(RESULTS_DIR)/$stage.def

# Netlist for the equivalence proof
write_verilog $::env(RESULTS_DIR)/$stage.v
