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
