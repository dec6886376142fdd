# Cluster top

export DESIGN_NAME = wleq_cluster
export FLOORPLAN_KIND = top
export REGFILES = fakeregfile_128x64
# Park memory pitch of 16.416 um, a multiple of the site and the M3 and M5
# pitches, so that both memories' pin edges sit at the same track offset
export MACRO_GAP = 8.056
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 16

# Pair mask gates that the revision B change edits
export KEEP_CELLS = u_dispatch.u_mask_gate*

# Opening on M6 and M7 for the process monitor, in um from the keep-out's
# lower-left corner. It lies between two pairs of M7 straps and cuts one
# pair of M6 straps, as doc/integration.rst derives.
export MONITOR_OPENING = 6 6 15 15

# Spare cell field, by module, with the reasons in flow/spares.tcl
export SPARE_TIE = TIELOx1_ASAP7_75t_R L
export SPARE_TIE_LOADS = 16
export SPARE_GROUPS = u_dispatch u_pair_bus u_merge u_axi_regs
# The dispatcher's group, which revision B draws on, is SLVT: at 0.769 ns the
# change's path ran through three RVT spares (226 ps of its 996 ps) and its
# changed registers missed by 23 ps (run record 031). A spare's kind is its
# function and drive; its threshold flavor is revision A's choice.
export SPARE_CELLS_u_dispatch = SDFHx1_ASAP7_75t_SL:8 NAND2x1_ASAP7_75t_SL:14 NOR2x1_ASAP7_75t_SL:14 \
  INVx1_ASAP7_75t_SL:12 XOR2x1_ASAP7_75t_SL:8 NOR3x1_ASAP7_75t_SL:8 NAND3x1_ASAP7_75t_SL:4 \
  AOI21x1_ASAP7_75t_SL:4 OAI21x1_ASAP7_75t_SL:4 AOI22x1_ASAP7_75t_SL:2 OAI22x1_ASAP7_75t_SL:2 \
  XNOR2x1_ASAP7_75t_SL:2 BUFx2_ASAP7_75t_SL:4
SPARE_GROUP_CELLS = SDFHx1_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:4 NOR2x1_ASAP7_75t_R:4 INVx1_ASAP7_75t_R:4 \
  XOR2x1_ASAP7_75t_R:2 NOR3x1_ASAP7_75t_R:2 NAND3x1_ASAP7_75t_R:2 AOI21x1_ASAP7_75t_R:2 \
  OAI21x1_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:1
export SPARE_CELLS_u_pair_bus = $(SPARE_GROUP_CELLS)
export SPARE_CELLS_u_merge = $(SPARE_GROUP_CELLS)
export SPARE_CELLS_u_axi_regs = $(SPARE_GROUP_CELLS)

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Placement density of the top region, below the partitions' 0.62. The region
# is filled to about a fifth, and at 0.62 the merge and pair bus registers of
# one lane packed so tightly that an M2 edge above them reached its capacity.
export PLACE_DENSITY = 0.55

include $(FLOW_DIR)/backend.mk

# Partitions by their final views: LEF, Liberty of each corner and GDS
VIEWS = $(BUILD_DIR)/$(1)/final/$(1)
export ADDITIONAL_LEFS += $(foreach p,wleq_lane wleq_update,$(call VIEWS,$(p)).lef)
export SLOW_MACRO_LIBS += $(foreach p,wleq_lane wleq_update,$(call VIEWS,$(p))_slow.lib)
export FAST_MACRO_LIBS += $(foreach p,wleq_lane wleq_update,$(call VIEWS,$(p))_fast.lib)
export PARTITION_SCAN_CHAINS = $(foreach p,wleq_lane wleq_update,$(BUILD_DIR)/$(p)/abstract/scan_chains.txt)
export PARTITION_GDS = $(foreach p,wleq_lane wleq_update,$(call VIEWS,$(p)).gds)

# The merge takes copies with each partition's via cells under names of
# their own, written before the final report
export PARTITION_GDS_COPIES = $(BUILD_DIR)/wleq_cluster/partition_gds
export ADDITIONAL_GDS = $(foreach p,wleq_lane wleq_update,$(PARTITION_GDS_COPIES)/$(p).gds)
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/wleq_cluster/pre_final.tcl

# Clock tree of the top, balanced against the partitions' insertion delay
export PRE_CTS_TCL = $(FLOW_DIR)/wleq_cluster/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/wleq_cluster/post_cts.tcl
export ECO_CONSTRAINTS_TCL = $(FLOW_DIR)/wleq_cluster/eco_constraints.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)} -max_skew 25
export CLOCK_SKEW_LIMIT = 30

# Hold margin of the top's own paths, which flat timing reads as the flow does
export HOLD_SLACK_MARGIN = 8
export ECO_HOLD_TARGET = 4
# The routed repair reads the port budgets from the mean clock arrival at
# the slow and fast corners, where sign-off also counts the typical one: on
# the err_ inputs its arrivals came 2.9 ps later than the repair's
export ECO_SETUP_TARGET = 5
# Hold repair slowed err_a_data[20]'s port buffer with 5.6 ps of setup left on
# global routes, which the routed wires took down to -2.0 ps
export ECO_HOLD_SETUP_MARGIN = 15

# Clock of the AXI divider, in ps before the latest core register (slow
# corner), and the delay of its own buffer
export DIVIDER_LEAD = 40
export DIVIDER_BUFFER_DELAY = 20
# The divider's output is the AXI clock, which hold repair leaves alone, so
# its chain hop goes to phase_q, the register that the lead above times
export SCAN_SUCCESSORS = u_clocks.u_divider u_clocks.phase_q*

# Pins, with the error streams right above the update partition's pins
export FOOTPRINT_TCL = $(FLOW_DIR)/wleq_cluster/pins.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/wleq_cluster/post_global_route.tcl

# Lag of the AXI registers and axi_clk_out behind the core registers' mean
# in the shift mode, in ps
export SHIFT_CLOCK_LAG = 15

# Nets that the revision B change cuts, taps or lifts, held in revision A on
# the layers up to the one that the change routes on
export ECO_TOP_LAYER ?= M3
export ECO_SELECT_TCL = $(FLOW_DIR)/eco_select.tcl
export HOLD_NETS_TCL = $(FLOW_DIR)/wleq_cluster/hold_nets.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/wleq_cluster/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/wleq_cluster/pre_detail_route.tcl
