# Power with the clock nets alone toggling

set level_dir $::env(POWER_LEVEL_DIR)
set table_file $::env(POWER_TABLE)

# Load the same views and activity as sign-off's power check
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $level_dir/layout/final.odb
set spef $level_dir/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $level_dir/power/ports.sdc
namespace eval ::so {}
source $level_dir/activity/activity.tcl
puts "power_clock_pins: activity annotated"

# Record each leaf instance's power
set instances [sta::network_leaf_instances]
foreach inst $instances {
    set full([get_full_name $inst]) [sta::instance_power $inst [sta::cmd_scene]]
}
puts "power_clock_pins: first pass done, [llength $instances] instances"

# Stop every pin and input port off a clock net, keeping its duty. The
# clock nets are those marked CLOCK in the layout, the ICG outputs among
# them. Every duty is read before the first change, since a read after
# one recomputes the activity of the whole design.
set kept 0
set stopped {}
foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        incr kept
        continue
    }
    lappend stopped $pin [lindex [get_property $pin activity] 1]
}
foreach {pin duty} $stopped {
    sta::set_power_pin_activity $pin 0 $duty
}
set block [ord::get_db_block]
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    set bterm [$block findBTerm [string map {\\ {}} [get_full_name $port]]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK"} continue
    sta::set_power_input_port_activity $port 0 0
}
puts "power_clock_pins: $kept pins on clock nets kept, [expr {[llength $stopped] / 2}] pins stopped"

# Record it again and write both
set table [open $table_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w\tclock_switching_w\tclock_leakage_w\tclock_total_w"
foreach inst $instances {
    set name [get_full_name $inst]
    set clock_only [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] {*}$full($name) {*}$clock_only] \t]
}
close $table
puts "power_clock_pins: wrote $table_file"
