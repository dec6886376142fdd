# Update partition

export DESIGN_NAME = wleq_update
export FLOORPLAN_KIND = partition
export PARTITION_CORE_WIDTH = 97.200
export REGFILES = fakeregfile_128x64
# Macro pitch of 16.416 um, a multiple of the 0.432 um common to the site and
# the M3 and M5 track pitches. At 16.36 um the register files' pin edges fell
# between the tracks, and the router left spacing faults at their M4 pins.
export MACRO_GAP = 8.056
# Half the common reserve on M6, where the nets that cross the register file
# row overflowed two gcell edges at the pin edge of u_err_park.u_ram_b.
export TOP_LAYER_ADJUSTMENT = 0.07

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export PDN_TCL = $(FLOW_DIR)/partition_pdn.tcl

include $(FLOW_DIR)/backend.mk
