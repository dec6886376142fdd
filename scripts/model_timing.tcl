# Port timing of the cluster on its model or flat

set side $::env(MODEL_SIDE)
set view_mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
puts "model_timing: $side timing of the $view_mode mode at the $corner corner"
set_thread_count 4

# Load the die on the cluster's model, with the core clock of the flat session
if {$side eq "model"} {
  foreach library $::env(MODEL_CELL_LIBS) {
    read_liberty $library
  }
  read_liberty $::env(MODEL_LIBERTY)
  read_verilog $::env(MODEL_DIE)
  link_design wleq_die
  lassign $::env(MODEL_CLOCK) clock_name period offset
  create_clock -name $clock_name -period $period [get_ports clk]
  read_sdc $::env(MODEL_SDC)
}

# Or load the cluster flat on its mode's constraints. The budgets are read
# against the clock at the pin, so the constraints go in before the tree
# counts as built, and the mean arrival is taken once the parasitics are in.
if {$side eq "flat"} {
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier wleq_cluster
  set ::clock_tree_built 0
  read_sdc $::env(MODEL_SDC)
  foreach {instance spef} $::env(FLAT_SPEF) {
    if {$instance eq "."} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
  report_parasitic_annotation
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  set clock {}
  foreach candidate [all_clocks] {
    if {![get_property $candidate is_generated]} {
      lappend clock $candidate
    }
  }
  if {[llength $clock] != 1} {
    puts "model_timing: error, [llength $clock] clocks of the mode's own, where clk should carry the only one"
    exit 1
  }
  set clock_name [get_full_name $clock]
  set period [get_property $clock period]
  set offset [mean_clock_arrival $clock_name]

  # Take back the exceptions to outputs, which the model writer leaves out,
  # and the resets' bound on the wire, which the model holds as a recovery
  # check on clk, so that flat timing covers every arc of the model
  set outputs_cut [get_ports -quiet $::env(FLAT_UNCUT_OUTPUTS)]
  if {[llength $outputs_cut]} {
    unset_path_exceptions -to $outputs_cut
  }
  set inputs_bound [get_ports -quiet $::env(FLAT_UNBOUND_INPUTS)]
  if {[llength $inputs_bound]} {
    unset_path_exceptions -setup -from $inputs_bound
  }
}
puts [format "model_timing: clock %s period %.4f offset %.4f" $clock_name $period $offset]

# Port budgets of the delivered constraints, read against the clock at the
# pin. A budget that the constraints count from the registers' mean clock
# arrival is moved by that arrival, so both sides see it at the same time.
set handle [open $::env(MODEL_BUDGETS)]
set budgets [split [string trim [read $handle]] \n]
close $handle
foreach line $budgets {
  lassign $line direction port budget_clock late early counted
  set shift [expr {$counted eq "mean" ? ($direction eq "input" ? $offset : -$offset) : 0.0}]
  set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  if {$budget_clock eq "axi_clk_out" && [get_clocks -quiet axi_clk_out] eq ""} {
    puts "model_timing: error, budget of $port against axi_clk_out, which is not a clock here"
    exit 1
  }
  if {$late ne "-"} {
    $command -clock $budget_clock -max [expr {$late + $shift}] [get_ports $port]
  }
  if {$early ne "-"} {
    $command -clock $budget_clock -min [expr {$early + $shift}] [get_ports $port]
  }
}
puts "model_timing: [llength $budgets] port budgets"

# Check the model's arcs on the forwarded clock: clk to axi_clk_out, and
# every AXI4-Lite pin on axi_clk_out, none on clk
if {$side eq "model" && $view_mode eq "func"} {
  set forwarded [get_pins u_cluster/axi_clk_out]
  set core [get_pins u_cluster/clk]
  puts "model_timing: arcs clk axi_clk_out [llength [get_timing_edges -from $core -to $forwarded]]"
  foreach pin [get_pins u_cluster/s_axi_*] {
    puts [format "model_timing: arcs %s forwarded %d core %d" [regsub {^u_cluster/} [get_full_name $pin] ""] \
      [llength [get_timing_edges -from $forwarded -to $pin]] [llength [get_timing_edges -from $core -to $pin]]]
  }
}

# Worst paths at the ports
set inputs [get_ports -filter "direction == input" *]
set outputs [get_ports -filter "direction == output" *]
report_checks -path_delay min_max -from $inputs -format full_clock_expanded -digits 2
report_checks -path_delay min_max -to $outputs -format full_clock_expanded -digits 2

# Slack of each port and edge
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend values [get_property $port $property]
  }
  puts "model_timing: port $name [get_property $port direction] [join $values { }]"
}
puts "model_timing: done"
