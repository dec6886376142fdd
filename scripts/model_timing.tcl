# AXI4-Lite timing on the cluster's model or flat

set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
puts "model_timing: $mode timing at the $corner corner"

# Load the die on the cluster's model, or the cluster flat as its own timing does
if {$mode == "model"} {
  set_thread_count 4
  foreach library $::env(MODEL_CELL_LIBS) {
    read_liberty $library
  }
  read_liberty $::env(MODEL_LIBERTY)
  read_verilog $::env(MODEL_DIE)
  link_design wleq_die
  read_sdc $::env(MODEL_SDC)
} else {
  source [file dirname [info script]]/flat_timing.tcl
}
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

# Check the model's arcs: clk to axi_clk_out, and every AXI4-Lite pin on
# axi_clk_out, none on clk
if {$mode == "model"} {
  set forwarded [get_pins u_cluster/axi_clk_out]
  set core [get_pins u_cluster/clk]
  puts "model_timing: arcs clk axi_clk_out [llength [get_timing_edges -from $core -to $forwarded]]"
  foreach pin [get_pins u_cluster/s_axi_*] {
    puts [format "model_timing: arcs %s forwarded %d core %d" [regsub {^u_cluster/} [get_full_name $pin] ""] \
      [llength [get_timing_edges -from $forwarded -to $pin]] [llength [get_timing_edges -from $core -to $pin]]]
  }
  report_clock_latency -clock axi_clk_out
}

# Worst paths of the interface
report_checks -path_delay min_max -from $axi_inputs -format full_clock_expanded -digits 1
report_checks -path_delay min_max -to $axi_outputs -format full_clock_expanded -digits 1

# Slack of each AXI4-Lite port
foreach port [concat $axi_inputs $axi_outputs] {
  puts [format "model_timing: port %s %s setup %s hold %s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
puts "model_timing: done"
