# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set top [expr {$::env(FLOORPLAN_KIND) == "top"}]
set pin_layer [expr {$top ? "M7" : "M6"}]

# Standard cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Add M7 straps at the top. Vias between M6 and M7 need a wider cut pitch
# than the default array, which breaks the V6 spacing rule.
if {$top} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# Reach the register files' M4 rails from the M5 straps above them
set regfiles {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match fakeregfile_* $master_name] && $master_name ni $regfiles} {
    lappend regfiles $master_name
  }
}
if {$regfiles != {}} {
  define_pdn_grid -macro -cells $regfiles -name regfiles -voltage_domains CORE \
    -halo {1 1 1 1}
  add_pdn_connect -grid regfiles -layers {M4 M5}
}

# Join the blocks' M6 pins to the top's M7 straps
if {$top} {
  define_pdn_grid -macro -cells {wleq_lane wleq_update} -name blocks -voltage_domains CORE \
    -halo {0 0 0 0}
  add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.078 0.078}
}
