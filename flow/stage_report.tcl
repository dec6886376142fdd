# Timing after the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_check.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Parasitics of the stage: placement, global routes or extraction
switch -glob $stage {
  4_* {
    estimate_parasitics -placement
  }
  5_1_* {
    estimate_parasitics -global_routing
  }
  default {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
}

set report_file $::env(REPORTS_DIR)/$stage.timing.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set handle [open $report_file w]
puts $handle "Worst setup paths (slow corner), then hold paths (fast corner)"
close $handle
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# Skew of the tree at each corner
set skews {}
dict for {corner entry} [clock_skew_by_corner clk] {
  lappend skews [format %.1f [lindex $entry 0]]
}

# Cell area without the register files
set block [ord::get_db_block]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set summary [format "Summary: stage %s wns %.1f tns %.1f hold %.1f skew %s cell_area %.1f instances %d" \
  $stage $wns $tns $hold [join $skews /] $cell_area [llength [$block getInsts]]]
puts $summary
set handle [open $report_file a]
puts $handle $summary
close $handle
