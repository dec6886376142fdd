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
  lane_regfile_inputs   {cells {u_lane*/*}}
  update_regfile_inputs {cells {u_update/*}}
  top_regfile_inputs    {cells {*}}
  lane_clock_gates      {gates {u_lane*/*}}
  update_clock_gates    {gates {u_update/*}}
  top_clock_gates       {gates {*}}
  axi_inputs        {from {s_axi_*}}
  axi_outputs       {out {s_axi_*}}
  eq_outputs        {out {eq_*}}
  lane_tap_sum      {to {u_lane*/u_tap_update.*}}
  lane_filter       {to {u_lane*/u_filter.*}}
  lane_other        {to {u_lane*/*}}
  update_product    {to {u_update/u_gradient.gen_product*}}
  update_power      {to {u_update/u_power.*}}
  update_error_bins {to {u_update/err_*}}
  update_other      {to {u_update/*}}
  revision_b_wait   {to {u_dispatch.update_wait_q* u_dispatch.pair_mask_q*}}
  top_dispatch      {to {u_dispatch.*}}
  top_other         {to {*}}
  other_outputs     {out {*}}
}
set data_pins [all_registers -data_pins]
# Inputs of the register files other than their clocks (address, data and
# enables), and the enables of the clock gates, which no register holds
set regfile_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[lsearch -exact {rclk wclk clk} [get_property $pin lib_pin_name]] < 0} {
      lappend regfile_pins $pin
    }
  }
}
set gate_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend gate_pins $pin
    }
  }
}
set claimed {}
set claimed_ports {}
set class_setup {}
set class_hold {}
foreach {name rule} $path_classes {
  lassign $rule kind patterns
  set pins {}
  if {$kind eq "from"} {
    set ports [get_ports -quiet -filter "direction == input" $patterns]
    set options [list -from $ports]
  } elseif {$kind eq "out"} {
    set ports {}
    foreach port [get_ports -quiet -filter "direction == output" $patterns] {
      if {![dict exists $claimed_ports [get_full_name $port]]} {
        lappend ports $port
        dict set claimed_ports [get_full_name $port] 1
      }
    }
    set options [list -to $ports]
  } else {
    set candidates [dict get {to data_pins cells regfile_pins gates gate_pins} $kind]
    foreach pin [set $candidates] {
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
  set by_pins [expr {$kind ni {from out}}]
  if {(!$by_pins && [llength $ports] == 0) || ($by_pins && [llength $pins] == 0)} {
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
    lappend class_$check [get_property $end slack]
    append line [format " %s %.1f %s %s" $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts $line
}

# Every path falls in a class: every register data pin, register-file input,
# clock-gate enable and output port belongs to one, and the worst setup and
# hold over the whole design must each be some class's worst
set unclaimed {}
foreach pin [concat $data_pins $regfile_pins $gate_pins] {
  if {![dict exists $claimed [get_full_name $pin]]} {
    lappend unclaimed [get_full_name $pin]
  }
}
foreach port [get_ports -filter "direction == output" *] {
  if {![dict exists $claimed_ports [get_full_name $port]]} {
    lappend unclaimed [get_full_name $port]
  }
}
if {[llength $unclaimed] > 0} {
  puts "flat_timing: unclassified endpoints [llength $unclaimed], first [lindex $unclaimed 0]"
}
foreach {check wns} [list setup $setup_wns hold $hold_wns] {
  set values [set class_$check]
  set worst [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 1e30}]
  if {abs($worst - $wns) > 0.05} {
    puts [format "flat_timing: unclassified %s %.1f (worst of the classes %.1f)" $check $wns $worst]
  }
}

# Error-bin arrivals in the update partition's clock frame. The partition
# times its err_ inputs from its own registers' mean clock arrival, and the top
# from its own. Here the arrival at the partition's first cells behind each
# err_ pin (latest rise or fall at this corner's late derate, earliest at its
# early derate) is taken against the mean clock arrival of the partition's
# registers through the top's tree and its own, each midway between early and
# late as the constraints' helper takes it. The difference is the input delay
# that the partition's constraints must hold (flat_timing.py compares it with
# them).
set update_sum 0.0
set update_count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![string match u_update/* [get_full_name $pin]]} {
    continue
  }
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match fakeregfile* $cell] || [string match ICG* $cell]} {
    continue
  }
  set update_sum [expr {$update_sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  incr update_count
}
set err_latest -1e30
set err_earliest 1e30
set err_loads 0
proc err_frame_take {inner} {
  upvar #0 err_latest latest err_earliest earliest err_latest_pin latest_pin err_earliest_pin earliest_pin err_loads loads
  incr loads
  foreach edge {rise fall} {
    set late [get_property $inner arrival_max_$edge]
    set early [get_property $inner arrival_min_$edge]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $inner]
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $inner]
    }
  }
}
# The ports' own arrivals give the clock reference's share of it
set err_port_latest -1e30
set err_port_earliest 1e30
foreach port [get_ports -filter "direction == input" err_*] {
  foreach edge {rise fall} {
    set err_port_latest [expr {max($err_port_latest, [get_property $port arrival_max_$edge])}]
    set err_port_earliest [expr {min($err_port_earliest, [get_property $port arrival_min_$edge])}]
  }
}
# From each err_ port through the top's cells (its port buffer and any
# others) to the first cells inside the partition
foreach port [get_ports -filter "direction == input" err_*] {
  set front [list [get_nets -of_objects $port]]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach load [get_pins -quiet -of_objects $net] {
        set name [get_full_name $load]
        if {[get_property $load is_hierarchical]} {
          # The partition's pin: its net inside leads to the first cells
          if {[string match u_update/* $name]} {
            foreach inner [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
              if {![get_property $inner is_hierarchical]} {
                err_frame_take $inner
              }
            }
          }
          continue
        }
        if {[get_property $load direction] ne "input"} {
          continue
        }
        foreach out [get_pins -of_objects [get_property $load instance] -filter "direction == output"] {
          lappend next [get_nets -of_objects $out]
        }
      }
    }
    set front $next
  }
}
# Flat timing's setup and hold at each error-bin register, for the comparison
# with the partition's own timing of the same registers (flat_timing.py)
foreach pin $data_pins {
  set name [get_full_name $pin]
  if {[string match u_update/err_*_q*/D $name]} {
    puts [format "flat_timing: err_end %s setup %.3f hold %.3f" [string range $name 9 end] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}

# The top's insertion delay to the partition's clock pin: the clock's arrival
# at the first cells inside, midway between early and late
set pin_clock_sum 0.0
set pin_clock_count 0
foreach inner [get_pins -quiet -of_objects [get_nets -quiet u_update/clk] -filter "direction == input"] {
  if {![get_property $inner is_hierarchical]} {
    set pin_clock_sum [expr {$pin_clock_sum + ([get_property $inner arrival_max_rise] + [get_property $inner arrival_min_rise]) / 2.0}]
    incr pin_clock_count
  }
}
if {$update_count > 0 && $err_loads > 0 && $pin_clock_count > 0} {
  set update_mean [expr {$update_sum / $update_count}]
  puts [format "flat_timing: err_frame corner %s latest %.2f at %s earliest %.2f at %s update_mean_clock %.2f registers %d loads %d ports latest %.2f earliest %.2f update_pin_clock %.2f" \
    $corner $err_latest $err_latest_pin $err_earliest $err_earliest_pin $update_mean $update_count $err_loads $err_port_latest $err_port_earliest \
    [expr {$pin_clock_sum / $pin_clock_count}]]
} else {
  puts "flat_timing: err_frame not measured (update registers $update_count, err_ loads $err_loads, clock pin loads $pin_clock_count)"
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
