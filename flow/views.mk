# Hand-off views of each revision

VIEWS_DIR ?= $(BUILD)/views
VIEW_MODES := func shift
VIEW_REVISIONS ?= revision_a
CLUSTER_VIEWS_TCL := flow/cluster_views.tcl
FORWARDED_CLOCK_TCL := flow/forwarded_clock.tcl
MODEL_MARGINS_TCL := flow/model_margins.tcl
SHIFT_CHECKS_TCL := flow/shift_checks.tcl
CLOCK_DRIVE_TCL := flow/clock_drive.tcl
SDC_VIEWS_TCL := flow/sdc_views.tcl
MANIFEST_VIEWS_TCL := flow/manifest_views.tcl
SDC_HELPER := /opt/signoff/sdc.tcl

# Each revision's top: the results folder of its final database, and the
# stamp of the stage that writes its GDS. Revision B is the ECO on the routed
# top, in the flow variant of its own build folder.
REVISION_A_RESULTS ?= $(call results,wleq_cluster)
REVISION_A_STAMP ?= $(call stamp,wleq_cluster,views)
REVISION_B_RESULTS ?= $(BUILD)/wleq_cluster-eco/results/asap7/wleq_cluster/eco
REVISION_B_STAMP ?= $(BUILD)/wleq_cluster-eco/stamps/gds
PARTITION_VIEW_STAMPS ?= $(foreach p,$(PARTITIONS),$(call stamp,$(p),views))

view_out = $(abspath $(VIEWS_DIR)/$(1))
view_work = $(abspath $(VIEWS_DIR)/work/$(1))
view_stamp = $(VIEWS_DIR)/stamps/$(1)/$(2)
final = $(BUILD)/$(1)/final/$(1)

# The run target of the flow, with its logs and scratch files kept out of
# the level's own folders
view_run = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) \
  LOG_DIR=$(call view_work,$(4)) REPORTS_DIR=$(call view_work,$(4)) \
  OBJECTS_DIR=$(call view_work,$(4)) RESULTS_DIR=$(call view_work,$(4))

# Copied views as destination=source. The kit has one set of extraction
# rules, so every corner's SPEF is the same extraction.
view_copies = gds/wleq_cluster.gds=$(1)/6_final.gds verilog/wleq_cluster.v=$(1)/6_final.v \
  $(foreach c,$(VIEW_CORNERS),spef/wleq_cluster_$(c).spef=$(1)/6_final.spef) \
  $(foreach p,$(PARTITIONS),verilog/$(p).v=$(call final,$(p)).v lef/$(p).lef=$(call final,$(p)).lef \
    $(foreach c,$(VIEW_CORNERS),lib/$(p)_$(c).lib=$(call final,$(p))_$(c).lib spef/$(p)_$(c).spef=$(call final,$(p)).spef))
copy_source = $(lastword $(subst =, ,$(1)))
copy_target = $(firstword $(subst =, ,$(1)))

# Database and parasitics of a level in a revision
view_database = $(if $(filter wleq_cluster,$(1)),$(2)/6_final.odb,$(call results,$(1))/6_final.odb)
view_parasitics = $(if $(filter wleq_cluster,$(1)),$(2)/6_final.spef,$(call final,$(1)).spef)

define revision_views

# GDS with the partitions merged, netlists, partition abstracts and Liberty,
# and the SPEF of each corner
$(call view_stamp,$(1),copy): $(3) $(PARTITION_VIEW_STAMPS) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) $(sort $(foreach pair,$(call view_copies,$(2)),$(call copy_source,$(pair)))) -- \
	  bash -c 'mkdir -p $(addprefix $(call view_out,$(1))/,gds lef lib verilog spef sdc) $(call view_work,$(1)) && \
	  rm -f $(call view_work,$(1))/copy.files && \
	  $(foreach pair,$(call view_copies,$(2)),\
	    cp $(call copy_source,$(pair)) $(call view_out,$(1))/$(call copy_target,$(pair)) && \
	    echo "$(call copy_target,$(pair)) cp $(call copy_source,$(pair))$(if $(filter spef/%,$(pair)), (one extraction for every corner))" \
	      >> $(call view_work,$(1))/copy.files && ) true'

# Liberty model of the cluster at each corner, in a session of its own with
# the partitions' views of that corner, and the cluster's abstract once. The
# shift mode's models follow in sessions of their own.
$(foreach c,$(VIEW_CORNERS),$(call cluster_model,$(1),$(2),$(3),$(c)))
$(foreach c,$(VIEW_CORNERS),$(call cluster_shift_model,$(1),$(2),$(3),$(c)))

# Constraints of each level and mode on the routed tree. A partition's give
# the port budgets that the top leaves it.
$(foreach l,$(LEVELS),$(foreach m,$(VIEW_MODES),$(call level_sdc,$(1),$(2),$(3),$(l),$(m))))

# List of the views with the command behind each
$(call view_stamp,$(1),manifest): $(call view_stamp,$(1),copy) \
  $(foreach c,$(VIEW_CORNERS),$(call view_stamp,$(1),model_$(c)) $(call view_stamp,$(1),model_shift_$(c))) \
  $(foreach l,$(LEVELS),$(foreach m,$(VIEW_MODES),$(call view_stamp,$(1),sdc_$(l)_$(m)))) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) -- \
	  tclsh $(MANIFEST_VIEWS_TCL) $(1) $(call view_out,$(1)) $(call view_work,$(1))

.PHONY: views-$(1)
views-$(1): $(call view_stamp,$(1),manifest)
endef

define cluster_model
$(call view_stamp,$(1),model_$(4)): $(3) $(PARTITION_VIEW_STAMPS) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) $(2)/6_final.odb $(2)/6_final.spef \
	  $(foreach p,$(PARTITIONS),$(call final,$(p))_$(4).lib) $(THREADS_KEY) -- \
	  bash -c 'mkdir -p $(call view_out,$(1))/lib $(call view_out,$(1))/lef $(call view_work,$(1)) && \
	  $(call view_run,wleq_cluster,$(CLUSTER_VIEWS_TCL),model_$(4),$(1)) CORNERS=$(4) VIEW_MODE=func \
	    VIEW_DATABASE=$(abspath $(2)/6_final.odb) VIEW_PARASITICS=$(abspath $(2)/6_final.spef) \
	    VIEW_SDC=$(CURDIR)/constraints/wleq_cluster.func.sdc VIEW_WORK=$(call view_work,$(1)) \
	    VIEW_PARTITION_LIBS="$(foreach p,$(PARTITIONS),$(abspath $(call final,$(p))_$(4).lib))" \
	    VIEW_LIBERTY=$(call view_out,$(1))/lib/wleq_cluster_$(4).lib \
	    $(if $(filter slow,$(4)),VIEW_LEF=$(call view_out,$(1))/lef/wleq_cluster.lef) && \
	  echo "lib/wleq_cluster_$(4).lib write_timing_model -scene $(4) in $(CLUSTER_VIEWS_TCL), $(4) corner alone, AXI4-Lite ports on axi_clk_out by $(FORWARDED_CLOCK_TCL), margins by $(MODEL_MARGINS_TCL) with the clock term of $(CLOCK_DRIVE_TCL)" \
	    > $(call view_work,$(1))/model_$(4).files$(if $(filter slow,$(4)), && \
	  echo "lef/wleq_cluster.lef write_abstract_lef -bloat_occupied_layers in $(CLUSTER_VIEWS_TCL) with the keep-out opened below M6 and the monitor opening on M6 and M7" \
	    >> $(call view_work,$(1))/model_$(4).files)'

endef

define cluster_shift_model
$(call view_stamp,$(1),model_shift_$(4)): $(3) $(PARTITION_VIEW_STAMPS) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) $(2)/6_final.odb $(2)/6_final.spef \
	  $(foreach p,$(PARTITIONS),$(call final,$(p))_$(4).lib) $(THREADS_KEY) -- \
	  bash -c 'mkdir -p $(call view_out,$(1))/lib $(call view_work,$(1)) && \
	  $(call view_run,wleq_cluster,$(CLUSTER_VIEWS_TCL),model_shift_$(4),$(1)) CORNERS=$(4) VIEW_MODE=shift \
	    VIEW_DATABASE=$(abspath $(2)/6_final.odb) VIEW_PARASITICS=$(abspath $(2)/6_final.spef) \
	    VIEW_SDC=$(CURDIR)/constraints/wleq_cluster.shift.sdc VIEW_WORK=$(call view_work,$(1)) \
	    VIEW_PARTITION_LIBS="$(foreach p,$(PARTITIONS),$(abspath $(call final,$(p))_$(4).lib))" \
	    VIEW_LIBERTY=$(call view_out,$(1))/lib/wleq_cluster_shift_$(4).lib && \
	  echo "lib/wleq_cluster_shift_$(4).lib write_timing_model -scene $(4) in $(CLUSTER_VIEWS_TCL), $(4) corner alone, shift mode from constraints/wleq_cluster.shift.sdc, AXI4-Lite input checks by $(SHIFT_CHECKS_TCL), margins by $(MODEL_MARGINS_TCL) with the clock term of $(CLOCK_DRIVE_TCL)" \
	    > $(call view_work,$(1))/model_shift_$(4).files'

endef

define level_sdc
$(call view_stamp,$(1),sdc_$(4)_$(5)): $(3) $(PARTITION_VIEW_STAMPS) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) $(call view_database,$(4),$(2)) $(call view_parasitics,$(4),$(2)) \
	  $(THREADS_KEY) -- \
	  bash -c 'mkdir -p $(call view_out,$(1))/sdc $(call view_work,$(1)) && \
	  $(call view_run,$(4),$(SDC_VIEWS_TCL),sdc_$(4)_$(5),$(1)) VIEW_MODE=$(5) \
	    VIEW_DATABASE=$(abspath $(call view_database,$(4),$(2))) \
	    VIEW_PARASITICS=$(abspath $(call view_parasitics,$(4),$(2))) \
	    VIEW_SDC=constraints/$(4).$(5).sdc VIEW_BUDGETS=signoff/$(4).toml VIEW_WORK=$(call view_work,$(1)) \
	    VIEW_OUTPUT=$(call view_out,$(1))/sdc/$(4).$(5).sdc && \
	  echo "sdc/$(4).$(5).sdc write_sdc in $(SDC_VIEWS_TCL) after read_sdc constraints/$(4).$(5).sdc" \
	    > $(call view_work,$(1))/sdc_$(4)_$(5).files'

endef

$(eval $(call revision_views,revision_a,$(REVISION_A_RESULTS),$(REVISION_A_STAMP)))
$(eval $(call revision_views,revision_b,$(REVISION_B_RESULTS),$(REVISION_B_STAMP)))

views: $(foreach r,$(VIEW_REVISIONS),views-$(r))

# Every port of a revision's cluster models at the die, in both modes and
# at every corner, against flat timing of the same views. It reads the views
# that make views left and builds none.
MODEL_TIMING_REVISION ?= revision_a
MODEL_TIMING_CORNERS ?= $(VIEW_CORNERS)
MODEL_TIMING_MODES ?= $(VIEW_MODES)
MODEL_TIMING_VIEWS ?= $(call view_out,$(MODEL_TIMING_REVISION))
.PHONY: model-timing
model-timing:
	@PNR_EXE="$(PNR_EXE)" SS_LIB_FILES="$(SS_LIB_FILES)" TT_LIB_FILES="$(TT_LIB_FILES)" FF_LIB_FILES="$(FF_LIB_FILES)" \
	  MACRO_LIB_FILES="$(MACRO_LIB_FILES)" python3 scripts/model_timing.py \
	  --views $(MODEL_TIMING_VIEWS) --corners $(MODEL_TIMING_CORNERS) --modes $(MODEL_TIMING_MODES) \
	  --out $(call view_work,$(MODEL_TIMING_REVISION))/model_timing

# The model step's own stops, each fired by a bad input of its own on
# revision A's slow corner. Every case has to end on its stop and message.
# The damaged Liberty is revision A's raw model without the pin group of
# s_axi_bready, one damaged SDC derates the nets later than the cells, and
# the other drives clk alone.
MODEL_STOPS_WORK = $(call view_work,model_stops)
MODEL_STOPS_RAW = $(call view_work,revision_a)/wleq_cluster_slow.raw.lib

define model_stop
	@echo "model-stops: $(1), expecting FLW-$(2) ($(3))"
	@rm -rf $(MODEL_STOPS_WORK)/$(1) && mkdir -p $(MODEL_STOPS_WORK)/$(1)
	@if $(call view_run,wleq_cluster,$(CLUSTER_VIEWS_TCL),model_stop,model_stops/$(1)) CORNERS=slow \
	    VIEW_DATABASE=$(abspath $(REVISION_A_RESULTS)/6_final.odb) VIEW_PARASITICS=$(abspath $(REVISION_A_RESULTS)/6_final.spef) \
	    VIEW_WORK=$(MODEL_STOPS_WORK)/$(1) VIEW_LIBERTY=$(MODEL_STOPS_WORK)/$(1)/wleq_cluster_slow.lib \
	    VIEW_PARTITION_LIBS="$(foreach p,$(PARTITIONS),$(abspath $(call final,$(p))_slow.lib))" \
	    $(4) > $(MODEL_STOPS_WORK)/$(1).out 2>&1; then \
	  echo "FAIL model-stops: $(1) ran through, see $(MODEL_STOPS_WORK)/$(1).out"; exit 1; \
	fi
	@grep -F "[ERROR FLW-$(2)] $(3)" $(MODEL_STOPS_WORK)/$(1)/model_stop.log || \
	  { echo "FAIL model-stops: $(1) stopped without FLW-$(2), see $(MODEL_STOPS_WORK)/$(1)/model_stop.log"; exit 1; }

endef

.PHONY: model-stops
model-stops: $(call view_stamp,revision_a,model_slow)
	@mkdir -p $(MODEL_STOPS_WORK)
	sed '/^    pin("s_axi_bready") {$$/,/^    }$$/d' $(MODEL_STOPS_RAW) > $(MODEL_STOPS_WORK)/no_bready.raw.lib
	sed 's/^set_timing_derate -late -net_delay 1.05$$/set_timing_derate -late -net_delay 1.10/' \
	  constraints/wleq_cluster.func.sdc > $(MODEL_STOPS_WORK)/net_derate.sdc
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [get_ports clk]/' \
	  constraints/wleq_cluster.func.sdc > $(MODEL_STOPS_WORK)/clock_drive.sdc
	cp constraints/clock.sdc $(MODEL_STOPS_WORK)/clock.sdc
	@if cmp -s $(MODEL_STOPS_RAW) $(MODEL_STOPS_WORK)/no_bready.raw.lib || \
	  cmp -s constraints/wleq_cluster.func.sdc $(MODEL_STOPS_WORK)/net_derate.sdc || \
	  cmp -s constraints/wleq_cluster.func.sdc $(MODEL_STOPS_WORK)/clock_drive.sdc; then \
	  echo "FAIL model-stops: a bad input came out unchanged"; exit 1; \
	fi
	$(call model_stop,mode,0974,No cluster model of the mode capture,VIEW_MODE=capture VIEW_SDC=$(CURDIR)/constraints/wleq_cluster.func.sdc)
	$(call model_stop,loads,0980,The slew of axi_clk_out does not grow with its load,VIEW_MODE=func VIEW_SDC=$(CURDIR)/constraints/wleq_cluster.func.sdc VIEW_CLOCK_LOADS="5.76 2.88 1.44")
	$(call model_stop,pin,0982,No pin group in the model for s_axi_bready,VIEW_MODE=func VIEW_SDC=$(CURDIR)/constraints/wleq_cluster.func.sdc VIEW_RAW_LIBERTY=$(MODEL_STOPS_WORK)/no_bready.raw.lib)
	$(call model_stop,derate,0985,The late derates of cells (1.05) and nets (1.1) differ,VIEW_MODE=func VIEW_SDC=$(MODEL_STOPS_WORK)/net_derate.sdc)
	$(call model_stop,drive,0991,No set_driving_cell on all inputs,VIEW_MODE=func VIEW_SDC=$(MODEL_STOPS_WORK)/clock_drive.sdc)
	@echo "PASS model-stops: FLW-0974, FLW-0980, FLW-0982, FLW-0985 and FLW-0991 each stopped the model step on its own bad input"
