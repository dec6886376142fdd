# Before global routing

# Drop the congestion report of an earlier run, which post_global_route.tcl reads
file delete -force $::global_route_congestion_report

# Give the router back part of the platform's 25% reserve on every layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
