# Revision B sources and bench

# Revision B is revision A with the patches below applied to a copy of rtl/,
# tb/ and design.json under ECO_SRC. The copy's design.json names the copied
# files, so synthesis, the bench and sign-off read revision B from it. The
# copy is made again whenever a patch or a copied source changes.
ECO_BUILD ?= $(BUILD)/wleq_cluster-eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN_JSON ?= $(ECO_SRC)/design.json
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/design.patch
eco_copied := design.json $(sort $(wildcard rtl/*.sv tb/*.sv))

# Patched copy, built beside the old one and then swapped in
$(ECO_DESIGN_JSON): $(ECO_PATCHES) $(eco_copied) eco/eco.mk FORCE
	@test -f $@ || rm -f $(ECO_BUILD)/stamps/src
	$(STAGE) $(ECO_BUILD)/stamps/src $(filter-out FORCE,$^) -- \
	  bash -c 'rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new/rtl $(ECO_SRC).new/tb && \
	  cp rtl/*.sv $(ECO_SRC).new/rtl/ && cp tb/*.sv $(ECO_SRC).new/tb/ && cp design.json $(ECO_SRC).new/ && \
	  for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_SRC).new -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	  done && \
	  sed -i "s#\"\(rtl\|tb\)/#\"$(ECO_SRC)/\1/#" $(ECO_SRC).new/design.json && \
	  rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)'

# Every bench run of revision B's design.json in the simulator
.PHONY: eco-rtl eco-bench
eco-rtl: $(ECO_DESIGN_JSON)

eco-bench: $(ECO_DESIGN_JSON)
	bash tools/sim_bench.sh --design $(ECO_DESIGN_JSON) --build $(ECO_BUILD)/bench

# Revision B's bench on revision A's RTL, where the starvation run must show
# revision A's long update wait and pass
ECO_REFERENCE := $(ECO_BUILD)/reference

.PHONY: eco-bench-reference
eco-bench-reference: eco/bench.patch $(eco_copied)
	rm -rf $(ECO_REFERENCE)/src
	mkdir -p $(ECO_REFERENCE)/src/rtl $(ECO_REFERENCE)/src/tb
	cp rtl/*.sv $(ECO_REFERENCE)/src/rtl/
	cp tb/*.sv $(ECO_REFERENCE)/src/tb/
	cp design.json $(ECO_REFERENCE)/src/
	patch -d $(ECO_REFERENCE)/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < eco/bench.patch
	sed -i "s#\"\(rtl\|tb\)/#\"$(ECO_REFERENCE)/src/\1/#" $(ECO_REFERENCE)/src/design.json
	bash tools/sim_bench.sh --design $(ECO_REFERENCE)/src/design.json --build $(ECO_REFERENCE)/bench \
	  "+test=starvation +revision=A"

# Revision B's run with lane 2 masked at a block's first completion, which
# the bench reaches by holding the lane busy for a few cycles. The wrapper that
# holds it reaches inside the dispatcher, so it is the top of this run only and
# stays out of the bench that sign-off runs on the netlists.
ECO_PROBE_DESIGN := $(ECO_BUILD)/bench_block_start/design.json

.PHONY: eco-bench-block-start
eco-bench-block-start: $(ECO_DESIGN_JSON) eco/block_start_top.sv
	mkdir -p $(dir $(ECO_PROBE_DESIGN))
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["bench"]["files"].append("eco/block_start_top.sv"); d["bench"]["top"] = "wleq_block_start_top"; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_DESIGN_JSON) $(ECO_PROBE_DESIGN)
	bash tools/sim_bench.sh --design $(ECO_PROBE_DESIGN) --build $(ECO_BUILD)/bench_block_start \
	  "+test=update_then_filter +then=masked_block_start +revision=B"

# Revision B with the pair mask cleared one cycle late, a fault that the
# bench's own checks miss. The starvation run on it must end with the mask
# checks of the dispatcher failing, and the target fails if they stay quiet.
ECO_MASK_LATE := $(ECO_BUILD)/mask_clear_late
ECO_MASK_PATCH := tests/cases/mask_clear_late.patch
ECO_MASK_RUN := +test=malformed +then=starvation +revision=B
ECO_MASK_MESSAGE := in the cycle after the update grant

.PHONY: eco-mask-clear-late
eco-mask-clear-late: $(ECO_DESIGN_JSON) $(ECO_MASK_PATCH)
	rm -rf $(ECO_MASK_LATE)
	mkdir -p $(ECO_MASK_LATE)
	cp -r $(ECO_SRC) $(ECO_MASK_LATE)/src
	patch -d $(ECO_MASK_LATE)/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(ECO_MASK_PATCH)
	sed -i "s#\"$(ECO_SRC)/#\"$(ECO_MASK_LATE)/src/#" $(ECO_MASK_LATE)/src/design.json
	@bench=0; bash tools/sim_bench.sh --design $(ECO_MASK_LATE)/src/design.json --build $(ECO_MASK_LATE)/bench \
	  "$(ECO_MASK_RUN)" || bench=$$?; \
	log=$$(ls $(ECO_MASK_LATE)/bench/logs/*.log 2> /dev/null | head -1 || true); \
	fired=$$(grep -c '$(ECO_MASK_MESSAGE)' "$$log" 2> /dev/null || true); \
	errors=$$(grep -c '^ERROR' "$$log" 2> /dev/null || true); \
	if [ "$$bench" -ne 0 ] && [ "$${fired:-0}" -gt 0 ]; then \
	  grep -m 2 '$(ECO_MASK_MESSAGE)' "$$log"; \
	  echo "eco-mask-clear-late: PASS, the mask clear check failed $$fired times on the late clear ($$errors errors in all)"; \
	elif [ "$$bench" -eq 0 ]; then \
	  echo "eco-mask-clear-late: FAIL, the run passed on a mask that clears one cycle late"; exit 1; \
	else \
	  echo "eco-mask-clear-late: FAIL, the run failed without the mask clear check, see $${log:-$(ECO_MASK_LATE)/bench}"; exit 1; \
	fi
