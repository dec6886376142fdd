# Cluster top

export DESIGN_NAME = wleq_cluster
export FLOORPLAN_KIND = top
export REGFILES = fakeregfile_128x64
export MACRO_GAP = 8
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 16

# Pair mask gates that the revision B change edits
export KEEP_CELLS = u_dispatch.u_mask_gate*

# Spare cells beside the dispatcher
export SPARE_NEAR = u_dispatch
export SPARE_TIE = TIELOx1_ASAP7_75t_R L
export SPARE_CELLS = SDFHx1_ASAP7_75t_R:4 NAND2x1_ASAP7_75t_R:8 NOR2x1_ASAP7_75t_R:8 XOR2x1_ASAP7_75t_R:4 INVx1_ASAP7_75t_R:8

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Partition abstracts from their placed databases
ABSTRACTS = $(BUILD_DIR)/$(1)/abstract/$(1)
export ADDITIONAL_LEFS += $(foreach p,wleq_lane wleq_update,$(call ABSTRACTS,$(p)).lef)
export SLOW_MACRO_LIBS += $(foreach p,wleq_lane wleq_update,$(call ABSTRACTS,$(p))_slow.lib)
export FAST_MACRO_LIBS += $(foreach p,wleq_lane wleq_update,$(call ABSTRACTS,$(p))_fast.lib)
export PARTITION_SCAN_CHAINS = $(foreach p,wleq_lane wleq_update,$(BUILD_DIR)/$(p)/abstract/scan_chains.txt)
export ADDITIONAL_GDS = $(foreach p,wleq_lane wleq_update,$(BUILD_DIR)/$(p)/final/$(p).gds)
