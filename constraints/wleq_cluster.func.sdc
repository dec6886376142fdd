# WLEQ cluster, functional mode

# Core clock
source [file join [file dirname [info script]] clock.sdc]
create_clock -name clk -period $core_period [get_ports clk]

# AXI4-Lite clock
# Defined on the kit buffer after the divider flop, since a generated clock on the flop's own output stops the
# clock tree builder.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_pins u_clocks.u_axi_clk_buf/Y]

# Forwarded AXI4-Lite clock
# The AXI4-Lite master times the port against this clock at the pin, so it is generated on the port itself.
create_generated_clock -name axi_clk_out -source [get_pins u_clocks.u_axi_clk_buf/Y] -master_clock axi_clk \
    -divide_by 1 [get_ports axi_clk_out]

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

# Functional mode
# The clock mux passes the divided clock, and every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan clock mux
# scan_mode holds the core clock off the mux, but the timer's clock checks do not follow case analysis into the
# clock network. Disable the core clock's arc, so that only axi_clk reaches the AXI4-Lite registers.
set_disable_timing -from B1 -to Y [get_cells u_clocks.u_axi_clk_mux]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Design rules
set_max_fanout 20 [current_design]
set_max_transition 200 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Bin streams, west edge
set_input_delay {*}$core_edge -max 425 [get_ports bin_*]
set_input_delay {*}$core_edge -min 0 [get_ports bin_*]

# Error bins, north edge
set_input_delay {*}$core_edge -max 520 [get_ports err_*]
set_input_delay {*}$core_edge -min 0 [get_ports err_*]

# Equalized bins, east edge
set_output_delay {*}$core_edge -max 380 [get_ports eq_*]
set_output_delay {*}$core_edge -min 0 [get_ports eq_*]

# AXI4-Lite, south edge, against the forwarded clock at its pin
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay -clock axi_clk_out -max 945 $axi_inputs
set_input_delay -clock axi_clk_out -min 0 $axi_inputs
set_output_delay -clock axi_clk_out -max 945 $axi_outputs
set_output_delay -clock axi_clk_out -min 0 $axi_outputs

# Resets
# rst_n and axi_rst_n are asynchronous and reach only the set pins of the first two flops of each reset synchronizer.
# Bound the wire to them, and drop the removal check, since the release is asynchronous by design and the
# later stages resolve it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# Scan chains
# The flops' scan inputs are timed at the core clock in this mode too, so the chain ends get half the period each way,
# which follows the period.
# The die's scan pins carry chain data only while shifting, which the shift mode times at the scan clock, so the
# paths from and to these pins are false here; chain hops between registers stay timed. The equivalence proof,
# run with scan_en at 0, shows that scan_in reaches no functional register.
set scan_end_delay [expr {0.5 * $core_period}]
set_input_delay {*}$core_edge -max $scan_end_delay [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_end_delay [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
