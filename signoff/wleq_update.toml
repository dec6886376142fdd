include = "signoff/wleq_update.limits.toml"
design = "designs/wleq_update.json"

[files]
synth = "build/wleq_update/synth/wleq_update.v"
def = "build/wleq_update/final/wleq_update.def"
gds = "build/wleq_update/final/wleq_update.gds"

# Error bins, straight from the die's pins: the die's budget plus the top's port buffer, wire and skew
[[timing.port]]
name = "err_*"
modes = ["func"]
input_ns = [0.0, 0.615]

# Partition channels: 60% of the period outside the partition, in both modes
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/wleq_update.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wleq_update.shift.sdc"]

# Register files, with our own simulation model
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"
