# WLEQ update partition, scan shift mode

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports clk]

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

# Shift mode
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Design rules
set_max_fanout 20 [current_design]
set_max_transition 200 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival scan_clk]

# Scan chains and partition channels, at 60% of the shift period as in the functional mode
set channel_inputs [get_ports {scan_in* reset pair_* upd_grant cfg_*}]
set channel_outputs [get_ports {scan_out* grad_* upd_req_* stat_*}]
set_input_delay {*}$shift_edge -max 6000 $channel_inputs
set_input_delay {*}$shift_edge -min 0 $channel_inputs
set_output_delay {*}$shift_edge -max 6000 $channel_outputs
set_output_delay {*}$shift_edge -min 0 $channel_outputs

# Error bins
# They reach this partition from the die's pins through the same port buffers, wire and clock tree of the top
# in both modes, and the die's least delay is 0 ps in both, so the functional mode's least delay holds here
# too (err_input_min in wleq_update.func.sdc, which make flat-timing derives and checks, and which it checks
# this file against). The longest stays the channel's.
set err_input_min 18
set_input_delay {*}$shift_edge -max 6000 [get_ports err_*]
set_input_delay {*}$shift_edge -min $err_input_min [get_ports err_*]
