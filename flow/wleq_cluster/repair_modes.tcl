# Shift-mode additions to the functional constraints for repair

# Leave scan_en free, so that hold repair also sees the chains' shift paths
unset_case_analysis [get_ports scan_en]

# Time the chain ends too, which the functional constraints leave false,
# so that hold repair pads them for the shift mode
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]

# In the shift mode the AXI inputs are timed against the core registers'
# mean, SHIFT_CLOCK_LAG before the AXI registers, and not against the
# forwarded clock's pin. Ask repair for that lag and 10 ps more as extra
# hold on these inputs, which the functional constraints do not ask for.
set_input_delay -clock axi_clk_out -min [expr {-($::env(SHIFT_CLOCK_LAG) + 10)}] \
  [get_ports -filter "direction == input" s_axi_*]
