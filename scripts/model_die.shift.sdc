# Die around one cluster model, scan shift mode

# The session defines the shift clock on clk, with the period of the
# cluster's constraints, and sets the port budgets. The shift model holds
# scan_mode and scan_en at 1 and relates every port to clk.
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
