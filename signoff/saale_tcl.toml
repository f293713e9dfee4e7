include = "signoff/saale_tcl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/saale_tcl/results/asap7/saale_tcl/base/1_2_yosys.v"
odb = "build/saale_tcl/results/asap7/saale_tcl/base/6_final.odb"
gds = "build/saale_tcl/results/asap7/saale_tcl/base/6_final.gds"

# Scan ports, in both modes, and the function budgets again for the shift mode
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "win_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "trk_in*"
modes = ["shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "trk_out*"
modes = ["shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

[[mode]]
name = "func"
sdc = ["constraints/saale_tcl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saale_tcl.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "saale_tile"
lef = "build/saale_tile/saale_tile.lef"
gds = "build/saale_tile/results/asap7/saale_tile/base/6_final.gds"
lib = { slow = "build/saale_tile/saale_tile_slow.lib", fast = "build/saale_tile/saale_tile_fast.lib", typical = "build/saale_tile/saale_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside reset pins, each into its own two-flop synchroniser"
