# Project checks of the netlists, layouts and constraints

CHECKS_PYTHON ?= python3
# TOP_FINAL names the folder of another top's final netlist, DEF and
# parasitics (the revision B change), CHECKS_DIR the folder of the logs
CHECKS_ENV = BUILD=$(or $(BUILD),build) FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) \
  TOP_FINAL=$(TOP_FINAL) CHECKS_DIR=$(CHECKS_DIR)

# Flush every scan chain of each level, the top with its partitions
check_scan-shift = $(CHECKS_ENV) $(CHECKS_PYTHON) scripts/scan_shift.py

# No control output unknown after reset, four states
check_reset-sim = $(CHECKS_ENV) $(CHECKS_PYTHON) scripts/reset_sim.py

# Setup, hold and core skew of all levels together at every corner
check_flat-timing = $(CHECKS_ENV) PNR_EXE="$(PNR_EXE)" SS_LIB_FILES="$(SS_LIB_FILES)" TT_LIB_FILES="$(TT_LIB_FILES)" \
  FF_LIB_FILES="$(FF_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" $(CHECKS_PYTHON) scripts/flat_timing.py

# SLVT cells over the die, each lane counted four times
check_slvt-share = $(CHECKS_ENV) $(CHECKS_PYTHON) scripts/slvt_share.py

# Floorplan, keep-out and routing layers of each level's final DEF. A level
# passes only on a clean exit that ends in the script's own pass line.
ROUTED_FLOORPLAN_LEVELS = wleq_lane wleq_update wleq_cluster
check_routed-floorplan = ( failed=""; logs=$(or $(CHECKS_DIR),$(or $(BUILD),build)/checks)/routed_floorplan; mkdir -p $$logs; \
  for level in $(ROUTED_FLOORPLAN_LEVELS); do \
    def=$(or $(BUILD),build)/$$level/final/$$level.def; log=$$logs/$$level.log; \
    if [ $$level = wleq_cluster ] && [ -n "$(TOP_FINAL)" ]; then def=$(TOP_FINAL)/wleq_cluster.def; fi; \
    if [ ! -f $$def ]; then echo "routed-floorplan: no final DEF $$def"; failed="$$failed $$level"; continue; fi; \
    echo "routed-floorplan: checking $$def, log in $$log"; \
    DEF=$$def LEVEL=$$level ROUTED=1 $(CHECKS_ENV) $(PNR_EXE) -exit -no_splash -no_init scripts/check_floorplan.tcl \
      > $$log 2>&1 && status=0 || status=$$?; \
    grep -E '^check_floorplan: (FAIL|SKIP)|Error|ERROR' $$log || true; \
    if [ $$status -ne 0 ] || ! grep -q '^check_floorplan: all checks passed' $$log; then \
      echo "routed-floorplan: $$level failed (exit code $$status)"; failed="$$failed $$level"; \
    else \
      echo "routed-floorplan: $$level passed $$(grep -c '^check_floorplan: PASS' $$log) checks"; \
    fi; \
  done; \
  if [ -n "$$failed" ]; then echo "FAIL routed-floorplan:$$failed"; exit 1; fi; \
  echo "PASS routed-floorplan" )

# Every signal pin of each level's final DEF on its planned layer, place and
# size, FIXED and north, and no pin outside the plan
PIN_PLANS_LEVELS = wleq_lane wleq_update wleq_cluster
pin_plans_def = $(if $(and $(filter wleq_cluster,$(1)),$(TOP_FINAL)),$(TOP_FINAL)/wleq_cluster.def,$(or $(BUILD),build)/$(1)/final/$(1).def)
check_pin-plans = $(CHECKS_PYTHON) scripts/pin_plans.py \
  $(foreach level,$(PIN_PLANS_LEVELS),--level $(level) $(call pin_plans_def,$(level)) flow/$(level)/pins.txt)

# Supply feed points of each partition's sign-off where the top's M7 straps
# cross its M6 pins, against the top's final DEF
FEED_POINTS = wleq_lane:u_lane0 wleq_update:u_update
check_feed-points = ( failed=""; for entry in $(FEED_POINTS); do \
    level=$${entry%%:*}; \
    $(CHECKS_PYTHON) flow/feed_points.py $(or $(TOP_FINAL),$(or $(BUILD),build)/wleq_cluster/final)/wleq_cluster.def \
      $(or $(BUILD),build)/$$level/final/$$level.def $${entry\#\#*:} M7 M6 --check signoff/$$level.toml || failed="$$failed $$level"; \
  done; \
  if [ -n "$$failed" ]; then echo "FAIL feed-points:$$failed"; exit 1; fi; echo "PASS feed-points" )

CHECKS = scan-shift reset-sim flat-timing slvt-share routed-floorplan pin-plans feed-points
.PHONY: checks $(CHECKS)
$(foreach check,$(CHECKS),$(eval $(check): ; $$(check_$(check))))

# Run all of them even when one fails, then fail if any did
checks:
	@failed=""; \
	$(foreach check,$(CHECKS),$(check_$(check)) || failed="$$failed $(check)";) \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks"

# Pin plan check on a copy of the lane's final DEF with clk moved one track.
# The target passes only if the check fails on that copy, on clk alone.
PIN_PLANS_FAULT_DIR ?= $(or $(CHECKS_DIR),$(or $(BUILD),build)/checks)/pin_plans_fault
PIN_PLANS_FAULT_PATCH := tests/cases/pin_moved_clk.patch

.PHONY: pin-plans-fault
pin-plans-fault: $(PIN_PLANS_FAULT_PATCH)
	rm -rf $(PIN_PLANS_FAULT_DIR)
	mkdir -p $(PIN_PLANS_FAULT_DIR)
	cp $(call pin_plans_def,wleq_lane) $(PIN_PLANS_FAULT_DIR)/wleq_lane.def
	patch -d $(PIN_PLANS_FAULT_DIR) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(PIN_PLANS_FAULT_PATCH)
	@log=$(PIN_PLANS_FAULT_DIR)/pin_plans.log; status=0; \
	$(CHECKS_PYTHON) scripts/pin_plans.py --level wleq_lane $(PIN_PLANS_FAULT_DIR)/wleq_lane.def \
	  flow/wleq_lane/pins.txt > $$log 2>&1 || status=$$?; \
	cat $$log; \
	named=$$(grep -c '^pin-plans: wleq_lane: clk is M4 at (86.790, 29.484)' $$log || true); \
	others=$$(grep '^pin-plans: wleq_lane: ' $$log | grep -vc '^pin-plans: wleq_lane: clk ' || true); \
	if [ $$status -eq 0 ]; then \
	  echo "pin-plans-fault: FAIL, the check passed with clk moved"; exit 1; \
	elif [ $$status -ne 1 ] || [ "$$named" -ne 1 ] || [ "$$others" -ne 0 ] || \
	  ! grep -q '^FAIL pin-plans wleq_lane: .* 1 mismatches' $$log; then \
	  echo "pin-plans-fault: FAIL, the check failed, but not on the moved clk alone (exit code $$status)"; exit 1; \
	fi; \
	echo "pin-plans-fault: PASS, the check failed on the moved clk and on nothing else"

# Revision B's power within 0.5 mW of revision A's, from both tops'
# sign-off runs
.PHONY: power-revisions
power-revisions:
	python3 scripts/power_match.py $(or $(BUILD),build)/signoff/wleq_cluster $(or $(BUILD),build)/signoff/wleq_cluster-eco --within 0.5

# Elaborate each level from its own design and bench lists, with no
# include path, so that a file missing from a list fails here
.PHONY: sim-lists
sim-lists:
	bash tools/sim_lists.sh $(BUILD)/sim_lists

# Bench with one bit of eq_lower forced to X while eq_valid is low. The run
# must fail on the four-state idle check of eq_ and on nothing else, so the
# target fails if the run passes or fails for another reason.
BENCH_EQ_X_DESIGN ?= design.json
BENCH_EQ_X_DIR ?= $(or $(CHECKS_DIR),$(or $(BUILD),build)/checks)/bench_eq_x
BENCH_EQ_X_MESSAGE := eq_ fields not 0 while eq_valid is 0

.PHONY: bench-eq-x
bench-eq-x: $(BENCH_EQ_X_DESIGN) tests/xcheck/eq_x_top.sv
	rm -rf $(BENCH_EQ_X_DIR)
	mkdir -p $(BENCH_EQ_X_DIR)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["bench"]["files"].append("tests/xcheck/eq_x_top.sv"); d["bench"]["top"] = "wleq_eq_x_top"; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(BENCH_EQ_X_DESIGN) $(BENCH_EQ_X_DIR)/design.json
	@bench=0; bash tools/sim_bench.sh --design $(BENCH_EQ_X_DIR)/design.json --build $(BENCH_EQ_X_DIR) \
	  "+test=latency" || bench=$$?; \
	log=$(BENCH_EQ_X_DIR)/logs/test=latency.log; \
	if [ ! -s $$log ]; then echo "bench-eq-x: FAIL, no run log $$log"; exit 1; fi; \
	forced=$$(grep -c '^eq_x_top: eq_lower' $$log || true); \
	missed=$$(grep -c '^eq_x_top: .*missed' $$log || true); \
	fired=$$(grep -c '^ERROR.*$(BENCH_EQ_X_MESSAGE)' $$log || true); \
	other=$$(grep '^ERROR' $$log | grep -vc '$(BENCH_EQ_X_MESSAGE)' || true); \
	grep '^eq_x_top' $$log || true; \
	if [ "$$forced" -eq 0 ] || [ "$$missed" -ne 0 ]; then \
	  echo "bench-eq-x: FAIL, the X was not held on eq_lower while eq_valid was low"; exit 1; \
	elif [ "$$bench" -eq 0 ]; then \
	  echo "bench-eq-x: FAIL, the run passed with an unknown bit on eq_lower"; exit 1; \
	elif [ "$$fired" -eq 0 ] || [ "$$other" -ne 0 ]; then \
	  echo "bench-eq-x: FAIL, the run failed, but not on the eq_ idle check alone, see $$log"; exit 1; \
	fi; \
	echo "bench-eq-x: PASS, the eq_ idle check failed the run $$fired times on the unknown bit"

# Register file clock gates and the power sweep, checked in every bench run
# by check modules bound into the RTL for those runs alone. The faults
# target runs the same check on a copy of the RTL for each deliberate fault
# in tests/cases and passes only if every fault fails it.
BENCH_GATES_DESIGN ?= design.json
BENCH_GATES_DIR ?= $(or $(CHECKS_DIR),$(or $(BUILD),build)/checks)/bench_gates
BENCH_GATES_THREADS ?= 4
BENCH_GATES_FILES := tests/gates/check_gates.sh tests/gates/gate_counts.py \
  tests/gates/ram_clock_check.sv tests/gates/power_sweep_check.sv

.PHONY: bench-gates bench-gates-faults
bench-gates: $(BENCH_GATES_DESIGN) $(BENCH_GATES_FILES)
	bash tests/gates/check_gates.sh --design $(BENCH_GATES_DESIGN) --build $(BENCH_GATES_DIR) \
	  --threads $(BENCH_GATES_THREADS)

bench-gates-faults: $(BENCH_GATES_DESIGN) $(BENCH_GATES_FILES)
	bash tests/gates/check_gates.sh --design $(BENCH_GATES_DESIGN) --build $(BENCH_GATES_DIR)_faults \
	  --threads $(BENCH_GATES_THREADS) --faults

# Power tables of the four sign-off runs. Sign-off's layouts are OpenROAD
# databases, which the router does not read, so the clock-pin runs take
# openroad. Those runs are kept beside the tables and redone when a sign-off
# run is newer.
POWER_TABLES_RUNS = wleq_lane wleq_update wleq_cluster wleq_cluster-eco
POWER_TABLES_DIR ?= $(or $(CHECKS_DIR),$(or $(BUILD),build)/checks)
POWER_TABLES_EXE ?= openroad

.PHONY: power-tables
power-tables:
	@mkdir -p $(POWER_TABLES_DIR)/power_tables
	@tables=$(POWER_TABLES_DIR)/power_tables.rst; \
	PNR_EXE=$(POWER_TABLES_EXE) $(CHECKS_PYTHON) scripts/power_tables.py $(POWER_TABLES_RUNS) \
	  --signoff-dir $(or $(BUILD),build)/signoff --build $(or $(BUILD),build) \
	  --netlist wleq_cluster-eco=$(or $(ECO_BUILD),$(or $(BUILD),build)/wleq_cluster-eco)/final/wleq_cluster.v \
	  --clock-pins-dir $(POWER_TABLES_DIR)/power_tables > $$tables.part || { rm -f $$tables.part; exit 1; }; \
	mv $$tables.part $$tables; \
	echo "power-tables: wrote $$tables"

# Cluster power by threshold flavor from the sign-off runs, and its change
# from another release's sign-off folder (POWER_FLAVORS_BEFORE)
POWER_FLAVORS_BEFORE ?=
.PHONY: power-flavors
power-flavors:
	python3 scripts/power_flavors.py $(POWER_FLAVORS_BEFORE) $(or $(BUILD),build)/signoff

# One source of the core period: the design files' clk period and target
# equal core_period of the period file, no constraint file gives clk another
# period, and every functional file and the top's shift file source it. The
# paths are shell globs, so that the fault target can point at copies.
PERIOD_SOURCE_CLOCK ?= constraints/clock.sdc
PERIOD_SOURCE_DESIGNS ?= design.json designs/*.json
PERIOD_SOURCE_SDCS ?= constraints/*.sdc
PERIOD_SOURCE_READERS ?= constraints/*.func.sdc constraints/wleq_cluster.shift.sdc
period_source = $(CHECKS_PYTHON) scripts/period_source.py --clock $(1)/clock.sdc --design $(PERIOD_SOURCE_DESIGNS) \
  --constraints $(1)/*.sdc --readers $(1)/*.func.sdc $(1)/wleq_cluster.shift.sdc

.PHONY: period-source period-source-fault
period-source:
	$(CHECKS_PYTHON) scripts/period_source.py --clock $(PERIOD_SOURCE_CLOCK) --design $(PERIOD_SOURCE_DESIGNS) \
	  --constraints $(PERIOD_SOURCE_SDCS) --readers $(PERIOD_SOURCE_READERS)

# The same check on two copies of the constraints, each with one fault: the
# period file with a 1 put in front of its value, which the three design
# files then contradict six times, and the lane's functional clock with the
# period's own value as a literal, which only the literal rule can see. Each
# copy must fail on its expected errors and on nothing else.
PERIOD_SOURCE_FAULT_DIR ?= $(or $(CHECKS_DIR),$(or $(BUILD),build)/checks)/period_source_fault

define period_source_fault
	@copy=$(PERIOD_SOURCE_FAULT_DIR)/$(1); log=$$copy/period_source.log; \
	rm -rf $$copy; mkdir -p $$copy; cp constraints/*.sdc $$copy/; \
	period=$$(sed -n 's/^set core_period \([0-9.]*\)$$/\1/p' constraints/clock.sdc); \
	sed -i "$(3)" $$copy/$(2); \
	if cmp -s constraints/$(2) $$copy/$(2); then echo "period-source-fault: FAIL, $(1) left $(2) as it was"; exit 1; fi; \
	echo "period-source-fault: $(1), $(2) changed in $$copy"; \
	status=0; $(call period_source,$$copy) > $$log 2>&1 || status=$$?; \
	grep -E '^(period-source: (error|cannot run)|FAIL|PASS)' $$log || true; \
	errors=$$(grep -c '^period-source: error: ' $$log || true); \
	expected=$$(grep -c '^period-source: error: .*$(5)' $$log || true); \
	if [ $$status -eq 0 ]; then echo "period-source-fault: FAIL, the check passed on $(1)"; exit 1; fi; \
	if [ $$status -ne 1 ] || [ $$errors -ne $(4) ] || [ $$expected -ne $(4) ]; then \
	  echo "period-source-fault: FAIL, $(1) should give $(4) errors on '$(5)', gave $$expected of $$errors (exit code $$status)"; \
	  exit 1; \
	fi; \
	echo "period-source-fault: $(1) caught, $$errors errors, all expected"
endef

period-source-fault:
	$(call period_source_fault,changed_period,clock.sdc,s/^set core_period \(.*\)$$/set core_period 1\1/,6,the period file gives)
	$(call period_source_fault,literal_period,wleq_lane.func.sdc,s/-period \$$core_period /-period $$period /,1,literal period for clk)
	@echo "period-source-fault: PASS, both faults failed the check"
