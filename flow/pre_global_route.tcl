# Before global routing

# Drop the congestion report of an earlier run, which post_global_route.tcl reads
file delete -force $::global_route_congestion_report

# Give the router back part of the platform's 25% reserve on every layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# Give back more of the top layer where a level asks for it
# Nets that cross the update partition's register file row can only pass over the files on the top
# layer, which carries no pin, so the detailed router needs little of its reserve there.
if {[info exists ::env(TOP_LAYER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment $::env(MAX_ROUTING_LAYER) $::env(TOP_LAYER_ADJUSTMENT)
}
