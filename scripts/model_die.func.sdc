# Die around one cluster model, functional mode

# The session defines the core clock on clk, with the period of the
# cluster's constraints, and sets the port budgets.

# Forwarded AXI4-Lite clock
# The model's arc from clk to axi_clk_out carries the divider and the tree, so the clock is generated at the
# cluster's pin and reaches the die port through the wire alone.
create_generated_clock -name axi_clk_out -source [get_pins u_cluster/clk] -divide_by 2 [get_pins u_cluster/axi_clk_out]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port drivers and loads, as the cluster's own constraints take them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
