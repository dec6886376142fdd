# Flow settings shared by all levels

# Platform and netlist
export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export FLOW_DIR := $(abspath $(FLOW_DIR))
export REPO_DIR := $(abspath $(FLOW_DIR)/..)
export BUILD_DIR ?= $(REPO_DIR)/build
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(BUILD_DIR)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).sdc
export ASAP7_USE_VT ?= RVT LVT SLVT

# Cells that repair must not choose. DFFHQx4 has no scan twin. The scan
# flops come from the flow's own swap, and repair may size them (SDFH). The
# platform sets this list after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# Corners: setup at SS, hold at FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# Register files
export REGFILE_LEFS = $(foreach m,$(REGFILES),$(PLATFORM_DIR)/lef/$(m).lef)
export REGFILE_LIBS = $(foreach m,$(REGFILES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS += $(REGFILE_LEFS)
export SLOW_MACRO_LIBS += $(REGFILE_LIBS)
export FAST_MACRO_LIBS += $(REGFILE_LIBS)
export ADDITIONAL_LIBS += $(REGFILE_LIBS)

# The register files have no layout, so the merge must accept empty cells.
export GDS_ALLOW_EMPTY = fake.*

# Floorplan. Partitions start at 52% of their core with the scan flops and
# 5% for the clock tree and port buffers counted in; the outline step picks
# the one partition height that puts the die at 1.6:1 (runs/001_outline.rst).
# Channels are 27 sites (11.664 um) between columns and 44 rows (11.88 um)
# between rows, the widest steps of those grids under 12 um.
export PARTITION_UTILIZATION = 0.52
export CELL_GROWTH = 1.05
export DIE_ASPECT = 1.6
export PARTITION_MARGIN = 1.08
export DIE_MARGIN = 2.16
export CHANNEL_X = 11.664
export CHANNEL_Y = 11.88
# The released outline keeps its partition height, as the partitions keep
# their core widths: a later netlist changes only the utilization that each
# partition starts from, which the floorplan step prints.
export PARTITION_HEIGHT = 84.24
export OUTLINE_FILE = $(BUILD_DIR)/outline.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Process monitor keep-out, its lower-left corner 10 um right of the die's middle
export KEEPOUT_SIZE = 30
export KEEPOUT_OFFSET_X = 10
export KEEPOUT_Y = 40

# Scan
export SCAN_CHAINS ?= 3
export SCAN_EXCLUDE ?= *reset_sync*
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SKIP_REPORT_METRICS = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER ?= M6

# Clock tree and repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
