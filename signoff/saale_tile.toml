include = "signoff/saale_tile.limits.toml"
design = "designs/saale_tile.json"

[files]
synth = "build/saale_tile/results/asap7/saale_tile/base/1_2_yosys.v"
odb = "build/saale_tile/results/asap7/saale_tile/base/6_final.odb"
gds = "build/saale_tile/results/asap7/saale_tile/base/6_final.gds"

# Partition budgets, derived in the tile's SDC from the block registers beside it
[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/saale_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saale_tile.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

# IR feed points: the block's M8 straps, 20 um apart, land on every M5 strap of
# the tile, and the tile is fed only there (the specification's Power section).
# VDD straps stand at x = 1.032 + 2.7 k um, VSS at 0.840 + 2.7 k, for k = 0 to 32.
[power.sources]
VDD = [
  ["M5", 1.032, 6.5], ["M5", 1.032, 26.5], ["M5", 1.032, 46.5], ["M5", 1.032, 66.5],
  ["M5", 3.732, 6.5], ["M5", 3.732, 26.5], ["M5", 3.732, 46.5], ["M5", 3.732, 66.5],
  ["M5", 6.432, 6.5], ["M5", 6.432, 26.5], ["M5", 6.432, 46.5], ["M5", 6.432, 66.5],
  ["M5", 9.132, 6.5], ["M5", 9.132, 26.5], ["M5", 9.132, 46.5], ["M5", 9.132, 66.5],
  ["M5", 11.832, 6.5], ["M5", 11.832, 26.5], ["M5", 11.832, 46.5], ["M5", 11.832, 66.5],
  ["M5", 14.532, 6.5], ["M5", 14.532, 26.5], ["M5", 14.532, 46.5], ["M5", 14.532, 66.5],
  ["M5", 17.232, 6.5], ["M5", 17.232, 26.5], ["M5", 17.232, 46.5], ["M5", 17.232, 66.5],
  ["M5", 19.932, 6.5], ["M5", 19.932, 26.5], ["M5", 19.932, 46.5], ["M5", 19.932, 66.5],
  ["M5", 22.632, 6.5], ["M5", 22.632, 26.5], ["M5", 22.632, 46.5], ["M5", 22.632, 66.5],
  ["M5", 25.332, 6.5], ["M5", 25.332, 26.5], ["M5", 25.332, 46.5], ["M5", 25.332, 66.5],
  ["M5", 28.032, 6.5], ["M5", 28.032, 26.5], ["M5", 28.032, 46.5], ["M5", 28.032, 66.5],
  ["M5", 30.732, 6.5], ["M5", 30.732, 26.5], ["M5", 30.732, 46.5], ["M5", 30.732, 66.5],
  ["M5", 33.432, 6.5], ["M5", 33.432, 26.5], ["M5", 33.432, 46.5], ["M5", 33.432, 66.5],
  ["M5", 36.132, 6.5], ["M5", 36.132, 26.5], ["M5", 36.132, 46.5], ["M5", 36.132, 66.5],
  ["M5", 38.832, 6.5], ["M5", 38.832, 26.5], ["M5", 38.832, 46.5], ["M5", 38.832, 66.5],
  ["M5", 41.532, 6.5], ["M5", 41.532, 26.5], ["M5", 41.532, 46.5], ["M5", 41.532, 66.5],
  ["M5", 44.232, 6.5], ["M5", 44.232, 26.5], ["M5", 44.232, 46.5], ["M5", 44.232, 66.5],
  ["M5", 46.932, 6.5], ["M5", 46.932, 26.5], ["M5", 46.932, 46.5], ["M5", 46.932, 66.5],
  ["M5", 49.632, 6.5], ["M5", 49.632, 26.5], ["M5", 49.632, 46.5], ["M5", 49.632, 66.5],
  ["M5", 52.332, 6.5], ["M5", 52.332, 26.5], ["M5", 52.332, 46.5], ["M5", 52.332, 66.5],
  ["M5", 55.032, 6.5], ["M5", 55.032, 26.5], ["M5", 55.032, 46.5], ["M5", 55.032, 66.5],
  ["M5", 57.732, 6.5], ["M5", 57.732, 26.5], ["M5", 57.732, 46.5], ["M5", 57.732, 66.5],
  ["M5", 60.432, 6.5], ["M5", 60.432, 26.5], ["M5", 60.432, 46.5], ["M5", 60.432, 66.5],
  ["M5", 63.132, 6.5], ["M5", 63.132, 26.5], ["M5", 63.132, 46.5], ["M5", 63.132, 66.5],
  ["M5", 65.832, 6.5], ["M5", 65.832, 26.5], ["M5", 65.832, 46.5], ["M5", 65.832, 66.5],
  ["M5", 68.532, 6.5], ["M5", 68.532, 26.5], ["M5", 68.532, 46.5], ["M5", 68.532, 66.5],
  ["M5", 71.232, 6.5], ["M5", 71.232, 26.5], ["M5", 71.232, 46.5], ["M5", 71.232, 66.5],
  ["M5", 73.932, 6.5], ["M5", 73.932, 26.5], ["M5", 73.932, 46.5], ["M5", 73.932, 66.5],
  ["M5", 76.632, 6.5], ["M5", 76.632, 26.5], ["M5", 76.632, 46.5], ["M5", 76.632, 66.5],
  ["M5", 79.332, 6.5], ["M5", 79.332, 26.5], ["M5", 79.332, 46.5], ["M5", 79.332, 66.5],
  ["M5", 82.032, 6.5], ["M5", 82.032, 26.5], ["M5", 82.032, 46.5], ["M5", 82.032, 66.5],
  ["M5", 84.732, 6.5], ["M5", 84.732, 26.5], ["M5", 84.732, 46.5], ["M5", 84.732, 66.5],
  ["M5", 87.432, 6.5], ["M5", 87.432, 26.5], ["M5", 87.432, 46.5], ["M5", 87.432, 66.5],
]
VSS = [
  ["M5", 0.84, 6.5], ["M5", 0.84, 26.5], ["M5", 0.84, 46.5], ["M5", 0.84, 66.5],
  ["M5", 3.54, 6.5], ["M5", 3.54, 26.5], ["M5", 3.54, 46.5], ["M5", 3.54, 66.5],
  ["M5", 6.24, 6.5], ["M5", 6.24, 26.5], ["M5", 6.24, 46.5], ["M5", 6.24, 66.5],
  ["M5", 8.94, 6.5], ["M5", 8.94, 26.5], ["M5", 8.94, 46.5], ["M5", 8.94, 66.5],
  ["M5", 11.64, 6.5], ["M5", 11.64, 26.5], ["M5", 11.64, 46.5], ["M5", 11.64, 66.5],
  ["M5", 14.34, 6.5], ["M5", 14.34, 26.5], ["M5", 14.34, 46.5], ["M5", 14.34, 66.5],
  ["M5", 17.04, 6.5], ["M5", 17.04, 26.5], ["M5", 17.04, 46.5], ["M5", 17.04, 66.5],
  ["M5", 19.74, 6.5], ["M5", 19.74, 26.5], ["M5", 19.74, 46.5], ["M5", 19.74, 66.5],
  ["M5", 22.44, 6.5], ["M5", 22.44, 26.5], ["M5", 22.44, 46.5], ["M5", 22.44, 66.5],
  ["M5", 25.14, 6.5], ["M5", 25.14, 26.5], ["M5", 25.14, 46.5], ["M5", 25.14, 66.5],
  ["M5", 27.84, 6.5], ["M5", 27.84, 26.5], ["M5", 27.84, 46.5], ["M5", 27.84, 66.5],
  ["M5", 30.54, 6.5], ["M5", 30.54, 26.5], ["M5", 30.54, 46.5], ["M5", 30.54, 66.5],
  ["M5", 33.24, 6.5], ["M5", 33.24, 26.5], ["M5", 33.24, 46.5], ["M5", 33.24, 66.5],
  ["M5", 35.94, 6.5], ["M5", 35.94, 26.5], ["M5", 35.94, 46.5], ["M5", 35.94, 66.5],
  ["M5", 38.64, 6.5], ["M5", 38.64, 26.5], ["M5", 38.64, 46.5], ["M5", 38.64, 66.5],
  ["M5", 41.34, 6.5], ["M5", 41.34, 26.5], ["M5", 41.34, 46.5], ["M5", 41.34, 66.5],
  ["M5", 44.04, 6.5], ["M5", 44.04, 26.5], ["M5", 44.04, 46.5], ["M5", 44.04, 66.5],
  ["M5", 46.74, 6.5], ["M5", 46.74, 26.5], ["M5", 46.74, 46.5], ["M5", 46.74, 66.5],
  ["M5", 49.44, 6.5], ["M5", 49.44, 26.5], ["M5", 49.44, 46.5], ["M5", 49.44, 66.5],
  ["M5", 52.14, 6.5], ["M5", 52.14, 26.5], ["M5", 52.14, 46.5], ["M5", 52.14, 66.5],
  ["M5", 54.84, 6.5], ["M5", 54.84, 26.5], ["M5", 54.84, 46.5], ["M5", 54.84, 66.5],
  ["M5", 57.54, 6.5], ["M5", 57.54, 26.5], ["M5", 57.54, 46.5], ["M5", 57.54, 66.5],
  ["M5", 60.24, 6.5], ["M5", 60.24, 26.5], ["M5", 60.24, 46.5], ["M5", 60.24, 66.5],
  ["M5", 62.94, 6.5], ["M5", 62.94, 26.5], ["M5", 62.94, 46.5], ["M5", 62.94, 66.5],
  ["M5", 65.64, 6.5], ["M5", 65.64, 26.5], ["M5", 65.64, 46.5], ["M5", 65.64, 66.5],
  ["M5", 68.34, 6.5], ["M5", 68.34, 26.5], ["M5", 68.34, 46.5], ["M5", 68.34, 66.5],
  ["M5", 71.04, 6.5], ["M5", 71.04, 26.5], ["M5", 71.04, 46.5], ["M5", 71.04, 66.5],
  ["M5", 73.74, 6.5], ["M5", 73.74, 26.5], ["M5", 73.74, 46.5], ["M5", 73.74, 66.5],
  ["M5", 76.44, 6.5], ["M5", 76.44, 26.5], ["M5", 76.44, 46.5], ["M5", 76.44, 66.5],
  ["M5", 79.14, 6.5], ["M5", 79.14, 26.5], ["M5", 79.14, 46.5], ["M5", 79.14, 66.5],
  ["M5", 81.84, 6.5], ["M5", 81.84, 26.5], ["M5", 81.84, 46.5], ["M5", 81.84, 66.5],
  ["M5", 84.54, 6.5], ["M5", 84.54, 26.5], ["M5", 84.54, 46.5], ["M5", 84.54, 66.5],
  ["M5", 87.24, 6.5], ["M5", 87.24, 26.5], ["M5", 87.24, 46.5], ["M5", 87.24, 66.5],
]
