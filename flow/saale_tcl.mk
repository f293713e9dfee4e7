export PLATFORM         = asap7
export DESIGN_NAME      = saale_tcl
export DESIGN_NICKNAME  = saale_tcl

# SYNTHESIS
# The Makefile passes the RTL of the last commit, checked out under build/, so
# that edits in the working tree never reach the block's netlist.
SAALE_RTL ?= $(PROJECT_ROOT)/rtl
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(SAALE_RTL)/, \
  saale_pkg.sv saale_clock_gate.sv saale_sync.sv saale_pipe.sv saale_reset.sv \
  saale_axi_slave.sv saale_bridge_core.sv saale_regs.sv saale_select.sv \
  saale_record_store.sv saale_tpl_ram.sv saale_fetch.sv saale_window.sv \
  saale_collect.sv saale_tcl.sv)

# The tile is a black box, but its RTL must still elaborate.
export VERILOG_FILES += $(addprefix $(SAALE_RTL)/, \
  saale_win_ram.sv saale_tile_window.sv saale_tile_template.sv \
  saale_tile_sequencer.sv saale_tile_fit.sv saale_tile_result.sv saale_tile.sv)
export SYNTH_BLACKBOXES = saale_tile
export SDC_FILE = $(PROJECT_ROOT)/constraints/saale_tcl.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
# Registers keep their RTL identity and encoding, so that the sign-off's
# comparison with the RTL can pair them. With the stock passes 13 reset
# leaves, 95 relay, close and selection bits and s_axi_wready were merged
# into other copies, and the AXI and bridge state machines were recoded
# (block-route-6, 246 RTL registers unpaired).
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep_registers.tcl

# The tile's views come from its placed database, one corner a session.
TILE_VIEWS = $(PROJECT_ROOT)/build/saale_tile
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(wildcard $(TILE_VIEWS)/saale_tile.lef)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(wildcard $(TILE_VIEWS)/saale_tile_slow.lib)
export GDS_ALLOW_EMPTY = fake.*

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(wildcard $(TILE_VIEWS)/saale_tile_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(wildcard $(TILE_VIEWS)/saale_tile_fast.lib)
# The typical corner is not timed by the flow; the block's typical views and
# their model check read these (the check's layout session had no typical
# cell views without them, own-checks-7).
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(wildcard $(TILE_VIEWS)/saale_tile_typical.lib)

# FLOORPLAN
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/top_pins.tcl

# The outline follows from the starting utilization of 52%, counted as the
# floorplan tool counts it: every instance, tiles and SRAMs included, over
# the core. The frozen areas (17,781 um2 of the block's own cells and SRAMs,
# eight tiles of 6,886.43 um2) need 140,139 um2 of core, so at 5:1 with the
# 1.08 um inset the die is 168.696 x 843.48 um (3,124 sites by 3,124 rows,
# 52.0%). The tiles keep the heights that they had in the 745.2 um block.
# They stand on a 2.16 um grid, the least common multiple of the row height
# and the M4 and M5 pitch, since place_macro moves a macro onto the pin grid
# and would otherwise leave the tiles off the rows and unevenly spaced. The
# seven channels (8.64 um) hold the window rows' check registers. The extra
# width goes to the strip between the tiles and the SRAMs (44.3 um), and the
# extra height to the north strip (108.0 um), whose bottom rows hold the
# window's input and middle registers beside tile 0. The south strip
# (50.76 um) holds the track bus pins, which need 16.4 um of M6 edge, the
# bus registers, selection, the result queues, the registers and the AXI
# slave.
export DIE_AREA  = 0 0 168.696 843.48
export CORE_AREA = 1.08 1.08 167.616 842.4
export TOP_NORTH_STRIP = 108.0
export TOP_CHANNEL = 8.64

export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/top_macros.tcl
# The global router's cell in this kit, as its congestion reports give it
export SAALE_GCELL = 0.57
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/top_pdn.tcl

# PLACEMENT
# The block's cells fill 38% of the area outside the tiles. At the stock
# density of 0.62 the placer packed the fetch units into the strip beside
# the tiles at 55 to 60%, under the template trunks; at 0.5 it keeps them
# to 50%. At 0.45 the strip stayed at 50% and the window checks spread out
# (open_xing to bad_rows -100 ps, block-place-5).
export PLACE_DENSITY = 0.5

# Routability-driven inflation diverged on this netlist (penalty growing without
# end after 4,000 iterations), so the top places for wire length and timing.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/collect_pull.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/top_fanout_buffers.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/collect_repeaters.tcl
# Timing repair would take the fan-out buffers out again.
export SKIP_BUFFER_REMOVAL = 1
export SCAN_CHAINS = 2
export SCAN_FIRST_PORT = 16

# Repair puts buffers on long wires over the SRAM pairs, up to 85 um from the
# nearest row, and the legaliser's stock reach of 27 um left two of them
# unplaced (DPL-0036). The reach is given in um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 400}
# The flow clears its placement variables in later stages, so the hooks
# carry the reach under a name of their own.
export SAALE_DPL_ARGS = $(DETAIL_PLACEMENT_ARGS)

# PARASITICS
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/top_rc.tcl

# CLOCK TREE
# Clock buffers are LVT: with RVT ones the insertion delay misses its limit.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/top_pre_cts.tcl
# The trunk is placed by flow/top_clock_trunk.tcl, the offset east of the
# tiles and the pitch in um. Its buffers are SLVT: with LVT ones the tiles'
# latest registers stood at 595.1 ps on release-1, at the limit of 595 ps
# for flat insertion, and the block's registers, which the tree lines up
# with the tiles', up to 607.2 ps. The trunk is common to the tiles and the
# block's regions, so its threshold moves both alike and adds no skew.
export SAALE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export SAALE_TRUNK_PITCH = 120
export SAALE_TRUNK_OFFSET = 1.0
# The chain's first stage drives the wires to the region buffers that tap it,
# up to 130 um: as a BUFx4 it took 70 ps after the tile pin (block-route-13).
export SAALE_CLOCK_DELAY_CELL = BUFx12f_ASAP7_75t_L
export SAALE_CLOCK_DELAY_STAGES = 8
export SAALE_CLOCK_DELAY_TAP = 4
export SAALE_CLOCK_REGION_BUFFER = BUFx12f_ASAP7_75t_L
export SAALE_CLOCK_REGION_SINKS = 600
# and spans at most this many um (flow/top_clock_trunk.tcl): the northmost
# tile's channel and the north strip then get trees of their own.
export SAALE_CLOCK_REGION_SPAN ?= 50
# A clock gate drives at most this many registers itself. At 24, a clone in
# the south strip loaded 34 fF and its registers saw 112 ps of slew at SS on
# global routes (block-route-13), against the limit of 60 ps at TT.
export SAALE_CLOCK_GATE_SINKS ?= 12
# and spans at most this many um (flow/top_pre_cts.tcl)
export SAALE_CLOCK_GATE_SPAN ?= 24
# A leaf buffer of the tree whose registers span more than this many um is
# split after the tree (flow/top_post_cts.tcl).
export SAALE_CLOCK_LEAF_SPAN ?= 30
# The taps are chosen on placement estimates, which give every clock net M5's
# resistance. The trunk is routed on M7 at double width: after routing it was
# 41 ps faster than estimated and the regions 15 ps faster (block-route-12),
# so the regions aim this much (ps) before the tiles' registers.
export SAALE_CLOCK_TARGET_OFFSET = -20
# Region buffers on one tap of a delay chain, its own next stage counted
# (flow/top_clock_trunk.tcl, clock_stage_tap).
export SAALE_CLOCK_TAP_LOADS ?= 4
export SAALE_CTS_ARGS ?=
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/top_post_cts.tcl
export SAALE_SDC = $(PROJECT_ROOT)/constraints/saale_tcl.flow.sdc
# Every scan hop is a bare QN to SI wire, so a hop to a register clocked a
# few ps later already fails hold. With the stock tree a margin of 10 ps took
# 17,206 hold buffers and legalisation failed (DPL-0036). With the trunk the
# report found the port registers up to 11 ps short of the repair's hold
# figure (-8.1 ps at a margin of 3, with the same clock arrivals), and a
# margin of 12 ps took 7,341 buffers (block-clock-11).
export HOLD_SLACK_MARGIN = 12
# The tree stage's setup repair works on the placement estimate. On
# block-route-17 the routed paths lost 66 to 167 ps against it at the same
# wire lengths, since the extraction gives long nets among neighbours more
# capacitance than any fitted average (flow/top_rc.tcl); the fit takes the
# median of that gap and this margin part of its spread.
export SETUP_SLACK_MARGIN = 20

# GLOBAL ROUTE
# On block-place-7 the router stalled beside the set 1 SRAMs, at 9,898 and
# 9,627 tracks of overflow after 10 and 15 congestion iterations, each of
# two to three minutes. The stage stops after 15 and keeps its database
# with the overflow, so that it is judged before any detailed routing.
# The router's layer assignment put long wires on the lower layers: after
# global routing of block-route-5 the worst window wire to tile 7 took 560 ps
# on one repeater and the trunk net below the first node 323 ps (-525 ps at
# SS). The worst 10% of nets by slack are assigned layers by their
# resistance, and clock nets stay on M5 to M7 (top_grt_layers.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion \
  -critical_nets_percentage 10 -resistance_aware -verbose
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top_grt_layers.tcl
# Repair at global route went through about 800 nets a minute on this block
# (27,000 of 62,229 nets after 20 minutes in block-route-5), so it is left
# out; the tree stage has repaired timing, and the routed block is judged
# from its extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
# Slew alone is repaired on the global routes, with this margin in percent
# (flow/top_grt_repair.tcl); 0 leaves it out. At 30 on the platform's wire
# figures it repaired 553 cells on block-route-17; on the fitted figures,
# whose capacitance is about 1.23 times the platform's on long nets (flow/
# top_rc.tcl), 30 repaired 1,465 cells on block-route-18, most of them nets
# that routed within the limit before. 10 on the fitted figures asks about
# what 30 asked on the platform's. The block's global route is done again
# after this repair (Makefile, TOP_GRT_AGAIN), so the number of cells it
# changes no longer reaches the detailed router (block-route-20 routed to 0
# after 595). At 10, block-route-20's sign-off still found 104 of its 327
# pins over the limit at SS by less than 6%, 169 of them on three nets of
# 102 to 127 loads, so the margin is 20.
export SAALE_GRT_SLEW_MARGIN ?= 20
# Signal nets whose pins span more than this (um, half perimeter) are routed
# on these layers in both global routes (flow/top_global_route.tcl): the
# shortest of block-route-20's two-pin nets over the slew limit at sign-off
# spanned 127.7 um; 0 leaves them to the router's own layer assignment.
export SAALE_GRT_LONG_UM ?= 120
# Hold is repaired with the slew on the first global routes, to this margin
# (ps; flow/top_grt_repair.tcl).
export SAALE_GRT_HOLD_MARGIN_PS ?= 8
export SAALE_GRT_LONG_LAYERS ?= M4-M7

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top_pin_edge.tcl
# The first pass at 12 threads took 16 minutes and left 36,175 violations
# (block-route-6). Its fifth iteration ended with 121 violations, down from
# 231, so the router stopped after eight, and the database with what is
# left reaches fill, the GDS and the sign-off run, which lists the
# violations. Antenna repair after it would start the router again for each
# round, and the kit has no diode cell. block-route-14 reached 0 in its
# eighth iteration, but the release run's block (the same flow from a clean
# checkout) stopped there at 7 (70, 19, 12, 7, 7 in iterations 4 to 8), so
# the router may now go on to sixteen; it stops by itself at 0.
export DETAILED_ROUTE_END_ITERATION = 16
# The routed ECO (flow/top_route_eco.tcl) repairs slew and capacitance on
# the extracted wires with this margin (%) when SAALE_ECO_SLEW is 1; its new
# nets are estimated. Off: its router stopped on block-route-17.
export SAALE_ECO_SLEW ?= 0
export SAALE_ECO_SLEW_MARGIN ?= 10
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINISH
# The tile's GDS is the one its own flow writes. The SRAMs and the window
# buffers have none (GDS_ALLOW_EMPTY), and a missing tile GDS stops the merge.
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/saale_tile/results/asap7/saale_tile/base/6_final.gds
