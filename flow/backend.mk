# Partition clock tree, routing and views

# Constraints that the stages after the tree read again
export FLOW_SDC = $(BUILD_DIR)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).sdc

# Clock tree
# Leaf clusters stay under the constraints' fan-out of 20, so that a register
# file clock pin fits on a leaf after the tree.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export CLOCK_WIRE_LAYER = M5
# The tree builder spends skew on timing unless -max_skew bounds it. Left
# free at 0.892 ns, it gave the update partition 36.6 ps at the slow corner.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)} -max_skew 25
# The skew limit in ps bounds the spread of the registers' clock arrivals at
# either corner. With the mean in between, the port registers stay inside the
# 30 ps around the mean arrival that sign-off allows them.
export CLOCK_SKEW_LIMIT = 35
export CLOCK_LEAF_FANOUT = 20
export REGFILE_CLOCK_PINS = wclk rclk
export REGFILE_GATE_CELL = ICGx5_ASAP7_75t_SL

# Output ports that logic drives directly get a buffer of this kind
export PORT_BUFFER = BUFx4_ASAP7_75t_R

# Repair margins in ps. Hold inside a partition reads a few ps worse in flat
# timing at the top, so the partition keeps 12 ps where the top needs 6.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 12

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.15

# Routed repair: the least hold slack that the ECO stage lets pass, in ps
export ECO_HOLD_TARGET = 6

# Timing views, one corner a session
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(REGFILE_LIBS)
