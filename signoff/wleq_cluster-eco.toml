include = "signoff/wleq_cluster.limits.toml"
name = "wleq_cluster-eco"
design = "$eco/src/design.json"

# The top's benches compile the whole cluster, and two tops are judged side
# by side, so every tool gets three times its usual time
patience = 3

# Revision B's build folder
[vars]
eco = "build/wleq_cluster-eco"

# The resynthesized patched RTL, and the layout after the ECO
[files]
synth = "$eco/synth/wleq_cluster.v"
def = "$eco/final/wleq_cluster.def"
gds = "$eco/final/wleq_cluster.gds"

# Scan chain ends, at the core clock in the functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 50]

# Every port at 40% of the shift period in the shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/wleq_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wleq_cluster.shift.sdc"]

# Register files, with our own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Hardened partitions
[[macro]]
name = "wleq_lane"
lef = "build/wleq_lane/final/wleq_lane.lef"
gds = "build/wleq_lane/final/wleq_lane.gds"
lib = { slow = "build/wleq_lane/final/wleq_lane_slow.lib", typical = "build/wleq_lane/final/wleq_lane_typical.lib", fast = "build/wleq_lane/final/wleq_lane_fast.lib" }

[[macro]]
name = "wleq_update"
lef = "build/wleq_update/final/wleq_update.lef"
gds = "build/wleq_update/final/wleq_update.gds"
lib = { slow = "build/wleq_update/final/wleq_update_slow.lib", typical = "build/wleq_update/final/wleq_update_typical.lib", fast = "build/wleq_update/final/wleq_update_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# Partition scan inputs, rewired onto the top's chains
[[inserted]]
hold = { "u_lane*/scan_in*" = 0, "u_update/scan_in*" = 0 }
stage = "layout"
reason = "stitching joins each partition's chains to the top's, and a partition reads its scan inputs only while scan_en is high, which its own sign-off proves"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside pins, held by two flops that the pin sets at once and synchronized on both edges by two plain flops before any synchronous reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "the synchronizers are not on the chains, so the reset reaches only them while shifting too"

# Write data that no register holds
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every register is at most 16 bits wide, so the upper half of the write data and its two byte strobes have nothing to write; reads return 0 there"

# Responses that are always OKAY
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "the slave answers every transfer with OKAY, as the interface document specifies, so both response codes are tied to 0"

# Against revision A's routed top. Revision B is a metal-only change: it
# rewires spare cells of revision A's field and the mask register's D pins,
# and adds, removes, moves or resizes no cell, filler and taps included.
[frozen]
start = "build/wleq_cluster/final/wleq_cluster.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "revision B rewires revision A's spare cells on metal and via layers only, so that wafers of revision A's base layers can be finished as either revision"

# Size of the ECO
[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 150

# Metal-only: no cell removed or resized
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release power, 10% below the 247.0 mW of the release before it
[[goal]]
figure = "power_mw"
max = 222.3

# Speed grade: the core clock period that the SDC sets
[[goal]]
figure = "period_clk_ns"
max = 0.769
