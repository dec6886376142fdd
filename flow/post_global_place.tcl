# After the first global placement

if {[info exists ::env(SPARE_GROUPS)]} {
  source $::env(FLOW_DIR)/spares.tcl
}

source $::env(FLOW_DIR)/scan_stitch.tcl
