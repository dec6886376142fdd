# Lane partition

export DESIGN_NAME = wleq_lane
export FLOORPLAN_KIND = partition
export PARTITION_CORE_WIDTH = 84.672
export REGFILES = fakeregfile_64x64
export MACRO_GAP = 8

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export PDN_TCL = $(FLOW_DIR)/partition_pdn.tcl

include $(FLOW_DIR)/backend.mk
