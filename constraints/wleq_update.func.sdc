# WLEQ update partition, functional mode

# Core clock
source [file join [file dirname [info script]] clock.sdc]
create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Capture, error and power memories
# Their Liberty holds the typical corner only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Functional mode
# Every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# Set PARTITION_VIEWS when writing the timing views, so that the clock port's driver stays out of every arc.
if {[info exists ::env(PARTITION_VIEWS)]} {
    set driven_inputs [all_inputs -no_clocks]
} else {
    set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 5 [all_outputs]

# Design rules
set_max_fanout 20 [current_design]
set_max_transition 200 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Partition channels
# Every port is registered at both ends, scan ports included, and each side gets 40% of the period between its
# register and the pin. The remaining 20% covers clock skew between the levels, so a port's delay outside the
# partition is 60% of the period, and follows the period.
set channel_inputs [get_ports {reset pair_* upd_grant cfg_* scan_in*}]
set channel_outputs [get_ports {grad_* upd_req_* stat_* scan_out*}]
set channel_delay [expr {0.6 * $core_period}]
set_input_delay {*}$core_edge -max $channel_delay $channel_inputs
set_input_delay {*}$core_edge -min 0 $channel_inputs
set_output_delay {*}$core_edge -max $channel_delay $channel_outputs
set_output_delay {*}$core_edge -min 0 $channel_outputs

# Error bins
# These come straight from the die's pins, so their budget follows the die's 520 ps rather than the channel rule,
# and stays in picoseconds when the period moves. Add the top's port buffer (BUFx4 at the slow corner, 50 ps), its
# wire to this edge (15 ps) and a skew allowance between the top's registers and this partition's (30 ps).
set_input_delay {*}$core_edge -max 615 [get_ports err_*]
set_input_delay {*}$core_edge -min 0 [get_ports err_*]
