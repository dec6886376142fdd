# Revision B layout

# Revision B is a functional ECO on revision A's routed top, in a flow variant
# of its own under ECO_BUILD, so that revision A's results stay as they are.
# Its synthesis (ECO_SYNTH) comes from the tool settings.
ECO_BUILD ?= $(BUILD)/wleq_cluster-eco
ECO_VARIANT := eco
eco_home := $(abspath $(ECO_BUILD))
eco_results := $(ECO_BUILD)/results/asap7/wleq_cluster/$(ECO_VARIANT)
eco_stamp = $(ECO_BUILD)/stamps/$(1)
eco_orfs = $(call orfs,wleq_cluster) WORK_HOME=$(eco_home) FLOW_VARIANT=$(ECO_VARIANT) \
  PARTITION_GDS_COPIES=$(eco_home)/partition_gds

# Highest layer of the ECO's new wiring. The spares' pins are on M1, and M3
# is the lowest top that the router keeps to: with M2 it still ran wires on M3.
ECO_TOP_LAYER ?= M3

# ECO_REPORT=1 states a timing miss of the changed registers and writes every
# output (measurement and closure runs); unset, the step stops on it.
ECO_REPORT ?= 0

# Spare cells rewired on a copy of revision A's final database. The patched
# RTL's netlist is an input so that the change is made again with it.
$(call eco_stamp,layout): $(call stamp,wleq_cluster,final) $(ECO_SYNTH)/wleq_cluster.v FORCE
	$(STAGE) $@ $(filter-out FORCE,$^) $(THREADS_KEY) ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_REPORT=$(ECO_REPORT) -- \
	  bash -c 'mkdir -p $(eco_results) && \
	  cp $(call results,wleq_cluster)/6_final.odb $(eco_results)/6_final_reva.odb && \
	  cp $(call results,wleq_cluster)/6_final.sdc $(eco_results)/6_final_reva.sdc && \
	  cp $(call results,wleq_cluster)/6_final.sdc $(eco_results)/5_route.sdc && \
	  $(eco_orfs) ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_REPORT=$(ECO_REPORT) run RUN_SCRIPT=$(CURDIR)/flow/eco_revb.tcl RUN_LOG_NAME_STEM=5_5_revb'

# Extraction, final netlist and DEF, then timing at every corner
$(call eco_stamp,final): $(call eco_stamp,layout) FORCE
	$(STAGE) $@ $(filter-out FORCE,$^) $(THREADS_KEY) -- \
	  bash -c '$(eco_orfs) do-finish && \
	  $(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_timing REPORT_STAGE=6_final'

# GDS merged with the partitions
$(call eco_stamp,gds): $(call eco_stamp,final) FORCE
	$(STAGE) $@ $(filter-out FORCE,$^) -- $(eco_orfs) do-gds

# Hand-off files, and the wiring and mask difference from revision A. The
# DEFs give the wiring of each net, and the GDS files the masks, layer by
# layer. It fails on any cell that was added, removed, moved or resized, on a
# changed wire of a net that the ECO did not rewire, on new shapes above
# ECO_TOP_LAYER and on a mask that differs where the DEFs do not.
ECO_LAYER_MAP := $(ASAP7_DIR)/KLayout/asap7.lyp

$(call eco_stamp,views): $(call eco_stamp,gds) $(call stamp,wleq_cluster,views) $(ECO_LAYER_MAP) FORCE
	$(STAGE) $@ $(filter-out FORCE,$^) ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(THREADS_KEY) -- \
	  bash -c 'mkdir -p $(ECO_BUILD)/final $(ECO_BUILD)/reports && \
	  for kind in gds def v sdc spef; do \
	    cp $(eco_results)/6_final.$$kind $(ECO_BUILD)/final/wleq_cluster.$$kind || exit 1; \
	  done && \
	  cp $(eco_results)/5_5_revb_registers.txt $(ECO_BUILD)/final/registers.txt && \
	  cp $(eco_results)/5_5_revb_nets.txt $(ECO_BUILD)/final/nets.txt && \
	  python3 flow/eco_wires.py $(BUILD)/wleq_cluster/final/wleq_cluster.def \
	    $(ECO_BUILD)/final/wleq_cluster.def $(ECO_BUILD)/reports/eco_wires.txt \
	    --nets $(ECO_BUILD)/final/nets.txt --top-layer $(ECO_TOP_LAYER) \
	    --gds $(BUILD)/wleq_cluster/final/wleq_cluster.gds $(ECO_BUILD)/final/wleq_cluster.gds \
	    --layer-map $(ECO_LAYER_MAP) --threads $(NUM_CORES)'

.PHONY: eco-layout eco-final eco-gds eco-views
eco-layout: $(call eco_stamp,layout)
eco-final: $(call eco_stamp,final)
eco-gds: $(call eco_stamp,gds)
eco-views: $(call eco_stamp,views)
