# Top level before global routing
source $::env(FLOW_DIR)/pre_global_route.tcl
source $::env(HOLD_NETS_TCL)
