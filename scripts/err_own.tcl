# The update partition's own timing of its error-bin registers at one corner,
# as its constraints time it, for the comparison with flat timing

set_thread_count 4
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
read_verilog $::env(OWN_NETLIST)
link_design wleq_update
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
read_spef $::env(OWN_SPEF)
set_propagated_clock [all_clocks]
# Again with the tree's arrivals, so that the budgets count from the mean clock arrival with parasitics
read_sdc $::env(OWN_SDC)
read_spef $::env(OWN_SPEF)
set count 0
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![string match err_*_q*/D $name]} {
    continue
  }
  puts [format "err_own: %s setup %.3f hold %.3f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
  incr count
}
puts "err_own: corner $::env(OWN_CORNER) endpoints $count"
