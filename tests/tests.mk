# Unit testbenches

BUILD ?= build

# Spacing check of wleq_update_req on a write of UPDATE_SPACING in the request
# cycle: the check of commit 270d625 must fail and the current one must pass
.PHONY: update-req-spacing
update-req-spacing:
	bash tests/update_req/check_spacing.sh --build $(BUILD)/update_req

# Handshake check of wleq_axi_regs with its master reset in the READY cycle
.PHONY: axi-regs-handshake
axi-regs-handshake:
	bash tests/axi_regs/check_handshake.sh --build $(BUILD)/axi_regs

# The cluster testbench's AXI reset run of both revisions in the event-driven
# simulator, which stands in for sign-off's run of it (verification notes)
AXI_RESET_RUN := +test=axi_reset +then=axi_reset_in_flight
.PHONY: bench-axi-reset
bench-axi-reset: eco-rtl
	bash tools/sim_bench.sh --design design.json --build $(BUILD)/bench_axi_reset/revision_a "$(AXI_RESET_RUN)"
	bash tools/sim_bench.sh --design $(ECO_DESIGN_JSON) --build $(BUILD)/bench_axi_reset/revision_b "$(AXI_RESET_RUN)"
