# Top level after global routing

# Fail on any overflow left after the router's congestion iterations
if {[file exists $::global_route_congestion_report] && [file size $::global_route_congestion_report] > 0} {
  utl::error FLW 945 "Global routing left overflow, see $::global_route_congestion_report."
}
puts "Global route: no overflow"

# Bound the top's own skew and the forwarded clock's balance on global routes
source $::env(FLOW_DIR)/wleq_cluster/clock_check.tcl
check_top_clocks $::env(CLOCK_SKEW_LIMIT)
