include = "signoff/saale_tile.limits.toml"
design = "designs/saale_tile.json"

[files]
synth = "build/saale_tile/results/asap7/saale_tile/base/1_2_yosys.v"
odb = "build/saale_tile/results/asap7/saale_tile/base/6_final.odb"
gds = "build/saale_tile/results/asap7/saale_tile/base/6_final.gds"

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
