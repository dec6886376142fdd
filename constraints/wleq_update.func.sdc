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
# These come straight from the die's pins, so their budget follows the die's 520 ps (and 0 ps at least) rather
# than the channel rule, and stays in picoseconds when the period moves. The two numbers below are this
# project's split of that budget, not a specification port budget, and flat timing judges the die's 520 ps and
# 0 ps. They follow from the top's measured arrival at this partition's pins (make flat-timing, on every
# build): flat timing and this partition's own timing both time each error-bin register, at SS for setup and
# at FF for hold, and the register whose own slack comes closest to flat timing's bounds the budget that keeps
# the partition's own timing no better than flat timing, less a 3 ps margin. The comparison carries the
# offset between the two levels' clock references (the top counts from its registers' mean clock arrival,
# this partition from its own, with the top's insertion delay to its clock pin between them), the derates on
# both and the clock paths that flat timing shares, in place of the fixed port buffer, wire and 30 ps skew
# allowance of the earlier split (615 ps and 0 ps). On the 0.769 ns layouts (run records 030 and 031):
#   SS: own setup at least 5.8 ps below flat timing's at every register: at most 610 ps (609.3 derived)
#   FF: own hold at least 13.3 ps below flat timing's at every register: at least 18 ps (18.3 derived)
# (SS hold: at least 17.8 ps below, which allows more). The arrivals behind the pins read 607.8 ps (SS,
# latest) and 12.3 ps (FF, earliest) after the partition's mean clock arrival: the die's 520 ps and 0 ps,
# +27.5 ps and -5.8 ps between the two levels' clock references, and 60.3 ps and 18.1 ps of the top's port
# buffer and wire. The margin covers the change of the top's wire, buffers and tree from one layout to the
# next, which moved the die pins' arrival by 2.6 ps between the two layouts.
set err_input_max 610
set err_input_min 18
set_input_delay {*}$core_edge -max $err_input_max [get_ports err_*]
set_input_delay {*}$core_edge -min $err_input_min [get_ports err_*]
