# WLEQ cluster build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)
include scripts/checks.mk

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := build
STAGE := flow/run_stage.sh
PARTITIONS := wleq_lane wleq_update
LEVELS := $(PARTITIONS) wleq_cluster

# Short names for the targets
lane := wleq_lane
update := wleq_update
top := wleq_cluster

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES)
results = $(BUILD)/$(1)/results/asap7/$(1)/base
stamp = $(BUILD)/$(1)/stamps/$(2)
# Results repeat exactly only at a fixed thread count, so the stages that run
# threaded hash it beside their input files
THREADS_KEY := NUM_CORES=$(NUM_CORES)

VIEW_CORNERS := slow typical fast

# Each stage's scripts, the hooks that the flow's steps source and every file
# that those read are found by flow/stage_inputs.py from the stage's command,
# so the rules below list only results of other stages, the netlists and
# constraints, the configuration and settings.
# The top reads the partitions' final views and chain lists when it loads its
# netlist
import_deps_wleq_cluster := $(foreach p,$(PARTITIONS),$(call stamp,$(p),views) $(call stamp,$(p),abstract))

.PHONY: all FORCE
all: $(foreach l,$(LEVELS),$(call stamp,$(l),place))
FORCE:

# Partition height shared by all partitions, from all netlists
$(BUILD)/stamps/outline: $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth/$(l).v) FORCE
	$(STAGE) $@ $(filter-out FORCE,$^) -- \
	  $(call orfs,wleq_lane) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=outline

outline_deps_wleq_lane := $(BUILD)/stamps/outline
outline_deps_wleq_update := $(BUILD)/stamps/outline

define level_rules

# Netlist and constraints into the flow's database
$(call stamp,$(1),import): $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/$(1).sdc $(import_deps_$(1)) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) -- \
	  bash -c 'mkdir -p $(call results,$(1)) && \
	  cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v && \
	  cp $(BUILD)/$(1)/synth/$(1).sdc $(call results,$(1))/1_2_yosys.sdc && \
	  $(call orfs,$(1)) do-1_synth'

# Outline, pins, scan flops, macros, taps and grid
$(call stamp,$(1),floorplan): $(call stamp,$(1),import) $(outline_deps_$(1)) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) -- \
	  $(call orfs,$(1)) do-floorplan

# Global placement, spare cells and scan stitching, then timing
$(call stamp,$(1),gplace): $(call stamp,$(1),floorplan) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) $(THREADS_KEY) -- \
	  bash -c '$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=3_3_report REPORT_STAGE=3_3_place_gp'

# Repair and detailed placement, then timing
$(call stamp,$(1),place): $(call stamp,$(1),gplace) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) $(THREADS_KEY) -- \
	  bash -c '$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=3_5_report REPORT_STAGE=3_place'

# Abstract (LEF and Liberty for each corner) from the placed database, kept
# apart from the final views that later overwrite the flow's own copies
$(call stamp,$(1),abstract): $(call stamp,$(1),place) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) -- \
	  bash -c '$(call orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=3_place && \
	  mkdir -p $(BUILD)/$(1)/abstract && \
	  cp $(call results,$(1))/$(1).lef $(call results,$(1))/$(1)_slow.lib $(call results,$(1))/$(1)_fast.lib \
	    $(call results,$(1))/scan_chains.txt $(BUILD)/$(1)/abstract/'

# Clock tree with the register files on the register tree, then repair
# against the built tree
$(call stamp,$(1),cts): $(call stamp,$(1),place) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) $(THREADS_KEY) -- \
	  bash -c '$(call orfs,$(1)) do-cts && \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=4_report REPORT_STAGE=4_cts'

# Global routing with repair on its parasitics, judged before detailed routing
$(call stamp,$(1),grt): $(call stamp,$(1),cts) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) $(THREADS_KEY) -- \
	  bash -c '$(call orfs,$(1)) do-5_1_grt && \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_1_report REPORT_STAGE=5_1_grt'

# Detailed routing with antenna repair, and filler cells
$(call stamp,$(1),route): $(call stamp,$(1),grt) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) $(THREADS_KEY) -- \
	  $(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair of the last misses on the routed database, from the filled copy
$(call stamp,$(1),eco): $(call stamp,$(1),route) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) $(THREADS_KEY) -- \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# Extraction, final netlist and DEF, then timing at every corner
$(call stamp,$(1),final): $(call stamp,$(1),eco) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) $(THREADS_KEY) -- \
	  bash -c '$(call orfs,$(1)) do-finish && \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_timing REPORT_STAGE=6_final'

$(call stamp,$(1),gds): $(call stamp,$(1),final) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) -- $(call orfs,$(1)) do-gds

# Hand-off files: the final database, the GDS and, for a partition, its LEF
# and a Liberty view of each corner, each written in a session of its own
$(call stamp,$(1),views): $(call stamp,$(1),gds) FORCE
	$(STAGE) $$@ $$(filter-out FORCE,$$^) -- \
	  bash -c 'mkdir -p $(BUILD)/$(1)/final && \
	  for kind in gds def v sdc spef; do \
	    cp $(call results,$(1))/6_final.$$$$kind $(BUILD)/$(1)/final/$(1).$$$$kind || exit 1; \
	  done$(if $(filter $(1),$(PARTITIONS)), && \
	  for corner in $(VIEW_CORNERS); do \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner CORNERS=$$$$corner && \
	    cp $(call results,$(1))/$(1)_$$$$corner.lib $(BUILD)/$(1)/final/ || exit 1; \
	  done && \
	  cp $(call results,$(1))/$(1).lef $(BUILD)/$(1)/final/)'

# Floorplan and scan check of the placed design
.PHONY: check-$(1)
check-$(1): $(call stamp,$(1),place)
	DEF=$(call results,$(1))/3_place.def LEVEL=$(1) BUILD=$(BUILD) \
	  $(PNR_EXE) -exit -no_splash -no_init scripts/check_floorplan.tcl
endef

$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

# Targets by short name and stage
STAGES := import floorplan gplace place abstract cts grt route eco final gds views
$(foreach s,lane update top,$(foreach t,$(STAGES),$(eval .PHONY: $(s)-$(t))$(eval $(s)-$(t): $(call stamp,$($(s)),$(t)))))
$(foreach s,lane update top,$(eval .PHONY: $(s)-check)$(eval $(s)-check: check-$($(s))))

# Hand-off views of every level
.PHONY: views
views: $(foreach l,$(LEVELS),$(call stamp,$(l),views))

# Revision B: patched sources, the ECO on the routed top, and the views of
# both revisions under build/views
include eco/eco.mk
include eco/layout.mk
include tests/tests.mk
VIEW_REVISIONS ?= revision_a revision_b
include flow/views.mk

# Continuous integration: the lane through global placement with its checks
.PHONY: ci-place
ci-place: $(call stamp,wleq_lane,gplace)
	$(call orfs,wleq_lane) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  CHECK_STAGE=3_3_place_gp
	DEF=$(call results,wleq_lane)/3_3_place_gp.def LEVEL=wleq_lane BUILD=$(BUILD) \
	  $(PNR_EXE) -exit -no_splash -no_init scripts/check_floorplan.tcl

# Continuous integration: function, trace, model, placement, equivalence, early sign-off
CI := $(BUILD)/ci
.PHONY: ci ci-function ci-trace ci-units ci-model ci-equiv ci-early ci-eco
ci: ci-model ci-trace ci-units ci-function ci-eco ci-place ci-equiv ci-early
	@echo "CI PASS"

# Revision B's design and bench on its patched RTL, and its starvation run on
# revision A. The design check also stops a bench that reaches inside the
# design, which would not build on the netlists.
ci-eco:
	$(MAKE) --no-print-directory eco-rtl
	signoff run signoff/wleq_cluster-eco.toml --only lock,design --out $(CI)/design_eco
	$(MAKE) --no-print-directory eco-bench eco-bench-block-start eco-bench-reference eco-mask-clear-late

ci-function:
	signoff run signoff/wleq_cluster.toml --only lock,design,bench,coverage,mutants --out $(CI)/function

ci-trace:
	tests/trace/check_trace.sh

# Unit testbenches and checks that must fail on their bad inputs
ci-units:
	$(MAKE) --no-print-directory update-req-spacing axi-regs-handshake bench-eq-x sim-lists \
	  bench-gates bench-gates-faults period-source period-source-fault

ci-model:
	mkdir -p $(CI)
	python3 -m model.run check --out $(CI)/model

ci-equiv: ci-place
	$(MAKE) --no-print-directory equiv-wleq_lane NETLIST=$(call results,wleq_lane)/3_3_place_gp.v

ci-early: ci-place synth-wleq_update synth-wleq_cluster
	signoff run signoff/wleq_lane.toml --early $(call results,wleq_lane)/3_3_place_gp.def --out $(CI)/early_lane
	signoff run signoff/wleq_update.toml --early $(BUILD)/wleq_update/synth/wleq_update.v --out $(CI)/early_update
	signoff run signoff/wleq_cluster.toml --early $(BUILD)/wleq_cluster/synth/wleq_cluster.v --out $(CI)/early_cluster

# Sign-off of both revisions from the committed files: each level to GDS and
# its views, revision B's change on the routed top, the command on every
# configuration (both modes are in each), then the project's own checks on
# each revision, the ECO's equivalence proof, the AXI4-Lite timing of
# each revision's models, the model step's stops, the pin check's fault and
# the two revisions' power. The partitions run side by side, then both tops, whose
# levels check reads the partitions' runs. Every run goes on after a failure,
# and the target fails at the end if any did. SIGNOFF_ARGS=--record renews
# the figures in runs/signoff.csv after a change that moves them.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_ROUNDS := wleq_lane,wleq_update wleq_cluster,wleq_cluster-eco
.PHONY: signoff checks-eco
signoff: views eco-views
	@mkdir -p $(SIGNOFF_LOGS); failed=""; opened=""; \
	for round in $(SIGNOFF_ROUNDS); do \
	  pids=""; \
	  for config in $${round//,/ }; do \
	    echo "signoff run signoff/$$config.toml $(SIGNOFF_ARGS), log in $(SIGNOFF_LOGS)/$$config.log"; \
	    signoff run signoff/$$config.toml $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$$config.log 2>&1 & \
	    pids="$$pids $$!:$$config"; \
	  done; \
	  for entry in $$pids; do \
	    wait $${entry%%:*} || failed="$$failed $${entry#*:}"; \
	    grep -E '^(FAIL|ERROR|SIGNOFF|figures:)' $(SIGNOFF_LOGS)/$${entry#*:}.log || true; \
	    ! grep -q '^SIGNOFF OPEN' $(SIGNOFF_LOGS)/$${entry#*:}.log || opened="$$opened $${entry#*:}"; \
	  done; \
	done; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory checks-eco || failed="$$failed checks-eco"; \
	$(MAKE) --no-print-directory equiv-eco EQ_THREADS=$(NUM_CORES) || failed="$$failed equiv-eco"; \
	for revision in $(VIEW_REVISIONS); do \
	  $(MAKE) --no-print-directory model-timing MODEL_TIMING_REVISION=$$revision || failed="$$failed model-timing-$$revision"; \
	done; \
	$(MAKE) --no-print-directory model-stops || failed="$$failed model-stops"; \
	$(MAKE) --no-print-directory pin-plans-fault || failed="$$failed pin-plans-fault"; \
	$(MAKE) --no-print-directory power-revisions || failed="$$failed power-revisions"; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off:$$failed"; exit 1; fi; \
	if [ -n "$$opened" ]; then echo "make signoff: every check passed, sign-off open on:$$opened (signoff/pending)"; \
	else echo "make signoff: every level of both revisions and every check passed"; fi

# The project's checks on revision B, whose top is the ECO's final netlist
checks-eco: eco-views
	$(MAKE) --no-print-directory checks TOP_FINAL=$(ECO_BUILD)/final CHECKS_DIR=$(BUILD)/checks-eco

# Pictures of the routed levels, and the global route congestion of the top
# for its run record. The global route database is in the router's own
# format, so the router writes out its grid and KLayout draws it.
IMAGE_WIDTHS := wleq_lane:640 wleq_update:640 wleq_cluster:800
.PHONY: images
images: $(foreach l,$(LEVELS),$(call stamp,$(l),views))
	mkdir -p doc/images runs/images $(BUILD)/images
	for entry in $(IMAGE_WIDTHS); do \
	  level=$${entry%%:*}; \
	  DEF=$(BUILD)/$$level/final/$$level.def LEVEL=$$level BUILD=$(BUILD) IMAGE=doc/images/$$level.png \
	    WIDTH=$${entry##*:} klayout -zz -r flow/layout_image.py; \
	done
	DB=$(call results,wleq_cluster)/5_1_grt.odb GRID=$(BUILD)/images/wleq_cluster_congestion.txt \
	  $(PNR_EXE) -exit -no_splash -no_init flow/congestion_grid.tcl
	GRID=$(BUILD)/images/wleq_cluster_congestion.txt IMAGE=runs/images/wleq_cluster_congestion.png \
	  klayout -zz -r flow/congestion_image.py

.PHONY: clean
clean:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l)/stamps $(BUILD)/$(l)/results $(BUILD)/$(l)/logs $(BUILD)/$(l)/reports $(BUILD)/$(l)/objects)
