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
