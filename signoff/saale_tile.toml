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

# IR feed points: the block's M8 pairs repeat five times a tile pitch and land
# on every M5 strap of the tile, and the tile is fed only there (the
# specification's Power section). VSS straps are centred 2.52 um into the tile
# and VDD 4.52 um, then every 17.28 um. VDD M5 straps stand at
# x = 1.032 + 2.7 k um, VSS at 0.840 + 2.7 k, for k = 0 to 32.
[power.sources]
VDD = [
  ["M5", 1.032, 4.52], ["M5", 1.032, 21.8], ["M5", 1.032, 39.08], ["M5", 1.032, 56.36], ["M5", 1.032, 73.64],
  ["M5", 3.732, 4.52], ["M5", 3.732, 21.8], ["M5", 3.732, 39.08], ["M5", 3.732, 56.36], ["M5", 3.732, 73.64],
  ["M5", 6.432, 4.52], ["M5", 6.432, 21.8], ["M5", 6.432, 39.08], ["M5", 6.432, 56.36], ["M5", 6.432, 73.64],
  ["M5", 9.132, 4.52], ["M5", 9.132, 21.8], ["M5", 9.132, 39.08], ["M5", 9.132, 56.36], ["M5", 9.132, 73.64],
  ["M5", 11.832, 4.52], ["M5", 11.832, 21.8], ["M5", 11.832, 39.08], ["M5", 11.832, 56.36], ["M5", 11.832, 73.64],
  ["M5", 14.532, 4.52], ["M5", 14.532, 21.8], ["M5", 14.532, 39.08], ["M5", 14.532, 56.36], ["M5", 14.532, 73.64],
  ["M5", 17.232, 4.52], ["M5", 17.232, 21.8], ["M5", 17.232, 39.08], ["M5", 17.232, 56.36], ["M5", 17.232, 73.64],
  ["M5", 19.932, 4.52], ["M5", 19.932, 21.8], ["M5", 19.932, 39.08], ["M5", 19.932, 56.36], ["M5", 19.932, 73.64],
  ["M5", 22.632, 4.52], ["M5", 22.632, 21.8], ["M5", 22.632, 39.08], ["M5", 22.632, 56.36], ["M5", 22.632, 73.64],
  ["M5", 25.332, 4.52], ["M5", 25.332, 21.8], ["M5", 25.332, 39.08], ["M5", 25.332, 56.36], ["M5", 25.332, 73.64],
  ["M5", 28.032, 4.52], ["M5", 28.032, 21.8], ["M5", 28.032, 39.08], ["M5", 28.032, 56.36], ["M5", 28.032, 73.64],
  ["M5", 30.732, 4.52], ["M5", 30.732, 21.8], ["M5", 30.732, 39.08], ["M5", 30.732, 56.36], ["M5", 30.732, 73.64],
  ["M5", 33.432, 4.52], ["M5", 33.432, 21.8], ["M5", 33.432, 39.08], ["M5", 33.432, 56.36], ["M5", 33.432, 73.64],
  ["M5", 36.132, 4.52], ["M5", 36.132, 21.8], ["M5", 36.132, 39.08], ["M5", 36.132, 56.36], ["M5", 36.132, 73.64],
  ["M5", 38.832, 4.52], ["M5", 38.832, 21.8], ["M5", 38.832, 39.08], ["M5", 38.832, 56.36], ["M5", 38.832, 73.64],
  ["M5", 41.532, 4.52], ["M5", 41.532, 21.8], ["M5", 41.532, 39.08], ["M5", 41.532, 56.36], ["M5", 41.532, 73.64],
  ["M5", 44.232, 4.52], ["M5", 44.232, 21.8], ["M5", 44.232, 39.08], ["M5", 44.232, 56.36], ["M5", 44.232, 73.64],
  ["M5", 46.932, 4.52], ["M5", 46.932, 21.8], ["M5", 46.932, 39.08], ["M5", 46.932, 56.36], ["M5", 46.932, 73.64],
  ["M5", 49.632, 4.52], ["M5", 49.632, 21.8], ["M5", 49.632, 39.08], ["M5", 49.632, 56.36], ["M5", 49.632, 73.64],
  ["M5", 52.332, 4.52], ["M5", 52.332, 21.8], ["M5", 52.332, 39.08], ["M5", 52.332, 56.36], ["M5", 52.332, 73.64],
  ["M5", 55.032, 4.52], ["M5", 55.032, 21.8], ["M5", 55.032, 39.08], ["M5", 55.032, 56.36], ["M5", 55.032, 73.64],
  ["M5", 57.732, 4.52], ["M5", 57.732, 21.8], ["M5", 57.732, 39.08], ["M5", 57.732, 56.36], ["M5", 57.732, 73.64],
  ["M5", 60.432, 4.52], ["M5", 60.432, 21.8], ["M5", 60.432, 39.08], ["M5", 60.432, 56.36], ["M5", 60.432, 73.64],
  ["M5", 63.132, 4.52], ["M5", 63.132, 21.8], ["M5", 63.132, 39.08], ["M5", 63.132, 56.36], ["M5", 63.132, 73.64],
  ["M5", 65.832, 4.52], ["M5", 65.832, 21.8], ["M5", 65.832, 39.08], ["M5", 65.832, 56.36], ["M5", 65.832, 73.64],
  ["M5", 68.532, 4.52], ["M5", 68.532, 21.8], ["M5", 68.532, 39.08], ["M5", 68.532, 56.36], ["M5", 68.532, 73.64],
  ["M5", 71.232, 4.52], ["M5", 71.232, 21.8], ["M5", 71.232, 39.08], ["M5", 71.232, 56.36], ["M5", 71.232, 73.64],
  ["M5", 73.932, 4.52], ["M5", 73.932, 21.8], ["M5", 73.932, 39.08], ["M5", 73.932, 56.36], ["M5", 73.932, 73.64],
  ["M5", 76.632, 4.52], ["M5", 76.632, 21.8], ["M5", 76.632, 39.08], ["M5", 76.632, 56.36], ["M5", 76.632, 73.64],
  ["M5", 79.332, 4.52], ["M5", 79.332, 21.8], ["M5", 79.332, 39.08], ["M5", 79.332, 56.36], ["M5", 79.332, 73.64],
  ["M5", 82.032, 4.52], ["M5", 82.032, 21.8], ["M5", 82.032, 39.08], ["M5", 82.032, 56.36], ["M5", 82.032, 73.64],
  ["M5", 84.732, 4.52], ["M5", 84.732, 21.8], ["M5", 84.732, 39.08], ["M5", 84.732, 56.36], ["M5", 84.732, 73.64],
  ["M5", 87.432, 4.52], ["M5", 87.432, 21.8], ["M5", 87.432, 39.08], ["M5", 87.432, 56.36], ["M5", 87.432, 73.64],
]
VSS = [
  ["M5", 0.84, 2.52], ["M5", 0.84, 19.8], ["M5", 0.84, 37.08], ["M5", 0.84, 54.36], ["M5", 0.84, 71.64],
  ["M5", 3.54, 2.52], ["M5", 3.54, 19.8], ["M5", 3.54, 37.08], ["M5", 3.54, 54.36], ["M5", 3.54, 71.64],
  ["M5", 6.24, 2.52], ["M5", 6.24, 19.8], ["M5", 6.24, 37.08], ["M5", 6.24, 54.36], ["M5", 6.24, 71.64],
  ["M5", 8.94, 2.52], ["M5", 8.94, 19.8], ["M5", 8.94, 37.08], ["M5", 8.94, 54.36], ["M5", 8.94, 71.64],
  ["M5", 11.64, 2.52], ["M5", 11.64, 19.8], ["M5", 11.64, 37.08], ["M5", 11.64, 54.36], ["M5", 11.64, 71.64],
  ["M5", 14.34, 2.52], ["M5", 14.34, 19.8], ["M5", 14.34, 37.08], ["M5", 14.34, 54.36], ["M5", 14.34, 71.64],
  ["M5", 17.04, 2.52], ["M5", 17.04, 19.8], ["M5", 17.04, 37.08], ["M5", 17.04, 54.36], ["M5", 17.04, 71.64],
  ["M5", 19.74, 2.52], ["M5", 19.74, 19.8], ["M5", 19.74, 37.08], ["M5", 19.74, 54.36], ["M5", 19.74, 71.64],
  ["M5", 22.44, 2.52], ["M5", 22.44, 19.8], ["M5", 22.44, 37.08], ["M5", 22.44, 54.36], ["M5", 22.44, 71.64],
  ["M5", 25.14, 2.52], ["M5", 25.14, 19.8], ["M5", 25.14, 37.08], ["M5", 25.14, 54.36], ["M5", 25.14, 71.64],
  ["M5", 27.84, 2.52], ["M5", 27.84, 19.8], ["M5", 27.84, 37.08], ["M5", 27.84, 54.36], ["M5", 27.84, 71.64],
  ["M5", 30.54, 2.52], ["M5", 30.54, 19.8], ["M5", 30.54, 37.08], ["M5", 30.54, 54.36], ["M5", 30.54, 71.64],
  ["M5", 33.24, 2.52], ["M5", 33.24, 19.8], ["M5", 33.24, 37.08], ["M5", 33.24, 54.36], ["M5", 33.24, 71.64],
  ["M5", 35.94, 2.52], ["M5", 35.94, 19.8], ["M5", 35.94, 37.08], ["M5", 35.94, 54.36], ["M5", 35.94, 71.64],
  ["M5", 38.64, 2.52], ["M5", 38.64, 19.8], ["M5", 38.64, 37.08], ["M5", 38.64, 54.36], ["M5", 38.64, 71.64],
  ["M5", 41.34, 2.52], ["M5", 41.34, 19.8], ["M5", 41.34, 37.08], ["M5", 41.34, 54.36], ["M5", 41.34, 71.64],
  ["M5", 44.04, 2.52], ["M5", 44.04, 19.8], ["M5", 44.04, 37.08], ["M5", 44.04, 54.36], ["M5", 44.04, 71.64],
  ["M5", 46.74, 2.52], ["M5", 46.74, 19.8], ["M5", 46.74, 37.08], ["M5", 46.74, 54.36], ["M5", 46.74, 71.64],
  ["M5", 49.44, 2.52], ["M5", 49.44, 19.8], ["M5", 49.44, 37.08], ["M5", 49.44, 54.36], ["M5", 49.44, 71.64],
  ["M5", 52.14, 2.52], ["M5", 52.14, 19.8], ["M5", 52.14, 37.08], ["M5", 52.14, 54.36], ["M5", 52.14, 71.64],
  ["M5", 54.84, 2.52], ["M5", 54.84, 19.8], ["M5", 54.84, 37.08], ["M5", 54.84, 54.36], ["M5", 54.84, 71.64],
  ["M5", 57.54, 2.52], ["M5", 57.54, 19.8], ["M5", 57.54, 37.08], ["M5", 57.54, 54.36], ["M5", 57.54, 71.64],
  ["M5", 60.24, 2.52], ["M5", 60.24, 19.8], ["M5", 60.24, 37.08], ["M5", 60.24, 54.36], ["M5", 60.24, 71.64],
  ["M5", 62.94, 2.52], ["M5", 62.94, 19.8], ["M5", 62.94, 37.08], ["M5", 62.94, 54.36], ["M5", 62.94, 71.64],
  ["M5", 65.64, 2.52], ["M5", 65.64, 19.8], ["M5", 65.64, 37.08], ["M5", 65.64, 54.36], ["M5", 65.64, 71.64],
  ["M5", 68.34, 2.52], ["M5", 68.34, 19.8], ["M5", 68.34, 37.08], ["M5", 68.34, 54.36], ["M5", 68.34, 71.64],
  ["M5", 71.04, 2.52], ["M5", 71.04, 19.8], ["M5", 71.04, 37.08], ["M5", 71.04, 54.36], ["M5", 71.04, 71.64],
  ["M5", 73.74, 2.52], ["M5", 73.74, 19.8], ["M5", 73.74, 37.08], ["M5", 73.74, 54.36], ["M5", 73.74, 71.64],
  ["M5", 76.44, 2.52], ["M5", 76.44, 19.8], ["M5", 76.44, 37.08], ["M5", 76.44, 54.36], ["M5", 76.44, 71.64],
  ["M5", 79.14, 2.52], ["M5", 79.14, 19.8], ["M5", 79.14, 37.08], ["M5", 79.14, 54.36], ["M5", 79.14, 71.64],
  ["M5", 81.84, 2.52], ["M5", 81.84, 19.8], ["M5", 81.84, 37.08], ["M5", 81.84, 54.36], ["M5", 81.84, 71.64],
  ["M5", 84.54, 2.52], ["M5", 84.54, 19.8], ["M5", 84.54, 37.08], ["M5", 84.54, 54.36], ["M5", 84.54, 71.64],
  ["M5", 87.24, 2.52], ["M5", 87.24, 19.8], ["M5", 87.24, 37.08], ["M5", 87.24, 54.36], ["M5", 87.24, 71.64],
]
