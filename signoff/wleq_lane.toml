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
sdc = ["constraints/wleq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wleq_lane.shift.sdc"]

# Register files, with our own simulation model
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# The cluster bench, which tests the partition where it stands, holds the other register files too
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# Supplies fed where the top's M7 straps cross the M6 pins, at u_lane0's place in the
# top's placed layout (written by flow/feed_points.py)
[power]
sources.VDD = [
  ["M6", 1.560, 1.977], ["M6", 1.560, 4.677], ["M6", 1.560, 7.377], ["M6", 1.560, 10.077],
  ["M6", 1.560, 12.777], ["M6", 1.560, 15.477], ["M6", 1.560, 18.177], ["M6", 1.560, 20.877],
  ["M6", 1.560, 23.577], ["M6", 1.560, 26.277], ["M6", 1.560, 28.977], ["M6", 1.560, 31.677],
  ["M6", 1.560, 34.377], ["M6", 1.560, 37.077], ["M6", 1.560, 39.777], ["M6", 1.560, 42.477],
  ["M6", 1.560, 45.177], ["M6", 1.560, 47.877], ["M6", 1.560, 50.577], ["M6", 1.560, 53.277],
  ["M6", 1.560, 55.977], ["M6", 1.560, 58.677], ["M6", 1.560, 61.377], ["M6", 1.560, 64.077],
  ["M6", 1.560, 66.777], ["M6", 1.560, 69.477], ["M6", 1.560, 72.177], ["M6", 1.560, 74.877],
  ["M6", 1.560, 77.577], ["M6", 1.560, 80.277], ["M6", 1.560, 82.977], ["M6", 12.360, 1.977],
  ["M6", 12.360, 4.677], ["M6", 12.360, 7.377], ["M6", 12.360, 10.077], ["M6", 12.360, 12.777],
  ["M6", 12.360, 15.477], ["M6", 12.360, 18.177], ["M6", 12.360, 20.877], ["M6", 12.360, 23.577],
  ["M6", 12.360, 26.277], ["M6", 12.360, 28.977], ["M6", 12.360, 31.677], ["M6", 12.360, 34.377],
  ["M6", 12.360, 37.077], ["M6", 12.360, 39.777], ["M6", 12.360, 42.477], ["M6", 12.360, 45.177],
  ["M6", 12.360, 47.877], ["M6", 12.360, 50.577], ["M6", 12.360, 53.277], ["M6", 12.360, 55.977],
  ["M6", 12.360, 58.677], ["M6", 12.360, 61.377], ["M6", 12.360, 64.077], ["M6", 12.360, 66.777],
  ["M6", 12.360, 69.477], ["M6", 12.360, 72.177], ["M6", 12.360, 74.877], ["M6", 12.360, 77.577],
  ["M6", 12.360, 80.277], ["M6", 12.360, 82.977], ["M6", 23.160, 1.977], ["M6", 23.160, 4.677],
  ["M6", 23.160, 7.377], ["M6", 23.160, 10.077], ["M6", 23.160, 12.777], ["M6", 23.160, 15.477],
  ["M6", 23.160, 18.177], ["M6", 23.160, 20.877], ["M6", 23.160, 23.577], ["M6", 23.160, 26.277],
  ["M6", 23.160, 28.977], ["M6", 23.160, 31.677], ["M6", 23.160, 34.377], ["M6", 23.160, 37.077],
  ["M6", 23.160, 39.777], ["M6", 23.160, 42.477], ["M6", 23.160, 45.177], ["M6", 23.160, 47.877],
  ["M6", 23.160, 50.577], ["M6", 23.160, 53.277], ["M6", 23.160, 55.977], ["M6", 23.160, 58.677],
  ["M6", 23.160, 61.377], ["M6", 23.160, 64.077], ["M6", 23.160, 66.777], ["M6", 23.160, 69.477],
  ["M6", 23.160, 72.177], ["M6", 23.160, 74.877], ["M6", 23.160, 77.577], ["M6", 23.160, 80.277],
  ["M6", 23.160, 82.977], ["M6", 33.960, 1.977], ["M6", 33.960, 4.677], ["M6", 33.960, 7.377],
  ["M6", 33.960, 10.077], ["M6", 33.960, 12.777], ["M6", 33.960, 15.477], ["M6", 33.960, 18.177],
  ["M6", 33.960, 20.877], ["M6", 33.960, 23.577], ["M6", 33.960, 26.277], ["M6", 33.960, 28.977],
  ["M6", 33.960, 31.677], ["M6", 33.960, 34.377], ["M6", 33.960, 37.077], ["M6", 33.960, 39.777],
  ["M6", 33.960, 42.477], ["M6", 33.960, 45.177], ["M6", 33.960, 47.877], ["M6", 33.960, 50.577],
  ["M6", 33.960, 53.277], ["M6", 33.960, 55.977], ["M6", 33.960, 58.677], ["M6", 33.960, 61.377],
  ["M6", 33.960, 64.077], ["M6", 33.960, 66.777], ["M6", 33.960, 69.477], ["M6", 33.960, 72.177],
  ["M6", 33.960, 74.877], ["M6", 33.960, 77.577], ["M6", 33.960, 80.277], ["M6", 33.960, 82.977],
  ["M6", 44.760, 1.977], ["M6", 44.760, 4.677], ["M6", 44.760, 7.377], ["M6", 44.760, 10.077],
  ["M6", 44.760, 12.777], ["M6", 44.760, 15.477], ["M6", 44.760, 18.177], ["M6", 44.760, 20.877],
  ["M6", 44.760, 23.577], ["M6", 44.760, 26.277], ["M6", 44.760, 28.977], ["M6", 44.760, 31.677],
  ["M6", 44.760, 34.377], ["M6", 44.760, 37.077], ["M6", 44.760, 39.777], ["M6", 44.760, 42.477],
  ["M6", 44.760, 45.177], ["M6", 44.760, 47.877], ["M6", 44.760, 50.577], ["M6", 44.760, 53.277],
  ["M6", 44.760, 55.977], ["M6", 44.760, 58.677], ["M6", 44.760, 61.377], ["M6", 44.760, 64.077],
  ["M6", 44.760, 66.777], ["M6", 44.760, 69.477], ["M6", 44.760, 72.177], ["M6", 44.760, 74.877],
  ["M6", 44.760, 77.577], ["M6", 44.760, 80.277], ["M6", 44.760, 82.977], ["M6", 55.560, 1.977],
  ["M6", 55.560, 4.677], ["M6", 55.560, 7.377], ["M6", 55.560, 10.077], ["M6", 55.560, 12.777],
  ["M6", 55.560, 15.477], ["M6", 55.560, 18.177], ["M6", 55.560, 20.877], ["M6", 55.560, 23.577],
  ["M6", 55.560, 26.277], ["M6", 55.560, 28.977], ["M6", 55.560, 31.677], ["M6", 55.560, 34.377],
  ["M6", 55.560, 37.077], ["M6", 55.560, 39.777], ["M6", 55.560, 42.477], ["M6", 55.560, 45.177],
  ["M6", 55.560, 47.877], ["M6", 55.560, 50.577], ["M6", 55.560, 53.277], ["M6", 55.560, 55.977],
  ["M6", 55.560, 58.677], ["M6", 55.560, 61.377], ["M6", 55.560, 64.077], ["M6", 55.560, 66.777],
  ["M6", 55.560, 69.477], ["M6", 55.560, 72.177], ["M6", 55.560, 74.877], ["M6", 55.560, 77.577],
  ["M6", 55.560, 80.277], ["M6", 55.560, 82.977], ["M6", 66.360, 1.977], ["M6", 66.360, 4.677],
  ["M6", 66.360, 7.377], ["M6", 66.360, 10.077], ["M6", 66.360, 12.777], ["M6", 66.360, 15.477],
  ["M6", 66.360, 18.177], ["M6", 66.360, 20.877], ["M6", 66.360, 23.577], ["M6", 66.360, 26.277],
  ["M6", 66.360, 28.977], ["M6", 66.360, 31.677], ["M6", 66.360, 34.377], ["M6", 66.360, 37.077],
  ["M6", 66.360, 39.777], ["M6", 66.360, 42.477], ["M6", 66.360, 45.177], ["M6", 66.360, 47.877],
  ["M6", 66.360, 50.577], ["M6", 66.360, 53.277], ["M6", 66.360, 55.977], ["M6", 66.360, 58.677],
  ["M6", 66.360, 61.377], ["M6", 66.360, 64.077], ["M6", 66.360, 66.777], ["M6", 66.360, 69.477],
  ["M6", 66.360, 72.177], ["M6", 66.360, 74.877], ["M6", 66.360, 77.577], ["M6", 66.360, 80.277],
  ["M6", 66.360, 82.977], ["M6", 77.160, 1.977], ["M6", 77.160, 4.677], ["M6", 77.160, 7.377],
  ["M6", 77.160, 10.077], ["M6", 77.160, 12.777], ["M6", 77.160, 15.477], ["M6", 77.160, 18.177],
  ["M6", 77.160, 20.877], ["M6", 77.160, 23.577], ["M6", 77.160, 26.277], ["M6", 77.160, 28.977],
  ["M6", 77.160, 31.677], ["M6", 77.160, 34.377], ["M6", 77.160, 37.077], ["M6", 77.160, 39.777],
  ["M6", 77.160, 42.477], ["M6", 77.160, 45.177], ["M6", 77.160, 47.877], ["M6", 77.160, 50.577],
  ["M6", 77.160, 53.277], ["M6", 77.160, 55.977], ["M6", 77.160, 58.677], ["M6", 77.160, 61.377],
  ["M6", 77.160, 64.077], ["M6", 77.160, 66.777], ["M6", 77.160, 69.477], ["M6", 77.160, 72.177],
  ["M6", 77.160, 74.877], ["M6", 77.160, 77.577], ["M6", 77.160, 80.277], ["M6", 77.160, 82.977],
]
sources.VSS = [
  ["M6", 11.720, 1.593], ["M6", 11.720, 4.293], ["M6", 11.720, 6.993], ["M6", 11.720, 9.693],
  ["M6", 11.720, 12.393], ["M6", 11.720, 15.093], ["M6", 11.720, 17.793], ["M6", 11.720, 20.493],
  ["M6", 11.720, 23.193], ["M6", 11.720, 25.893], ["M6", 11.720, 28.593], ["M6", 11.720, 31.293],
  ["M6", 11.720, 33.993], ["M6", 11.720, 36.693], ["M6", 11.720, 39.393], ["M6", 11.720, 42.093],
  ["M6", 11.720, 44.793], ["M6", 11.720, 47.493], ["M6", 11.720, 50.193], ["M6", 11.720, 52.893],
  ["M6", 11.720, 55.593], ["M6", 11.720, 58.293], ["M6", 11.720, 60.993], ["M6", 11.720, 63.693],
  ["M6", 11.720, 66.393], ["M6", 11.720, 69.093], ["M6", 11.720, 71.793], ["M6", 11.720, 74.493],
  ["M6", 11.720, 77.193], ["M6", 11.720, 79.893], ["M6", 11.720, 82.593], ["M6", 22.520, 1.593],
  ["M6", 22.520, 4.293], ["M6", 22.520, 6.993], ["M6", 22.520, 9.693], ["M6", 22.520, 12.393],
  ["M6", 22.520, 15.093], ["M6", 22.520, 17.793], ["M6", 22.520, 20.493], ["M6", 22.520, 23.193],
  ["M6", 22.520, 25.893], ["M6", 22.520, 28.593], ["M6", 22.520, 31.293], ["M6", 22.520, 33.993],
  ["M6", 22.520, 36.693], ["M6", 22.520, 39.393], ["M6", 22.520, 42.093], ["M6", 22.520, 44.793],
  ["M6", 22.520, 47.493], ["M6", 22.520, 50.193], ["M6", 22.520, 52.893], ["M6", 22.520, 55.593],
  ["M6", 22.520, 58.293], ["M6", 22.520, 60.993], ["M6", 22.520, 63.693], ["M6", 22.520, 66.393],
  ["M6", 22.520, 69.093], ["M6", 22.520, 71.793], ["M6", 22.520, 74.493], ["M6", 22.520, 77.193],
  ["M6", 22.520, 79.893], ["M6", 22.520, 82.593], ["M6", 33.320, 1.593], ["M6", 33.320, 4.293],
  ["M6", 33.320, 6.993], ["M6", 33.320, 9.693], ["M6", 33.320, 12.393], ["M6", 33.320, 15.093],
  ["M6", 33.320, 17.793], ["M6", 33.320, 20.493], ["M6", 33.320, 23.193], ["M6", 33.320, 25.893],
  ["M6", 33.320, 28.593], ["M6", 33.320, 31.293], ["M6", 33.320, 33.993], ["M6", 33.320, 36.693],
  ["M6", 33.320, 39.393], ["M6", 33.320, 42.093], ["M6", 33.320, 44.793], ["M6", 33.320, 47.493],
  ["M6", 33.320, 50.193], ["M6", 33.320, 52.893], ["M6", 33.320, 55.593], ["M6", 33.320, 58.293],
  ["M6", 33.320, 60.993], ["M6", 33.320, 63.693], ["M6", 33.320, 66.393], ["M6", 33.320, 69.093],
  ["M6", 33.320, 71.793], ["M6", 33.320, 74.493], ["M6", 33.320, 77.193], ["M6", 33.320, 79.893],
  ["M6", 33.320, 82.593], ["M6", 44.120, 1.593], ["M6", 44.120, 4.293], ["M6", 44.120, 6.993],
  ["M6", 44.120, 9.693], ["M6", 44.120, 12.393], ["M6", 44.120, 15.093], ["M6", 44.120, 17.793],
  ["M6", 44.120, 20.493], ["M6", 44.120, 23.193], ["M6", 44.120, 25.893], ["M6", 44.120, 28.593],
  ["M6", 44.120, 31.293], ["M6", 44.120, 33.993], ["M6", 44.120, 36.693], ["M6", 44.120, 39.393],
  ["M6", 44.120, 42.093], ["M6", 44.120, 44.793], ["M6", 44.120, 47.493], ["M6", 44.120, 50.193],
  ["M6", 44.120, 52.893], ["M6", 44.120, 55.593], ["M6", 44.120, 58.293], ["M6", 44.120, 60.993],
  ["M6", 44.120, 63.693], ["M6", 44.120, 66.393], ["M6", 44.120, 69.093], ["M6", 44.120, 71.793],
  ["M6", 44.120, 74.493], ["M6", 44.120, 77.193], ["M6", 44.120, 79.893], ["M6", 44.120, 82.593],
  ["M6", 54.920, 1.593], ["M6", 54.920, 4.293], ["M6", 54.920, 6.993], ["M6", 54.920, 9.693],
  ["M6", 54.920, 12.393], ["M6", 54.920, 15.093], ["M6", 54.920, 17.793], ["M6", 54.920, 20.493],
  ["M6", 54.920, 23.193], ["M6", 54.920, 25.893], ["M6", 54.920, 28.593], ["M6", 54.920, 31.293],
  ["M6", 54.920, 33.993], ["M6", 54.920, 36.693], ["M6", 54.920, 39.393], ["M6", 54.920, 42.093],
  ["M6", 54.920, 44.793], ["M6", 54.920, 47.493], ["M6", 54.920, 50.193], ["M6", 54.920, 52.893],
  ["M6", 54.920, 55.593], ["M6", 54.920, 58.293], ["M6", 54.920, 60.993], ["M6", 54.920, 63.693],
  ["M6", 54.920, 66.393], ["M6", 54.920, 69.093], ["M6", 54.920, 71.793], ["M6", 54.920, 74.493],
  ["M6", 54.920, 77.193], ["M6", 54.920, 79.893], ["M6", 54.920, 82.593], ["M6", 65.720, 1.593],
  ["M6", 65.720, 4.293], ["M6", 65.720, 6.993], ["M6", 65.720, 9.693], ["M6", 65.720, 12.393],
  ["M6", 65.720, 15.093], ["M6", 65.720, 17.793], ["M6", 65.720, 20.493], ["M6", 65.720, 23.193],
  ["M6", 65.720, 25.893], ["M6", 65.720, 28.593], ["M6", 65.720, 31.293], ["M6", 65.720, 33.993],
  ["M6", 65.720, 36.693], ["M6", 65.720, 39.393], ["M6", 65.720, 42.093], ["M6", 65.720, 44.793],
  ["M6", 65.720, 47.493], ["M6", 65.720, 50.193], ["M6", 65.720, 52.893], ["M6", 65.720, 55.593],
  ["M6", 65.720, 58.293], ["M6", 65.720, 60.993], ["M6", 65.720, 63.693], ["M6", 65.720, 66.393],
  ["M6", 65.720, 69.093], ["M6", 65.720, 71.793], ["M6", 65.720, 74.493], ["M6", 65.720, 77.193],
  ["M6", 65.720, 79.893], ["M6", 65.720, 82.593], ["M6", 76.520, 1.593], ["M6", 76.520, 4.293],
  ["M6", 76.520, 6.993], ["M6", 76.520, 9.693], ["M6", 76.520, 12.393], ["M6", 76.520, 15.093],
  ["M6", 76.520, 17.793], ["M6", 76.520, 20.493], ["M6", 76.520, 23.193], ["M6", 76.520, 25.893],
  ["M6", 76.520, 28.593], ["M6", 76.520, 31.293], ["M6", 76.520, 33.993], ["M6", 76.520, 36.693],
  ["M6", 76.520, 39.393], ["M6", 76.520, 42.093], ["M6", 76.520, 44.793], ["M6", 76.520, 47.493],
  ["M6", 76.520, 50.193], ["M6", 76.520, 52.893], ["M6", 76.520, 55.593], ["M6", 76.520, 58.293],
  ["M6", 76.520, 60.993], ["M6", 76.520, 63.693], ["M6", 76.520, 66.393], ["M6", 76.520, 69.093],
  ["M6", 76.520, 71.793], ["M6", 76.520, 74.493], ["M6", 76.520, 77.193], ["M6", 76.520, 79.893],
  ["M6", 76.520, 82.593],
]

# Bus fields that the lane checks but does not need
[[allow]]
what = "unread_input"
names = ["grad_slot", "pair_valid"]
reason = "the lane takes the timing and slot of a filter or tap update from its own grant; the pair bus's valid and the gradient beats' slot feed only the lane's checks that compare them with the grant"

# Speed grade: the core clock period that the SDC sets
[[goal]]
figure = "period_clk_ns"
max = 0.769
