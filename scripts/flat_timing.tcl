# Flat timing of the cluster at one corner

set_thread_count 4
set corner $::env(FLAT_CORNER)
set routed $::env(FLAT_ROUTED)

# Libraries and the netlists of all levels
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier wleq_cluster

# Read the top's constraints, then the parasitics of the top and of each partition copy
proc read_parasitics {} {
  foreach {instance spef} $::env(FLAT_SPEF) {
    if {$instance == "."} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
read_parasitics

# With the trees built, read the constraints again so that the port budgets count from the mean clock
# arrival with parasitics, and the parasitics again after the SDC's loads
if {$routed} {
  set_propagated_clock [all_clocks]
  read_sdc $::env(FLAT_SDC)
  read_parasitics
}
report_parasitic_annotation

# Setup and hold
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -sort_by_slack -digits 1
report_checks -path_delay min -sort_by_slack -digits 1

# Worst setup and hold of each path class, by the endpoint's register, by
# the input port (from) or by the output port (out). A class that matches no
# endpoint is printed as such.
set path_classes {
  axi_inputs        {from {s_axi_*}}
  axi_outputs       {out {s_axi_*}}
  eq_outputs        {out {eq_*}}
  lane_tap_sum      {to {u_lane*/u_tap_update.*}}
  lane_filter       {to {u_lane*/u_filter.*}}
  lane_other        {to {u_lane*/*}}
  update_product    {to {u_update/u_gradient.gen_product*}}
  update_power      {to {u_update/u_power.*}}
  update_error_bins {from {err_*}}
  update_other      {to {u_update/*}}
  revision_b_wait   {to {u_dispatch.update_wait_q* u_dispatch.pair_mask_q*}}
  top_dispatch      {to {u_dispatch.*}}
  top_other         {to {*}}
}
set data_pins [all_registers -data_pins]
set claimed {}
foreach {name rule} $path_classes {
  lassign $rule kind patterns
  set pins {}
  if {$kind eq "from"} {
    set ports [get_ports -quiet -filter "direction == input" $patterns]
    set options [list -from $ports]
  } elseif {$kind eq "out"} {
    set ports [get_ports -quiet -filter "direction == output" $patterns]
    set options [list -to $ports]
  } else {
    foreach pin $data_pins {
      set pin_name [get_full_name $pin]
      if {[dict exists $claimed $pin_name]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $pin_name]} {
          lappend pins $pin
          dict set claimed $pin_name 1
          break
        }
      }
    }
    set options [list -to $pins]
  }
  if {($kind ne "to" && [llength $ports] == 0) || ($kind eq "to" && [llength $pins] == 0)} {
    puts "flat_timing: class $name has no endpoints"
    continue
  }
  set line "flat_timing: class $name"
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      append line " $check none"
      continue
    }
    set end [lindex $ends 0]
    append line [format " %s %.1f %s %s" $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts $line
}

# Core clock skew over the registers of all levels, from each clock pin's mean of early and late arrival
report_clock_latency -clock clk
set earliest 1e30
set latest -1e30
set registers 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match fakeregfile* $cell] || [string match ICG* $cell]} {
    continue
  }
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  incr registers
}
puts "flat_timing: earliest clock $earliest at $earliest_pin, latest $latest at $latest_pin"
puts [format "flat_timing: corner %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f skew %.1f registers %d" \
  $corner $setup_wns $setup_tns $hold_wns $hold_tns [expr {$latest - $earliest}] $registers]
