# After global routing

# Fail on any overflow left after the router's congestion iterations
if {[file exists $::global_route_congestion_report] && [file size $::global_route_congestion_report] > 0} {
  utl::error FLW 945 "Global routing left overflow, see $::global_route_congestion_report."
}
puts "Global route: no overflow"

# Bound the tree's skew after the repair on global routes too
source $::env(FLOW_DIR)/clock_check.tcl
check_clock_skew clk $::env(CLOCK_SKEW_LIMIT)
