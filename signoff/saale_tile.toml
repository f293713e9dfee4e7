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
# VDD straps stand at x = 1.032 + 5.4 k um, VSS at 0.840 + 5.4 k, for k = 0 to 16.
[power.sources]
VDD = [
  ["M5", 1.032, 6.5], ["M5", 1.032, 26.5], ["M5", 1.032, 46.5], ["M5", 1.032, 66.5],
  ["M5", 6.432, 6.5], ["M5", 6.432, 26.5], ["M5", 6.432, 46.5], ["M5", 6.432, 66.5],
  ["M5", 11.832, 6.5], ["M5", 11.832, 26.5], ["M5", 11.832, 46.5], ["M5", 11.832, 66.5],
  ["M5", 17.232, 6.5], ["M5", 17.232, 26.5], ["M5", 17.232, 46.5], ["M5", 17.232, 66.5],
  ["M5", 22.632, 6.5], ["M5", 22.632, 26.5], ["M5", 22.632, 46.5], ["M5", 22.632, 66.5],
  ["M5", 28.032, 6.5], ["M5", 28.032, 26.5], ["M5", 28.032, 46.5], ["M5", 28.032, 66.5],
  ["M5", 33.432, 6.5], ["M5", 33.432, 26.5], ["M5", 33.432, 46.5], ["M5", 33.432, 66.5],
  ["M5", 38.832, 6.5], ["M5", 38.832, 26.5], ["M5", 38.832, 46.5], ["M5", 38.832, 66.5],
  ["M5", 44.232, 6.5], ["M5", 44.232, 26.5], ["M5", 44.232, 46.5], ["M5", 44.232, 66.5],
  ["M5", 49.632, 6.5], ["M5", 49.632, 26.5], ["M5", 49.632, 46.5], ["M5", 49.632, 66.5],
  ["M5", 55.032, 6.5], ["M5", 55.032, 26.5], ["M5", 55.032, 46.5], ["M5", 55.032, 66.5],
  ["M5", 60.432, 6.5], ["M5", 60.432, 26.5], ["M5", 60.432, 46.5], ["M5", 60.432, 66.5],
  ["M5", 65.832, 6.5], ["M5", 65.832, 26.5], ["M5", 65.832, 46.5], ["M5", 65.832, 66.5],
  ["M5", 71.232, 6.5], ["M5", 71.232, 26.5], ["M5", 71.232, 46.5], ["M5", 71.232, 66.5],
  ["M5", 76.632, 6.5], ["M5", 76.632, 26.5], ["M5", 76.632, 46.5], ["M5", 76.632, 66.5],
  ["M5", 82.032, 6.5], ["M5", 82.032, 26.5], ["M5", 82.032, 46.5], ["M5", 82.032, 66.5],
  ["M5", 87.432, 6.5], ["M5", 87.432, 26.5], ["M5", 87.432, 46.5], ["M5", 87.432, 66.5],
]
VSS = [
  ["M5", 0.84, 6.5], ["M5", 0.84, 26.5], ["M5", 0.84, 46.5], ["M5", 0.84, 66.5],
  ["M5", 6.24, 6.5], ["M5", 6.24, 26.5], ["M5", 6.24, 46.5], ["M5", 6.24, 66.5],
  ["M5", 11.64, 6.5], ["M5", 11.64, 26.5], ["M5", 11.64, 46.5], ["M5", 11.64, 66.5],
  ["M5", 17.04, 6.5], ["M5", 17.04, 26.5], ["M5", 17.04, 46.5], ["M5", 17.04, 66.5],
  ["M5", 22.44, 6.5], ["M5", 22.44, 26.5], ["M5", 22.44, 46.5], ["M5", 22.44, 66.5],
  ["M5", 27.84, 6.5], ["M5", 27.84, 26.5], ["M5", 27.84, 46.5], ["M5", 27.84, 66.5],
  ["M5", 33.24, 6.5], ["M5", 33.24, 26.5], ["M5", 33.24, 46.5], ["M5", 33.24, 66.5],
  ["M5", 38.64, 6.5], ["M5", 38.64, 26.5], ["M5", 38.64, 46.5], ["M5", 38.64, 66.5],
  ["M5", 44.04, 6.5], ["M5", 44.04, 26.5], ["M5", 44.04, 46.5], ["M5", 44.04, 66.5],
  ["M5", 49.44, 6.5], ["M5", 49.44, 26.5], ["M5", 49.44, 46.5], ["M5", 49.44, 66.5],
  ["M5", 54.84, 6.5], ["M5", 54.84, 26.5], ["M5", 54.84, 46.5], ["M5", 54.84, 66.5],
  ["M5", 60.24, 6.5], ["M5", 60.24, 26.5], ["M5", 60.24, 46.5], ["M5", 60.24, 66.5],
  ["M5", 65.64, 6.5], ["M5", 65.64, 26.5], ["M5", 65.64, 46.5], ["M5", 65.64, 66.5],
  ["M5", 71.04, 6.5], ["M5", 71.04, 26.5], ["M5", 71.04, 46.5], ["M5", 71.04, 66.5],
  ["M5", 76.44, 6.5], ["M5", 76.44, 26.5], ["M5", 76.44, 46.5], ["M5", 76.44, 66.5],
  ["M5", 81.84, 6.5], ["M5", 81.84, 26.5], ["M5", 81.84, 46.5], ["M5", 81.84, 66.5],
  ["M5", 87.24, 6.5], ["M5", 87.24, 26.5], ["M5", 87.24, 46.5], ["M5", 87.24, 66.5],
]
