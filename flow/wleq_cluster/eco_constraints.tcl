# Port budgets of the routed top

# The budgets count from the registers' mean clock arrival, which the clock
# tree stage measured on placement parasitics. Read the constraints again on
# the extracted wires, as sign-off does, so that repair sees its budgets.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/wleq_cluster/repair_modes.tcl
