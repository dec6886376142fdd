# Nets of the revision B change on the lowest layers
# The change cuts, taps or lifts these nets of revision A. Held on the layers
# that it routes its own wires on, their wire in revision A changes no mask
# above those, so revision B changes as few masks as it can.
source $::env(ECO_SELECT_TCL)
source $::env(NET_LAYERS_TCL)
eco_select
set held_names [lsort [dict keys $::eco_nets]]
hold_net_layers [get_nets $held_names] $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
puts "Revision B nets held on $::env(MIN_ROUTING_LAYER) to $::env(ECO_TOP_LAYER): [llength $held_names]"
puts "Revision B nets held: [join $held_names { }]"
