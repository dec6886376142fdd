include = "signoff/wleq_lane.limits.toml"
design = "designs/wleq_lane.json"

[files]
synth = "build/wleq_lane/synth/wleq_lane.v"
def = "build/wleq_lane/final/wleq_lane.def"
gds = "build/wleq_lane/final/wleq_lane.gds"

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
sdc = ["constraints/wleq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wleq_lane.shift.sdc"]

# Register files, with our own simulation model
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"
