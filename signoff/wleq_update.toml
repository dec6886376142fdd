include = "signoff/wleq_update.limits.toml"
design = "designs/wleq_update.json"

[files]
synth = "build/wleq_update/synth/wleq_update.v"
def = "build/wleq_update/final/wleq_update.def"
gds = "build/wleq_update/final/wleq_update.gds"

# Error bins, straight from the die's pins: the die's budget as the top delivers it to this partition,
# from flat timing with a 3 ps margin (constraints/wleq_update.func.sdc says how)
[[timing.port]]
name = "err_*"
modes = ["func"]
input_ns = [0.018, 0.610]

# In the shift mode the error bins keep the functional mode's least delay, since they come through the
# same top buffers, wire and tree (constraints/wleq_update.shift.sdc)
[[timing.port]]
name = "err_*"
modes = ["shift"]
input_ns = [0.018, 6.0]

# Partition channels: 60% of the period outside the partition, in both modes
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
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

# The cluster bench, which tests the partition where it stands, holds the other register files too
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# Supplies fed where the top's M7 straps cross the M6 pins, at u_update's place in the
# top's placed layout (written by flow/feed_points.py)
[power]
sources.VDD = [
  ["M6", 11.064, 1.977], ["M6", 11.064, 4.677], ["M6", 11.064, 7.377], ["M6", 11.064, 10.077],
  ["M6", 11.064, 12.777], ["M6", 11.064, 15.477], ["M6", 11.064, 18.177], ["M6", 11.064, 20.877],
  ["M6", 11.064, 23.577], ["M6", 11.064, 26.277], ["M6", 11.064, 28.977], ["M6", 11.064, 31.677],
  ["M6", 11.064, 34.377], ["M6", 11.064, 37.077], ["M6", 11.064, 39.777], ["M6", 11.064, 42.477],
  ["M6", 11.064, 45.177], ["M6", 11.064, 47.877], ["M6", 11.064, 50.577], ["M6", 11.064, 53.277],
  ["M6", 11.064, 55.977], ["M6", 11.064, 58.677], ["M6", 11.064, 61.377], ["M6", 11.064, 64.077],
  ["M6", 11.064, 66.777], ["M6", 11.064, 69.477], ["M6", 11.064, 72.177], ["M6", 11.064, 74.877],
  ["M6", 11.064, 77.577], ["M6", 11.064, 80.277], ["M6", 11.064, 82.977], ["M6", 21.864, 1.977],
  ["M6", 21.864, 4.677], ["M6", 21.864, 7.377], ["M6", 21.864, 10.077], ["M6", 21.864, 12.777],
  ["M6", 21.864, 15.477], ["M6", 21.864, 18.177], ["M6", 21.864, 20.877], ["M6", 21.864, 23.577],
  ["M6", 21.864, 26.277], ["M6", 21.864, 28.977], ["M6", 21.864, 31.677], ["M6", 21.864, 34.377],
  ["M6", 21.864, 37.077], ["M6", 21.864, 39.777], ["M6", 21.864, 42.477], ["M6", 21.864, 45.177],
  ["M6", 21.864, 47.877], ["M6", 21.864, 50.577], ["M6", 21.864, 53.277], ["M6", 21.864, 55.977],
  ["M6", 21.864, 58.677], ["M6", 21.864, 61.377], ["M6", 21.864, 64.077], ["M6", 21.864, 66.777],
  ["M6", 21.864, 69.477], ["M6", 21.864, 72.177], ["M6", 21.864, 74.877], ["M6", 21.864, 77.577],
  ["M6", 21.864, 80.277], ["M6", 21.864, 82.977], ["M6", 32.664, 1.977], ["M6", 32.664, 4.677],
  ["M6", 32.664, 7.377], ["M6", 32.664, 10.077], ["M6", 32.664, 12.777], ["M6", 32.664, 15.477],
  ["M6", 32.664, 18.177], ["M6", 32.664, 20.877], ["M6", 32.664, 23.577], ["M6", 32.664, 26.277],
  ["M6", 32.664, 28.977], ["M6", 32.664, 31.677], ["M6", 32.664, 34.377], ["M6", 32.664, 37.077],
  ["M6", 32.664, 39.777], ["M6", 32.664, 42.477], ["M6", 32.664, 45.177], ["M6", 32.664, 47.877],
  ["M6", 32.664, 50.577], ["M6", 32.664, 53.277], ["M6", 32.664, 55.977], ["M6", 32.664, 58.677],
  ["M6", 32.664, 61.377], ["M6", 32.664, 64.077], ["M6", 32.664, 66.777], ["M6", 32.664, 69.477],
  ["M6", 32.664, 72.177], ["M6", 32.664, 74.877], ["M6", 32.664, 77.577], ["M6", 32.664, 80.277],
  ["M6", 32.664, 82.977], ["M6", 43.464, 1.977], ["M6", 43.464, 4.677], ["M6", 43.464, 7.377],
  ["M6", 43.464, 10.077], ["M6", 43.464, 12.777], ["M6", 43.464, 15.477], ["M6", 43.464, 18.177],
  ["M6", 43.464, 20.877], ["M6", 43.464, 23.577], ["M6", 43.464, 26.277], ["M6", 43.464, 28.977],
  ["M6", 43.464, 31.677], ["M6", 43.464, 34.377], ["M6", 43.464, 37.077], ["M6", 43.464, 39.777],
  ["M6", 43.464, 42.477], ["M6", 43.464, 45.177], ["M6", 43.464, 47.877], ["M6", 43.464, 50.577],
  ["M6", 43.464, 53.277], ["M6", 43.464, 55.977], ["M6", 43.464, 58.677], ["M6", 43.464, 61.377],
  ["M6", 43.464, 64.077], ["M6", 43.464, 66.777], ["M6", 43.464, 69.477], ["M6", 43.464, 72.177],
  ["M6", 43.464, 74.877], ["M6", 43.464, 77.577], ["M6", 43.464, 80.277], ["M6", 43.464, 82.977],
  ["M6", 54.264, 1.977], ["M6", 54.264, 4.677], ["M6", 54.264, 7.377], ["M6", 54.264, 10.077],
  ["M6", 54.264, 12.777], ["M6", 54.264, 15.477], ["M6", 54.264, 18.177], ["M6", 54.264, 20.877],
  ["M6", 54.264, 23.577], ["M6", 54.264, 26.277], ["M6", 54.264, 28.977], ["M6", 54.264, 31.677],
  ["M6", 54.264, 34.377], ["M6", 54.264, 37.077], ["M6", 54.264, 39.777], ["M6", 54.264, 42.477],
  ["M6", 54.264, 45.177], ["M6", 54.264, 47.877], ["M6", 54.264, 50.577], ["M6", 54.264, 53.277],
  ["M6", 54.264, 55.977], ["M6", 54.264, 58.677], ["M6", 54.264, 61.377], ["M6", 54.264, 64.077],
  ["M6", 54.264, 66.777], ["M6", 54.264, 69.477], ["M6", 54.264, 72.177], ["M6", 54.264, 74.877],
  ["M6", 54.264, 77.577], ["M6", 54.264, 80.277], ["M6", 54.264, 82.977], ["M6", 65.064, 1.977],
  ["M6", 65.064, 4.677], ["M6", 65.064, 7.377], ["M6", 65.064, 10.077], ["M6", 65.064, 12.777],
  ["M6", 65.064, 15.477], ["M6", 65.064, 18.177], ["M6", 65.064, 20.877], ["M6", 65.064, 23.577],
  ["M6", 65.064, 26.277], ["M6", 65.064, 28.977], ["M6", 65.064, 31.677], ["M6", 65.064, 34.377],
  ["M6", 65.064, 37.077], ["M6", 65.064, 39.777], ["M6", 65.064, 42.477], ["M6", 65.064, 45.177],
  ["M6", 65.064, 47.877], ["M6", 65.064, 50.577], ["M6", 65.064, 53.277], ["M6", 65.064, 55.977],
  ["M6", 65.064, 58.677], ["M6", 65.064, 61.377], ["M6", 65.064, 64.077], ["M6", 65.064, 66.777],
  ["M6", 65.064, 69.477], ["M6", 65.064, 72.177], ["M6", 65.064, 74.877], ["M6", 65.064, 77.577],
  ["M6", 65.064, 80.277], ["M6", 65.064, 82.977], ["M6", 75.864, 1.977], ["M6", 75.864, 4.677],
  ["M6", 75.864, 7.377], ["M6", 75.864, 10.077], ["M6", 75.864, 12.777], ["M6", 75.864, 15.477],
  ["M6", 75.864, 18.177], ["M6", 75.864, 20.877], ["M6", 75.864, 23.577], ["M6", 75.864, 26.277],
  ["M6", 75.864, 28.977], ["M6", 75.864, 31.677], ["M6", 75.864, 34.377], ["M6", 75.864, 37.077],
  ["M6", 75.864, 39.777], ["M6", 75.864, 42.477], ["M6", 75.864, 45.177], ["M6", 75.864, 47.877],
  ["M6", 75.864, 50.577], ["M6", 75.864, 53.277], ["M6", 75.864, 55.977], ["M6", 75.864, 58.677],
  ["M6", 75.864, 61.377], ["M6", 75.864, 64.077], ["M6", 75.864, 66.777], ["M6", 75.864, 69.477],
  ["M6", 75.864, 72.177], ["M6", 75.864, 74.877], ["M6", 75.864, 77.577], ["M6", 75.864, 80.277],
  ["M6", 75.864, 82.977], ["M6", 86.664, 1.977], ["M6", 86.664, 4.677], ["M6", 86.664, 7.377],
  ["M6", 86.664, 10.077], ["M6", 86.664, 12.777], ["M6", 86.664, 15.477], ["M6", 86.664, 18.177],
  ["M6", 86.664, 20.877], ["M6", 86.664, 23.577], ["M6", 86.664, 26.277], ["M6", 86.664, 28.977],
  ["M6", 86.664, 31.677], ["M6", 86.664, 34.377], ["M6", 86.664, 37.077], ["M6", 86.664, 39.777],
  ["M6", 86.664, 42.477], ["M6", 86.664, 45.177], ["M6", 86.664, 47.877], ["M6", 86.664, 50.577],
  ["M6", 86.664, 53.277], ["M6", 86.664, 55.977], ["M6", 86.664, 58.677], ["M6", 86.664, 61.377],
  ["M6", 86.664, 64.077], ["M6", 86.664, 66.777], ["M6", 86.664, 69.477], ["M6", 86.664, 72.177],
  ["M6", 86.664, 74.877], ["M6", 86.664, 77.577], ["M6", 86.664, 80.277], ["M6", 86.664, 82.977],
  ["M6", 97.464, 1.977], ["M6", 97.464, 4.677], ["M6", 97.464, 7.377], ["M6", 97.464, 10.077],
  ["M6", 97.464, 12.777], ["M6", 97.464, 15.477], ["M6", 97.464, 18.177], ["M6", 97.464, 20.877],
  ["M6", 97.464, 23.577], ["M6", 97.464, 26.277], ["M6", 97.464, 28.977], ["M6", 97.464, 31.677],
  ["M6", 97.464, 34.377], ["M6", 97.464, 37.077], ["M6", 97.464, 39.777], ["M6", 97.464, 42.477],
  ["M6", 97.464, 45.177], ["M6", 97.464, 47.877], ["M6", 97.464, 50.577], ["M6", 97.464, 53.277],
  ["M6", 97.464, 55.977], ["M6", 97.464, 58.677], ["M6", 97.464, 61.377], ["M6", 97.464, 64.077],
  ["M6", 97.464, 66.777], ["M6", 97.464, 69.477], ["M6", 97.464, 72.177], ["M6", 97.464, 74.877],
  ["M6", 97.464, 77.577], ["M6", 97.464, 80.277], ["M6", 97.464, 82.977],
]
sources.VSS = [
  ["M6", 10.424, 1.593], ["M6", 10.424, 4.293], ["M6", 10.424, 6.993], ["M6", 10.424, 9.693],
  ["M6", 10.424, 12.393], ["M6", 10.424, 15.093], ["M6", 10.424, 17.793], ["M6", 10.424, 20.493],
  ["M6", 10.424, 23.193], ["M6", 10.424, 25.893], ["M6", 10.424, 28.593], ["M6", 10.424, 31.293],
  ["M6", 10.424, 33.993], ["M6", 10.424, 36.693], ["M6", 10.424, 39.393], ["M6", 10.424, 42.093],
  ["M6", 10.424, 44.793], ["M6", 10.424, 47.493], ["M6", 10.424, 50.193], ["M6", 10.424, 52.893],
  ["M6", 10.424, 55.593], ["M6", 10.424, 58.293], ["M6", 10.424, 60.993], ["M6", 10.424, 63.693],
  ["M6", 10.424, 66.393], ["M6", 10.424, 69.093], ["M6", 10.424, 71.793], ["M6", 10.424, 74.493],
  ["M6", 10.424, 77.193], ["M6", 10.424, 79.893], ["M6", 10.424, 82.593], ["M6", 21.224, 1.593],
  ["M6", 21.224, 4.293], ["M6", 21.224, 6.993], ["M6", 21.224, 9.693], ["M6", 21.224, 12.393],
  ["M6", 21.224, 15.093], ["M6", 21.224, 17.793], ["M6", 21.224, 20.493], ["M6", 21.224, 23.193],
  ["M6", 21.224, 25.893], ["M6", 21.224, 28.593], ["M6", 21.224, 31.293], ["M6", 21.224, 33.993],
  ["M6", 21.224, 36.693], ["M6", 21.224, 39.393], ["M6", 21.224, 42.093], ["M6", 21.224, 44.793],
  ["M6", 21.224, 47.493], ["M6", 21.224, 50.193], ["M6", 21.224, 52.893], ["M6", 21.224, 55.593],
  ["M6", 21.224, 58.293], ["M6", 21.224, 60.993], ["M6", 21.224, 63.693], ["M6", 21.224, 66.393],
  ["M6", 21.224, 69.093], ["M6", 21.224, 71.793], ["M6", 21.224, 74.493], ["M6", 21.224, 77.193],
  ["M6", 21.224, 79.893], ["M6", 21.224, 82.593], ["M6", 32.024, 1.593], ["M6", 32.024, 4.293],
  ["M6", 32.024, 6.993], ["M6", 32.024, 9.693], ["M6", 32.024, 12.393], ["M6", 32.024, 15.093],
  ["M6", 32.024, 17.793], ["M6", 32.024, 20.493], ["M6", 32.024, 23.193], ["M6", 32.024, 25.893],
  ["M6", 32.024, 28.593], ["M6", 32.024, 31.293], ["M6", 32.024, 33.993], ["M6", 32.024, 36.693],
  ["M6", 32.024, 39.393], ["M6", 32.024, 42.093], ["M6", 32.024, 44.793], ["M6", 32.024, 47.493],
  ["M6", 32.024, 50.193], ["M6", 32.024, 52.893], ["M6", 32.024, 55.593], ["M6", 32.024, 58.293],
  ["M6", 32.024, 60.993], ["M6", 32.024, 63.693], ["M6", 32.024, 66.393], ["M6", 32.024, 69.093],
  ["M6", 32.024, 71.793], ["M6", 32.024, 74.493], ["M6", 32.024, 77.193], ["M6", 32.024, 79.893],
  ["M6", 32.024, 82.593], ["M6", 42.824, 1.593], ["M6", 42.824, 4.293], ["M6", 42.824, 6.993],
  ["M6", 42.824, 9.693], ["M6", 42.824, 12.393], ["M6", 42.824, 15.093], ["M6", 42.824, 17.793],
  ["M6", 42.824, 20.493], ["M6", 42.824, 23.193], ["M6", 42.824, 25.893], ["M6", 42.824, 28.593],
  ["M6", 42.824, 31.293], ["M6", 42.824, 33.993], ["M6", 42.824, 36.693], ["M6", 42.824, 39.393],
  ["M6", 42.824, 42.093], ["M6", 42.824, 44.793], ["M6", 42.824, 47.493], ["M6", 42.824, 50.193],
  ["M6", 42.824, 52.893], ["M6", 42.824, 55.593], ["M6", 42.824, 58.293], ["M6", 42.824, 60.993],
  ["M6", 42.824, 63.693], ["M6", 42.824, 66.393], ["M6", 42.824, 69.093], ["M6", 42.824, 71.793],
  ["M6", 42.824, 74.493], ["M6", 42.824, 77.193], ["M6", 42.824, 79.893], ["M6", 42.824, 82.593],
  ["M6", 53.624, 1.593], ["M6", 53.624, 4.293], ["M6", 53.624, 6.993], ["M6", 53.624, 9.693],
  ["M6", 53.624, 12.393], ["M6", 53.624, 15.093], ["M6", 53.624, 17.793], ["M6", 53.624, 20.493],
  ["M6", 53.624, 23.193], ["M6", 53.624, 25.893], ["M6", 53.624, 28.593], ["M6", 53.624, 31.293],
  ["M6", 53.624, 33.993], ["M6", 53.624, 36.693], ["M6", 53.624, 39.393], ["M6", 53.624, 42.093],
  ["M6", 53.624, 44.793], ["M6", 53.624, 47.493], ["M6", 53.624, 50.193], ["M6", 53.624, 52.893],
  ["M6", 53.624, 55.593], ["M6", 53.624, 58.293], ["M6", 53.624, 60.993], ["M6", 53.624, 63.693],
  ["M6", 53.624, 66.393], ["M6", 53.624, 69.093], ["M6", 53.624, 71.793], ["M6", 53.624, 74.493],
  ["M6", 53.624, 77.193], ["M6", 53.624, 79.893], ["M6", 53.624, 82.593], ["M6", 64.424, 1.593],
  ["M6", 64.424, 4.293], ["M6", 64.424, 6.993], ["M6", 64.424, 9.693], ["M6", 64.424, 12.393],
  ["M6", 64.424, 15.093], ["M6", 64.424, 17.793], ["M6", 64.424, 20.493], ["M6", 64.424, 23.193],
  ["M6", 64.424, 25.893], ["M6", 64.424, 28.593], ["M6", 64.424, 31.293], ["M6", 64.424, 33.993],
  ["M6", 64.424, 36.693], ["M6", 64.424, 39.393], ["M6", 64.424, 42.093], ["M6", 64.424, 44.793],
  ["M6", 64.424, 47.493], ["M6", 64.424, 50.193], ["M6", 64.424, 52.893], ["M6", 64.424, 55.593],
  ["M6", 64.424, 58.293], ["M6", 64.424, 60.993], ["M6", 64.424, 63.693], ["M6", 64.424, 66.393],
  ["M6", 64.424, 69.093], ["M6", 64.424, 71.793], ["M6", 64.424, 74.493], ["M6", 64.424, 77.193],
  ["M6", 64.424, 79.893], ["M6", 64.424, 82.593], ["M6", 75.224, 1.593], ["M6", 75.224, 4.293],
  ["M6", 75.224, 6.993], ["M6", 75.224, 9.693], ["M6", 75.224, 12.393], ["M6", 75.224, 15.093],
  ["M6", 75.224, 17.793], ["M6", 75.224, 20.493], ["M6", 75.224, 23.193], ["M6", 75.224, 25.893],
  ["M6", 75.224, 28.593], ["M6", 75.224, 31.293], ["M6", 75.224, 33.993], ["M6", 75.224, 36.693],
  ["M6", 75.224, 39.393], ["M6", 75.224, 42.093], ["M6", 75.224, 44.793], ["M6", 75.224, 47.493],
  ["M6", 75.224, 50.193], ["M6", 75.224, 52.893], ["M6", 75.224, 55.593], ["M6", 75.224, 58.293],
  ["M6", 75.224, 60.993], ["M6", 75.224, 63.693], ["M6", 75.224, 66.393], ["M6", 75.224, 69.093],
  ["M6", 75.224, 71.793], ["M6", 75.224, 74.493], ["M6", 75.224, 77.193], ["M6", 75.224, 79.893],
  ["M6", 75.224, 82.593], ["M6", 86.024, 1.593], ["M6", 86.024, 4.293], ["M6", 86.024, 6.993],
  ["M6", 86.024, 9.693], ["M6", 86.024, 12.393], ["M6", 86.024, 15.093], ["M6", 86.024, 17.793],
  ["M6", 86.024, 20.493], ["M6", 86.024, 23.193], ["M6", 86.024, 25.893], ["M6", 86.024, 28.593],
  ["M6", 86.024, 31.293], ["M6", 86.024, 33.993], ["M6", 86.024, 36.693], ["M6", 86.024, 39.393],
  ["M6", 86.024, 42.093], ["M6", 86.024, 44.793], ["M6", 86.024, 47.493], ["M6", 86.024, 50.193],
  ["M6", 86.024, 52.893], ["M6", 86.024, 55.593], ["M6", 86.024, 58.293], ["M6", 86.024, 60.993],
  ["M6", 86.024, 63.693], ["M6", 86.024, 66.393], ["M6", 86.024, 69.093], ["M6", 86.024, 71.793],
  ["M6", 86.024, 74.493], ["M6", 86.024, 77.193], ["M6", 86.024, 79.893], ["M6", 86.024, 82.593],
  ["M6", 96.824, 1.593], ["M6", 96.824, 4.293], ["M6", 96.824, 6.993], ["M6", 96.824, 9.693],
  ["M6", 96.824, 12.393], ["M6", 96.824, 15.093], ["M6", 96.824, 17.793], ["M6", 96.824, 20.493],
  ["M6", 96.824, 23.193], ["M6", 96.824, 25.893], ["M6", 96.824, 28.593], ["M6", 96.824, 31.293],
  ["M6", 96.824, 33.993], ["M6", 96.824, 36.693], ["M6", 96.824, 39.393], ["M6", 96.824, 42.093],
  ["M6", 96.824, 44.793], ["M6", 96.824, 47.493], ["M6", 96.824, 50.193], ["M6", 96.824, 52.893],
  ["M6", 96.824, 55.593], ["M6", 96.824, 58.293], ["M6", 96.824, 60.993], ["M6", 96.824, 63.693],
  ["M6", 96.824, 66.393], ["M6", 96.824, 69.093], ["M6", 96.824, 71.793], ["M6", 96.824, 74.493],
  ["M6", 96.824, 77.193], ["M6", 96.824, 79.893], ["M6", 96.824, 82.593],
]

# Speed grade: the core clock period that the SDC sets
[[goal]]
figure = "period_clk_ns"
max = 0.769
