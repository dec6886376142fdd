# Placement parasitics of one level

set_thread_count 4
read_db $::env(FLAT_DB)
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# Estimate from the placed cells with the platform's wire resistance and capacitance
source $::env(FLAT_RC)
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF_OUT)
puts "flat_timing: wrote $::env(FLAT_SPEF_OUT)"
