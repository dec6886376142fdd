# WLEQ cluster, scan shift mode

# Core clock period, which bounds the reset wire in this mode too
source [file join [file dirname [info script]] clock.sdc]

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Register files
# Their Liberty holds the typical corner only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Shift mode
# The clock mux passes clk to the AXI4-Lite domain, so every scan flop shifts on scan_clk.
set_case_analysis 1 [get_ports scan_mode]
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

# Scan chains and the other ports, at 40% of the shift period each way
# The clock mux sends scan_clk to axi_clk_out, which is timed here as data.
set data_inputs [get_ports -filter "direction == input" {scan_in* bin_* err_* s_axi_*}]
set data_outputs [get_ports -filter "direction == output" {scan_out* eq_* s_axi_* axi_clk_out}]
set_input_delay {*}$shift_edge -max 4000 $data_inputs
set_input_delay {*}$shift_edge -min 0 $data_inputs
set_output_delay {*}$shift_edge -max 4000 $data_outputs
set_output_delay {*}$shift_edge -min 0 $data_outputs

# Resets
# rst_n and axi_rst_n are asynchronous and reach only the set pins of the first two flops of each reset synchronizer.
# Bound the wire to them, and drop the removal check, since the release is asynchronous by design and the
# later stages resolve it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
