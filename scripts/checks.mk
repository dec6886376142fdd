# Project checks of the netlists: scan shift, reset, flat timing and SLVT share

CHECKS_PYTHON ?= python3
CHECKS_ENV = BUILD=$(or $(BUILD),build) FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow)

# Flush every scan chain of each level, the top with its partitions
check_scan-shift = $(CHECKS_ENV) $(CHECKS_PYTHON) scripts/scan_shift.py

# No control output unknown after reset, four states
check_reset-sim = $(CHECKS_ENV) $(CHECKS_PYTHON) scripts/reset_sim.py

# Setup, hold and core skew of all levels together at every corner
check_flat-timing = $(CHECKS_ENV) PNR_EXE="$(PNR_EXE)" SS_LIB_FILES="$(SS_LIB_FILES)" TT_LIB_FILES="$(TT_LIB_FILES)" \
  FF_LIB_FILES="$(FF_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" $(CHECKS_PYTHON) scripts/flat_timing.py

# SLVT cells over the die, each lane counted four times
check_slvt-share = $(CHECKS_ENV) $(CHECKS_PYTHON) scripts/slvt_share.py

CHECKS = scan-shift reset-sim flat-timing slvt-share
.PHONY: checks $(CHECKS)
$(foreach check,$(CHECKS),$(eval $(check): ; $$(check_$(check))))

# Run all four even when one fails, then fail if any did
checks:
	@failed=""; \
	$(foreach check,$(CHECKS),$(check_$(check)) || failed="$$failed $(check)";) \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks"
