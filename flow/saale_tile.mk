export PLATFORM         = asap7
export DESIGN_NAME      = saale_tile
export DESIGN_NICKNAME  = saale_tile

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
SAALE_RTL ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(addprefix $(SAALE_RTL)/, \
  saale_pkg.sv saale_clock_gate.sv saale_win_ram.sv \
  saale_tile_window.sv saale_tile_template.sv saale_tile_sequencer.sv \
  saale_tile_fit.sv saale_tile_result.sv saale_tile.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/saale_tile.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Both corners in every session: setup at SS, hold at FF.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Outline from the routed tile of RTL c6c098a: its floorplan held 3,856 um2
# of cells, taps and window buffer, which at 58% needs 6,648 um2 of core.
# The width stays 87.48 um for the block's macro column, so the core must be
# 76.0 um tall, and the die is rounded up to 288 rows (77.76 um), the height
# that the block's floorplan reserves. That gives 6,708 um2 of core and 57.5%.
export DIE_AREA  = 0 0 88.56 77.76
export CORE_AREA = 0.54 0.54 88.02 77.22

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# Every pin stands where the committed pin file puts it (scripts/tile_pins.py),
# so that a tile built on new RTL keeps the pins that the block was placed on.
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/saale_tile_pins.tcl

export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/tile_macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/tile_pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/tile_window_straps.tcl

# PLACEMENT
export PLACE_DENSITY = 0.68
# Repair aims 20% under the slew limit. Routed, u_fit.row_first (74 gates
# through one BUFx8) came out 3% over at FF, where repair had passed it.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = 2

# CLOCK TREE
# LVT buffers only, and strong ones: with BUFx4 and BUFx8 the tree had one
# level more and came to 300 to 345 ps at the flops, against 278 to 296.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/tile_rc.tcl
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/tile_clock_detach.tcl
export SAALE_POST_TREE_TCL = $(PROJECT_ROOT)/flow/tile_clock_attach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export SAALE_SDC = $(PROJECT_ROOT)/constraints/saale_tile.flow.sdc
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
