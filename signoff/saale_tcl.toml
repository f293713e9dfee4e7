include = "signoff/saale_tcl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/saale_tcl/results/asap7/saale_tcl/base/1_2_yosys.v"
odb = "build/saale_tcl/results/asap7/saale_tcl/final/6_final.odb"
gds = "build/saale_tcl/results/asap7/saale_tcl/final/6_final.gds"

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

# In function mode the scan inputs carry no timed data: their setup is false
# in the function SDC, and with scan_en at 0 they reach only SI pins of flops
# whose SE follows scan_en (scripts/check_scan.py --structure, on both
# netlists). The shift mode times them as synchronous inputs.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "scan inputs, static in function mode with scan_en at 0; into the tiles' scan inputs, which reach only SI pins behind scan_en"

# The register handshake between the AXI clock and the core clock
# (Saale-TCL specification, Configuration and bridge)
[[crossing]]
scheme = "synchroniser"
from = ["u_axi.req", "u_bridge.ack", "u_bridge.core_ready"]
reason = "request, answer and core-ready levels of the four-phase handshake, each into its own two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_axi.axi_ready"]
reason = "the AXI side's out-of-reset level, which the core side takes through its own two-flop synchroniser before it serves a request"

[[crossing]]
scheme = "qualified"
from = ["u_axi.req_write", "u_axi.req_wdata", "u_axi.req_full_strobe", "u_axi.req_addr"]
to = ["u_bridge.op_write", "u_bridge.op_wdata", "u_bridge.op_full_strobe", "u_bridge.op_addr"]
reason = "request fields held while the request is high, captured by the core only on a take, which follows from the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ack_rdata", "u_bridge.ack_error"]
to = ["u_axi.s_axi_rdata", "u_axi.s_axi_bresp", "u_axi.s_axi_rresp"]
reason = "answer fields held while the answer is high, captured by the AXI side only once the synchronised answer is seen"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) that the flow's scan stitching puts where a chain passes from one clock branch to the next"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers only OKAY (00) and SLVERR (10), so the low bit of each response is always 0 (Saale-TCL interface, Registers)"

# Supply bumps. The chip's bump plan is not yet drawn, so the block is fed as
# from an assumed array over it: bumps of 16 um, each rail's 50 um apart in y
# in two columns, VDD and VSS rows 25 um apart, up the whole 745.2 um of the
# die. A bump lands on the one M9 strap of its net under it, with three points
# along the strap.
[power]
sources.VDD = [
  ["M9", 28.08, 14.00], ["M9", 28.08, 20.00], ["M9", 28.08, 26.00], ["M9", 88.08, 14.00], ["M9", 88.08, 20.00], ["M9", 88.08, 26.00],
  ["M9", 28.08, 64.00], ["M9", 28.08, 70.00], ["M9", 28.08, 76.00], ["M9", 88.08, 64.00], ["M9", 88.08, 70.00], ["M9", 88.08, 76.00],
  ["M9", 28.08, 114.00], ["M9", 28.08, 120.00], ["M9", 28.08, 126.00], ["M9", 88.08, 114.00], ["M9", 88.08, 120.00], ["M9", 88.08, 126.00],
  ["M9", 28.08, 164.00], ["M9", 28.08, 170.00], ["M9", 28.08, 176.00], ["M9", 88.08, 164.00], ["M9", 88.08, 170.00], ["M9", 88.08, 176.00],
  ["M9", 28.08, 214.00], ["M9", 28.08, 220.00], ["M9", 28.08, 226.00], ["M9", 88.08, 214.00], ["M9", 88.08, 220.00], ["M9", 88.08, 226.00],
  ["M9", 28.08, 264.00], ["M9", 28.08, 270.00], ["M9", 28.08, 276.00], ["M9", 88.08, 264.00], ["M9", 88.08, 270.00], ["M9", 88.08, 276.00],
  ["M9", 28.08, 314.00], ["M9", 28.08, 320.00], ["M9", 28.08, 326.00], ["M9", 88.08, 314.00], ["M9", 88.08, 320.00], ["M9", 88.08, 326.00],
  ["M9", 28.08, 364.00], ["M9", 28.08, 370.00], ["M9", 28.08, 376.00], ["M9", 88.08, 364.00], ["M9", 88.08, 370.00], ["M9", 88.08, 376.00],
  ["M9", 28.08, 414.00], ["M9", 28.08, 420.00], ["M9", 28.08, 426.00], ["M9", 88.08, 414.00], ["M9", 88.08, 420.00], ["M9", 88.08, 426.00],
  ["M9", 28.08, 464.00], ["M9", 28.08, 470.00], ["M9", 28.08, 476.00], ["M9", 88.08, 464.00], ["M9", 88.08, 470.00], ["M9", 88.08, 476.00],
  ["M9", 28.08, 514.00], ["M9", 28.08, 520.00], ["M9", 28.08, 526.00], ["M9", 88.08, 514.00], ["M9", 88.08, 520.00], ["M9", 88.08, 526.00],
  ["M9", 28.08, 564.00], ["M9", 28.08, 570.00], ["M9", 28.08, 576.00], ["M9", 88.08, 564.00], ["M9", 88.08, 570.00], ["M9", 88.08, 576.00],
  ["M9", 28.08, 614.00], ["M9", 28.08, 620.00], ["M9", 28.08, 626.00], ["M9", 88.08, 614.00], ["M9", 88.08, 620.00], ["M9", 88.08, 626.00],
  ["M9", 28.08, 664.00], ["M9", 28.08, 670.00], ["M9", 28.08, 676.00], ["M9", 88.08, 664.00], ["M9", 88.08, 670.00], ["M9", 88.08, 676.00],
  ["M9", 28.08, 714.00], ["M9", 28.08, 720.00], ["M9", 28.08, 726.00], ["M9", 88.08, 714.00], ["M9", 88.08, 720.00], ["M9", 88.08, 726.00],
]
sources.VSS = [
  ["M9", 46.08, 39.00], ["M9", 46.08, 45.00], ["M9", 46.08, 51.00], ["M9", 106.08, 39.00], ["M9", 106.08, 45.00], ["M9", 106.08, 51.00],
  ["M9", 46.08, 89.00], ["M9", 46.08, 95.00], ["M9", 46.08, 101.00], ["M9", 106.08, 89.00], ["M9", 106.08, 95.00], ["M9", 106.08, 101.00],
  ["M9", 46.08, 139.00], ["M9", 46.08, 145.00], ["M9", 46.08, 151.00], ["M9", 106.08, 139.00], ["M9", 106.08, 145.00], ["M9", 106.08, 151.00],
  ["M9", 46.08, 189.00], ["M9", 46.08, 195.00], ["M9", 46.08, 201.00], ["M9", 106.08, 189.00], ["M9", 106.08, 195.00], ["M9", 106.08, 201.00],
  ["M9", 46.08, 239.00], ["M9", 46.08, 245.00], ["M9", 46.08, 251.00], ["M9", 106.08, 239.00], ["M9", 106.08, 245.00], ["M9", 106.08, 251.00],
  ["M9", 46.08, 289.00], ["M9", 46.08, 295.00], ["M9", 46.08, 301.00], ["M9", 106.08, 289.00], ["M9", 106.08, 295.00], ["M9", 106.08, 301.00],
  ["M9", 46.08, 339.00], ["M9", 46.08, 345.00], ["M9", 46.08, 351.00], ["M9", 106.08, 339.00], ["M9", 106.08, 345.00], ["M9", 106.08, 351.00],
  ["M9", 46.08, 389.00], ["M9", 46.08, 395.00], ["M9", 46.08, 401.00], ["M9", 106.08, 389.00], ["M9", 106.08, 395.00], ["M9", 106.08, 401.00],
  ["M9", 46.08, 439.00], ["M9", 46.08, 445.00], ["M9", 46.08, 451.00], ["M9", 106.08, 439.00], ["M9", 106.08, 445.00], ["M9", 106.08, 451.00],
  ["M9", 46.08, 489.00], ["M9", 46.08, 495.00], ["M9", 46.08, 501.00], ["M9", 106.08, 489.00], ["M9", 106.08, 495.00], ["M9", 106.08, 501.00],
  ["M9", 46.08, 539.00], ["M9", 46.08, 545.00], ["M9", 46.08, 551.00], ["M9", 106.08, 539.00], ["M9", 106.08, 545.00], ["M9", 106.08, 551.00],
  ["M9", 46.08, 589.00], ["M9", 46.08, 595.00], ["M9", 46.08, 601.00], ["M9", 106.08, 589.00], ["M9", 106.08, 595.00], ["M9", 106.08, 601.00],
  ["M9", 46.08, 639.00], ["M9", 46.08, 645.00], ["M9", 46.08, 651.00], ["M9", 106.08, 639.00], ["M9", 106.08, 645.00], ["M9", 106.08, 651.00],
  ["M9", 46.08, 689.00], ["M9", 46.08, 695.00], ["M9", 46.08, 701.00], ["M9", 106.08, 689.00], ["M9", 106.08, 695.00], ["M9", 106.08, 701.00],
]
