# Top level before detailed routing
source $::env(HOLD_NETS_TCL)
