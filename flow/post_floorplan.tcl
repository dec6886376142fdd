# Floorplan additions

source $::env(FLOW_DIR)/scan_swap.tcl

if {$::env(FLOORPLAN_KIND) == "top"} {
  source $::env(FLOW_DIR)/keepout.tcl
}
