# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
puts "synthesis of $top into $out"

# Read the slow corner, macros last
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(SYNTH_LEFS)

# Read the RTL, partitions as black boxes
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$::env(SYNTH_FILES)

# Keep every register of the RTL under its own name and polarity
# Constant registers stay too, so that the pair mask survives with its tied input.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep instantiated kit cells, also those whose input is constant
set kept [get_cells -quiet -hierarchical *pair_mask_q*]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match *_ASAP7_75t_* [get_name $master]]} {
        lappend kept $cell
    }
}
if {[llength $kept]} {
    set_dont_touch $kept
}
puts "kept [llength $kept] instantiated cells and registers"

# Build
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v

# Count cells by kind and threshold voltage
set counts [dict create cells 0 logic_cells 0 area 0.0 macros 0 blocks 0 R 0 L 0 SL 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
        if {[string match fakeregfile_* $name]} {
            dict incr counts macros
        } else {
            dict incr counts blocks
        }
        continue
    }
    dict incr counts cells
    dict incr counts $flavor
    dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
    if {![regexp {^(BUF|HB|TIEHI|TIELO)} $name]} {
        dict incr counts logic_cells
    }
}
set file [open $out/$top.counts w]
dict for {key value} $counts {
    puts $file "$key $value"
}
close $file
puts "counted [dict get $counts cells] cells"
