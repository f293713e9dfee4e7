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
# from an assumed array over it, which chip integration must meet: bumps of
# 16 um, each rail's 50 um apart in y, VDD and VSS rows 25 um apart, from the
# south edge up to the north edge of the 843.48 um die, in three column pairs
# (two over the tiles and the strip, one over the SRAM column). A bump lands
# on the M9 strap of its net under it, with three points along the strap.
# The points are written by scripts/bump_array.py from the floorplan's grid.
[power]
sources.VDD = [
  ["M9", 28.080, 14.00],
  ["M9", 28.080, 20.00],
  ["M9", 28.080, 26.00],
  ["M9", 88.080, 14.00],
  ["M9", 88.080, 20.00],
  ["M9", 88.080, 26.00],
  ["M9", 148.080, 14.00],
  ["M9", 148.080, 20.00],
  ["M9", 148.080, 26.00],
  ["M9", 28.080, 64.00],
  ["M9", 28.080, 70.00],
  ["M9", 28.080, 76.00],
  ["M9", 88.080, 64.00],
  ["M9", 88.080, 70.00],
  ["M9", 88.080, 76.00],
  ["M9", 148.080, 64.00],
  ["M9", 148.080, 70.00],
  ["M9", 148.080, 76.00],
  ["M9", 28.080, 114.00],
  ["M9", 28.080, 120.00],
  ["M9", 28.080, 126.00],
  ["M9", 88.080, 114.00],
  ["M9", 88.080, 120.00],
  ["M9", 88.080, 126.00],
  ["M9", 148.080, 114.00],
  ["M9", 148.080, 120.00],
  ["M9", 148.080, 126.00],
  ["M9", 28.080, 164.00],
  ["M9", 28.080, 170.00],
  ["M9", 28.080, 176.00],
  ["M9", 88.080, 164.00],
  ["M9", 88.080, 170.00],
  ["M9", 88.080, 176.00],
  ["M9", 148.080, 164.00],
  ["M9", 148.080, 170.00],
  ["M9", 148.080, 176.00],
  ["M9", 28.080, 214.00],
  ["M9", 28.080, 220.00],
  ["M9", 28.080, 226.00],
  ["M9", 88.080, 214.00],
  ["M9", 88.080, 220.00],
  ["M9", 88.080, 226.00],
  ["M9", 148.080, 214.00],
  ["M9", 148.080, 220.00],
  ["M9", 148.080, 226.00],
  ["M9", 28.080, 264.00],
  ["M9", 28.080, 270.00],
  ["M9", 28.080, 276.00],
  ["M9", 88.080, 264.00],
  ["M9", 88.080, 270.00],
  ["M9", 88.080, 276.00],
  ["M9", 148.080, 264.00],
  ["M9", 148.080, 270.00],
  ["M9", 148.080, 276.00],
  ["M9", 28.080, 314.00],
  ["M9", 28.080, 320.00],
  ["M9", 28.080, 326.00],
  ["M9", 88.080, 314.00],
  ["M9", 88.080, 320.00],
  ["M9", 88.080, 326.00],
  ["M9", 148.080, 314.00],
  ["M9", 148.080, 320.00],
  ["M9", 148.080, 326.00],
  ["M9", 28.080, 364.00],
  ["M9", 28.080, 370.00],
  ["M9", 28.080, 376.00],
  ["M9", 88.080, 364.00],
  ["M9", 88.080, 370.00],
  ["M9", 88.080, 376.00],
  ["M9", 148.080, 364.00],
  ["M9", 148.080, 370.00],
  ["M9", 148.080, 376.00],
  ["M9", 28.080, 414.00],
  ["M9", 28.080, 420.00],
  ["M9", 28.080, 426.00],
  ["M9", 88.080, 414.00],
  ["M9", 88.080, 420.00],
  ["M9", 88.080, 426.00],
  ["M9", 148.080, 414.00],
  ["M9", 148.080, 420.00],
  ["M9", 148.080, 426.00],
  ["M9", 28.080, 464.00],
  ["M9", 28.080, 470.00],
  ["M9", 28.080, 476.00],
  ["M9", 88.080, 464.00],
  ["M9", 88.080, 470.00],
  ["M9", 88.080, 476.00],
  ["M9", 148.080, 464.00],
  ["M9", 148.080, 470.00],
  ["M9", 148.080, 476.00],
  ["M9", 28.080, 514.00],
  ["M9", 28.080, 520.00],
  ["M9", 28.080, 526.00],
  ["M9", 88.080, 514.00],
  ["M9", 88.080, 520.00],
  ["M9", 88.080, 526.00],
  ["M9", 148.080, 514.00],
  ["M9", 148.080, 520.00],
  ["M9", 148.080, 526.00],
  ["M9", 28.080, 564.00],
  ["M9", 28.080, 570.00],
  ["M9", 28.080, 576.00],
  ["M9", 88.080, 564.00],
  ["M9", 88.080, 570.00],
  ["M9", 88.080, 576.00],
  ["M9", 148.080, 564.00],
  ["M9", 148.080, 570.00],
  ["M9", 148.080, 576.00],
  ["M9", 28.080, 614.00],
  ["M9", 28.080, 620.00],
  ["M9", 28.080, 626.00],
  ["M9", 88.080, 614.00],
  ["M9", 88.080, 620.00],
  ["M9", 88.080, 626.00],
  ["M9", 148.080, 614.00],
  ["M9", 148.080, 620.00],
  ["M9", 148.080, 626.00],
  ["M9", 28.080, 664.00],
  ["M9", 28.080, 670.00],
  ["M9", 28.080, 676.00],
  ["M9", 88.080, 664.00],
  ["M9", 88.080, 670.00],
  ["M9", 88.080, 676.00],
  ["M9", 148.080, 664.00],
  ["M9", 148.080, 670.00],
  ["M9", 148.080, 676.00],
  ["M9", 28.080, 714.00],
  ["M9", 28.080, 720.00],
  ["M9", 28.080, 726.00],
  ["M9", 88.080, 714.00],
  ["M9", 88.080, 720.00],
  ["M9", 88.080, 726.00],
  ["M9", 148.080, 714.00],
  ["M9", 148.080, 720.00],
  ["M9", 148.080, 726.00],
  ["M9", 28.080, 764.00],
  ["M9", 28.080, 770.00],
  ["M9", 28.080, 776.00],
  ["M9", 88.080, 764.00],
  ["M9", 88.080, 770.00],
  ["M9", 88.080, 776.00],
  ["M9", 148.080, 764.00],
  ["M9", 148.080, 770.00],
  ["M9", 148.080, 776.00],
  ["M9", 28.080, 814.00],
  ["M9", 28.080, 820.00],
  ["M9", 28.080, 826.00],
  ["M9", 88.080, 814.00],
  ["M9", 88.080, 820.00],
  ["M9", 88.080, 826.00],
  ["M9", 148.080, 814.00],
  ["M9", 148.080, 820.00],
  ["M9", 148.080, 826.00],
]
sources.VSS = [
  ["M9", 46.080, 39.00],
  ["M9", 46.080, 45.00],
  ["M9", 46.080, 51.00],
  ["M9", 106.080, 39.00],
  ["M9", 106.080, 45.00],
  ["M9", 106.080, 51.00],
  ["M9", 146.080, 39.00],
  ["M9", 146.080, 45.00],
  ["M9", 146.080, 51.00],
  ["M9", 46.080, 89.00],
  ["M9", 46.080, 95.00],
  ["M9", 46.080, 101.00],
  ["M9", 106.080, 89.00],
  ["M9", 106.080, 95.00],
  ["M9", 106.080, 101.00],
  ["M9", 146.080, 89.00],
  ["M9", 146.080, 95.00],
  ["M9", 146.080, 101.00],
  ["M9", 46.080, 139.00],
  ["M9", 46.080, 145.00],
  ["M9", 46.080, 151.00],
  ["M9", 106.080, 139.00],
  ["M9", 106.080, 145.00],
  ["M9", 106.080, 151.00],
  ["M9", 146.080, 139.00],
  ["M9", 146.080, 145.00],
  ["M9", 146.080, 151.00],
  ["M9", 46.080, 189.00],
  ["M9", 46.080, 195.00],
  ["M9", 46.080, 201.00],
  ["M9", 106.080, 189.00],
  ["M9", 106.080, 195.00],
  ["M9", 106.080, 201.00],
  ["M9", 146.080, 189.00],
  ["M9", 146.080, 195.00],
  ["M9", 146.080, 201.00],
  ["M9", 46.080, 239.00],
  ["M9", 46.080, 245.00],
  ["M9", 46.080, 251.00],
  ["M9", 106.080, 239.00],
  ["M9", 106.080, 245.00],
  ["M9", 106.080, 251.00],
  ["M9", 146.080, 239.00],
  ["M9", 146.080, 245.00],
  ["M9", 146.080, 251.00],
  ["M9", 46.080, 289.00],
  ["M9", 46.080, 295.00],
  ["M9", 46.080, 301.00],
  ["M9", 106.080, 289.00],
  ["M9", 106.080, 295.00],
  ["M9", 106.080, 301.00],
  ["M9", 146.080, 289.00],
  ["M9", 146.080, 295.00],
  ["M9", 146.080, 301.00],
  ["M9", 46.080, 339.00],
  ["M9", 46.080, 345.00],
  ["M9", 46.080, 351.00],
  ["M9", 106.080, 339.00],
  ["M9", 106.080, 345.00],
  ["M9", 106.080, 351.00],
  ["M9", 146.080, 339.00],
  ["M9", 146.080, 345.00],
  ["M9", 146.080, 351.00],
  ["M9", 46.080, 389.00],
  ["M9", 46.080, 395.00],
  ["M9", 46.080, 401.00],
  ["M9", 106.080, 389.00],
  ["M9", 106.080, 395.00],
  ["M9", 106.080, 401.00],
  ["M9", 146.080, 389.00],
  ["M9", 146.080, 395.00],
  ["M9", 146.080, 401.00],
  ["M9", 46.080, 439.00],
  ["M9", 46.080, 445.00],
  ["M9", 46.080, 451.00],
  ["M9", 106.080, 439.00],
  ["M9", 106.080, 445.00],
  ["M9", 106.080, 451.00],
  ["M9", 146.080, 439.00],
  ["M9", 146.080, 445.00],
  ["M9", 146.080, 451.00],
  ["M9", 46.080, 489.00],
  ["M9", 46.080, 495.00],
  ["M9", 46.080, 501.00],
  ["M9", 106.080, 489.00],
  ["M9", 106.080, 495.00],
  ["M9", 106.080, 501.00],
  ["M9", 146.080, 489.00],
  ["M9", 146.080, 495.00],
  ["M9", 146.080, 501.00],
  ["M9", 46.080, 539.00],
  ["M9", 46.080, 545.00],
  ["M9", 46.080, 551.00],
  ["M9", 106.080, 539.00],
  ["M9", 106.080, 545.00],
  ["M9", 106.080, 551.00],
  ["M9", 146.080, 539.00],
  ["M9", 146.080, 545.00],
  ["M9", 146.080, 551.00],
  ["M9", 46.080, 589.00],
  ["M9", 46.080, 595.00],
  ["M9", 46.080, 601.00],
  ["M9", 106.080, 589.00],
  ["M9", 106.080, 595.00],
  ["M9", 106.080, 601.00],
  ["M9", 146.080, 589.00],
  ["M9", 146.080, 595.00],
  ["M9", 146.080, 601.00],
  ["M9", 46.080, 639.00],
  ["M9", 46.080, 645.00],
  ["M9", 46.080, 651.00],
  ["M9", 106.080, 639.00],
  ["M9", 106.080, 645.00],
  ["M9", 106.080, 651.00],
  ["M9", 146.080, 639.00],
  ["M9", 146.080, 645.00],
  ["M9", 146.080, 651.00],
  ["M9", 46.080, 689.00],
  ["M9", 46.080, 695.00],
  ["M9", 46.080, 701.00],
  ["M9", 106.080, 689.00],
  ["M9", 106.080, 695.00],
  ["M9", 106.080, 701.00],
  ["M9", 146.080, 689.00],
  ["M9", 146.080, 695.00],
  ["M9", 146.080, 701.00],
  ["M9", 46.080, 739.00],
  ["M9", 46.080, 745.00],
  ["M9", 46.080, 751.00],
  ["M9", 106.080, 739.00],
  ["M9", 106.080, 745.00],
  ["M9", 106.080, 751.00],
  ["M9", 146.080, 739.00],
  ["M9", 146.080, 745.00],
  ["M9", 146.080, 751.00],
  ["M9", 46.080, 789.00],
  ["M9", 46.080, 795.00],
  ["M9", 46.080, 801.00],
  ["M9", 106.080, 789.00],
  ["M9", 106.080, 795.00],
  ["M9", 106.080, 801.00],
  ["M9", 146.080, 789.00],
  ["M9", 146.080, 795.00],
  ["M9", 146.080, 801.00],
]
