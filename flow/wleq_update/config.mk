# Update partition

export DESIGN_NAME = wleq_update
export FLOORPLAN_KIND = partition
export REGFILES = fakeregfile_128x64
export MACRO_GAP = 8

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
