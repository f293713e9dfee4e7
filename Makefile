FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
# The flow is sure to repeat a layout only at the thread count that built it, so its
# steps run at a count of their own, whatever NUM_CORES gives the sign-off
# and the steps beside the flow.
FLOW_CORES ?= 8
PYTHON_EXE ?= /opt/eda/bin/python3

# The platform sets its own list, so this one is given on make's command line.
# DFFHQx4 has no scan twin. SLVT stays out of synthesis and is left to repair.
DONT_USE       ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE ?= $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  PROJECT_ROOT=$(CURDIR) NUM_CORES=$(FLOW_CORES)
TILE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/saale_tile.mk WORK_HOME=$(CURDIR)/build/saale_tile \
  SAALE_RTL=$(CURDIR)/build/saale_tile/rtl
# With TOP_WINDOW_HOLD at 1 every window stage is held through global
# placement (flow/collect_pull.tcl): the input and middle registers above
# tile 0, the check registers halfway down and the tile registers beside
# their tiles' pins. At 0 only the result collection is held (block-route-8).
TOP_WINDOW_HOLD ?= 1
TOP  = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/saale_tcl.mk WORK_HOME=$(CURDIR)/build/saale_tcl \
  SAALE_RTL=$(CURDIR)/build/saale_tcl/rtl SAALE_WINDOW_HOLD=$(TOP_WINDOW_HOLD)

# The GUI's save_image writes nothing here, so klayout draws the picture.
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
picture = openroad -no_splash -exit flow/picture.tcl && $(PYTHON_EXE) flow/picture.py $$DEF $(1) $(KIT_LEFS) $(2)

TILE_RESULTS = build/saale_tile/results/asap7/saale_tile/base
TOP_RESULTS  = build/saale_tcl/results/asap7/saale_tcl/base

.PHONY: top-trunk-trial tile-report top-report place tile tile-synth tile-floorplan tile-place tile-abstract tile-check \
        tile-cts tile-grt tile-route tile-eco tile-finish tile-views tile-signoff \
        top top-synth top-floorplan top-place top-cts top-grt top-route top-finish top-straps top-eco top-check check \
        clean-tile clean-top top-eco-swap

place: tile-place

tile: tile-abstract

# The RTL of the last commit that touched the given sources is checked out
# under build/. A tree whose content is unchanged keeps its old times, so
# that a commit that changes nothing synthesis reads (a simulation model,
# say) reruns no stage, and a changed tree gets the present time, since a
# synthesis run after the commit on older sources would look newer.
archive_rtl = rm -rf $(1)/rtl.new && mkdir -p $(1)/rtl.new && \
  git archive $$(git log -1 --format=%H -- $(2)) rtl | tar -x -C $(1)/rtl.new && \
  git log -1 --format='%h %s' -- $(2) > $(1)/rtl.new/rtl/COMMIT && \
  if [ -d $(1)/rtl ] && diff -rq -x COMMIT -x macros $(1)/rtl $(1)/rtl.new/rtl > /dev/null; then \
    cp $(1)/rtl.new/rtl/COMMIT $(1)/rtl/COMMIT; \
  else rm -rf $(1)/rtl && mv $(1)/rtl.new/rtl $(1)/rtl && find $(1)/rtl -type f -exec touch {} +; fi; rm -rf $(1)/rtl.new

# With TOP_SYNTH at 0 the block keeps its synthesis: the tile is a black box
# there, so a change inside the tile alone does not change the block's
# netlist.
TOP_SYNTH ?= 1

# TILE
# The hold buffers of the tile's inputs and scan paths crowded its east side.
# The kit's delay cells (HB1xp67 to HB4xp67) give more delay a cell, so they
# are freed here, and the platform's other *xp* cells stay barred.
TILE_DONT_USE = $(filter-out *xp*_ASAP7*,$(DONT_USE)) *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* \
  *xp75_ASAP7* AOI31xp67* OAI31xp67* INVxp67* NAND2xp67* NOR2xp67*

# The tile is built from the RTL of the last commit that touched its own
# sources, kept with the commit's time on every file, so synthesis reruns
# only when that commit changes and not for a change in the block alone.
TILE_SOURCES = rtl/saale_pkg.sv rtl/saale_clock_gate.sv rtl/saale_win_ram.sv rtl/saale_tile*.sv rtl/macros
tile-synth:
	$(call archive_rtl,build/saale_tile,$(TILE_SOURCES))
	$(TILE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

tile-floorplan: tile-synth
	$(TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" floorplan

tile-place: tile-floorplan
	$(TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" place
	cp -p $(TILE_RESULTS)/3_place.odb build/saale_tile/placed.odb
	[ build/saale_tile/placed.png -nt build/saale_tile/placed.odb ] || { \
	  export ODB=build/saale_tile/placed.odb DEF=build/saale_tile/placed.def; \
	  $(call picture,build/saale_tile/placed.png,$(LEF_DIR)/fakeregfile_64x64.lef); }

# Views of the placed tile serve the block until the routed tile's are newer.
TILE_VIEW_RUN = $(TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl
tile_views = rm -rf build/saale_tile/$(1) && mkdir -p build/saale_tile/$(1) && \
  for corner in slow fast typical; do \
    $(TILE_VIEW_RUN) ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(CURDIR)/build/saale_tile/$(1) \
      ABSTRACT_ODB=$(CURDIR)/$(2) ABSTRACT_SPEF=$(3) RUN_LOG_NAME_STEM=$(1)_$$corner run || exit 1; \
    test -s build/saale_tile/$(1)/saale_tile_$$corner.lib || exit 1; \
  done; \
  test -s build/saale_tile/$(1)/saale_tile.lef

tile-abstract: tile-place
	$(call tile_views,placed_views,build/saale_tile/placed.odb,)
	if [ ! build/saale_tile/routed_views/saale_tile.lef -nt build/saale_tile/placed.odb ]; then \
	  cp build/saale_tile/placed_views/saale_tile* build/saale_tile/; fi

tile-views: tile-finish
	$(call tile_views,routed_views,$(TILE_RESULTS)/6_final.odb,$(CURDIR)/$(TILE_RESULTS)/6_final.spef)
	cp build/saale_tile/routed_views/saale_tile* build/saale_tile/

# The flow's run target hides the exit code, so the last line is looked for.
tile_report = $(TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" REPORT_STAGE=$(1) RUN_SCRIPT=$(CURDIR)/flow/tile_report.tcl \
  RUN_LOG_NAME_STEM=$(2) run && grep -q "^report done $(1)" build/saale_tile/logs/asap7/saale_tile/base/$(2).log

tile-cts: tile-place
	$(TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" cts
	$(call tile_report,4_cts,report_cts)

tile-grt: tile-cts
	$(TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" grt
	$(call tile_report,5_1_grt,report_grt)

tile-route: tile-grt
	$(TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" route

# Cells on paths within 5 ps of a setup miss at SS after routing, and the
# drivers of nets over their slew limit, move to a faster threshold of the
# same size, which keeps the routing. The swaps are found in one session and
# applied in another, since extraction drops the router's patch wires.
# Where setup is still under 5 ps, a third session resizes, buffers long
# wires and repairs hold on the routed database, and routes the nets that
# changed.
TILE_LOGS = build/saale_tile/logs/asap7/saale_tile/base
tile-eco: tile-route
	[ $(TILE_LOGS)/eco_repair.log -nt $(TILE_RESULTS)/5_3_fillcell.odb ] && grep -q "^ECO repaired" $(TILE_LOGS)/eco_repair.log || { \
	  $(TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" TILE_ECO_SETUP_PS=5.0 RUN_SCRIPT=$(CURDIR)/flow/tile_eco.tcl \
	    RUN_LOG_NAME_STEM=eco run && grep -q "^ECO done" $(TILE_LOGS)/eco.log && \
	  $(TILE) RUN_SCRIPT=$(CURDIR)/flow/tile_eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply run && \
	  grep -q "^ECO applied" $(TILE_LOGS)/eco_apply.log && \
	  $(TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" TILE_ECO_REPAIR_MARGIN_PS=5.0 RUN_SCRIPT=$(CURDIR)/flow/tile_eco_repair.tcl \
	    RUN_LOG_NAME_STEM=eco_repair run && grep -q "^ECO repaired" $(TILE_LOGS)/eco_repair.log; }

tile-finish: tile-eco
	$(TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" finish
	$(call tile_report,6_final,report_final)
	export ODB=$(TILE_RESULTS)/6_final.odb DEF=build/saale_tile/routed.def; \
	  $(call picture,build/saale_tile/routed.png,$(LEF_DIR)/fakeregfile_64x64.lef)

# Sign-off of the routed tile, every mode and corner
tile-signoff:
	signoff run signoff/saale_tile.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/tile_full

# A stage and all after it run again: make tile-clean-cts tile-finish
tile-clean-%:
	$(TILE) clean_$*

tile-report:
	$(TILE) REPORT_ODB=$(CURDIR)/$(TILE_RESULTS)/3_3_place_gp.odb RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_global_place run
	$(TILE) REPORT_ODB=$(CURDIR)/build/saale_tile/placed.odb RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_placed run

# TOP
# The block is built from the RTL of the last commit that touched rtl/. The
# archive keeps the commit's time on every file, so synthesis reruns only
# when that commit changes.
top-synth:
ifeq ($(TOP_SYNTH),1)
	$(call archive_rtl,build/saale_tcl,rtl)
	$(TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
else
	test -f $(TOP_RESULTS)/1_synth.odb
endif

top-floorplan: top-synth
	test -f build/saale_tile/saale_tile_slow.lib || $(MAKE) tile-abstract
	$(TOP) DONT_USE_CELLS="$(DONT_USE)" floorplan

top-place: top-floorplan
	$(TOP) DONT_USE_CELLS="$(DONT_USE)" place
	cp $(TOP_RESULTS)/3_place.odb build/saale_tcl/placed.odb
	export ODB=build/saale_tcl/placed.odb DEF=build/saale_tcl/placed.def; \
	  $(call picture,build/saale_tcl/placed.png,$(LEF_DIR)/fakeram7_256x256.lef $(CURDIR)/build/saale_tile/saale_tile.lef)

top-report:
	$(TOP) REPORT_ODB=$(CURDIR)/$(TOP_RESULTS)/3_3_place_gp.odb RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_global_place run
	$(TOP) REPORT_ODB=$(CURDIR)/build/saale_tcl/placed.odb RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_placed run

# One pass of the global router on the placed block, without congestion
# iterations, for the demand of each layer and the places over capacity.
top-probe:
	SAALE_PROBE_ODB=$(CURDIR)/build/saale_tcl/placed.odb SAALE_PROBE_REPORT=$(CURDIR)/build/saale_tcl/probe_congestion.rpt \
	  openroad -no_splash -threads $(FLOW_CORES) -exit flow/top_grt_probe.tcl > build/saale_tcl/probe.log 2>&1
	grep -A12 "Usage (%)" build/saale_tcl/probe.log

# Each stage saves its database and starts from the one before, so a stage
# reruns alone once its inputs change. The flow's run target hides the exit
# code, so a report counts only with its last line.
top_report = $(TOP) DONT_USE_CELLS="$(DONT_USE)" REPORT_STAGE=$(1) RUN_SCRIPT=$(CURDIR)/flow/top_report.tcl \
  RUN_LOG_NAME_STEM=$(2) run && grep -q "^report done $(1)" build/saale_tcl/logs/asap7/saale_tcl/base/$(2).log
TOP_LEFS = $(LEF_DIR)/fakeram7_256x256.lef $(CURDIR)/build/saale_tile/saale_tile.lef

top-cts: top-place
	$(TOP) DONT_USE_CELLS="$(DONT_USE)" cts
	$(call top_report,4_cts,report_cts)

# The block's own global-route stage (flow/top_global_route.tcl) keeps the
# overflow that the stock stage's incremental calls stop on, and the repair
# at global route (flow/top_grt_repair.tcl) follows it. Its logs have names
# of their own, since the flow's stock stage would write over 5_1_grt.log.
# The repair at global route runs TOP_REPAIR_ROUNDS rounds. On block-route-8's
# global routes three rounds took setup from -597.2 to -69.1 ps, but the
# detailed router then started from 119,191 violations and had 74,026 after
# its second iteration (block-route-10), so the block's chain runs none by
# default and builds block-route-8 as before. block-route-11 ran three, with
# TOP_WINDOW_HOLD=1 and DETAILED_ROUTE_END_ITERATION=12, and the global route
# done again after the repair: 120 router violations were left.
TOP_REPAIR_ROUNDS ?= 0
# The slew repair at global route (SAALE_GRT_SLEW_MARGIN) routes the nets it
# changes incrementally as well. The detailed router's first iteration
# followed the number of cells it changed: 30,713 violations after 553
# (block-route-17) and 43,336 after 1,465 (block-route-18), where release-1,
# without that repair, ended with 7. So the block's global route is done
# again on the repaired placement whenever a repair ran (SAALE_GRT_SLEW_MARGIN=0
# on make's command line leaves the slew repair out).
TOP_GRT_AGAIN = $(if $(filter 0,$(TOP_REPAIR_ROUNDS)),$(if $(filter 0,$(SAALE_GRT_SLEW_MARGIN)),0,1),1)
# The clock-first passes and the last stage for unrouted nets, from database
# $(1) with SDC $(2) to database $(3). With repair rounds they run again on the
# repaired placement, since the detailed router could not meet the
# incremental guides of the repair's nets (block-route-10, block-route-11).
top_grt_passes = $(TOP) DONT_USE_CELLS="$(DONT_USE)" SAALE_GRT_FROM=$(1) SAALE_GRT_SDC=$(2) SAALE_GRT_TO=$(3) \
    RUN_SCRIPT=$(CURDIR)/flow/top_global_route.tcl RUN_LOG_NAME_STEM=5_1_grt_passes_$(3) run && \
  grep -q "^global route done" $(TOP_LOGS)/5_1_grt_passes_$(3).log && \
  $(TOP) DONT_USE_CELLS="$(DONT_USE)" SAALE_GRT_TO=$(3) \
    RUN_SCRIPT=$(CURDIR)/flow/top_grt_remaining.tcl RUN_LOG_NAME_STEM=5_1_grt_remaining_$(3) run && \
  grep -q "^global route done" $(TOP_LOGS)/5_1_grt_remaining_$(3).log
TOP_REPAIR_ENV = SAALE_REPAIR_GATE_SLEW_PS=55 SAALE_REPAIR_SETUP_MARGIN_PS=15 SAALE_REPAIR_HOLD_MARGIN_PS=8
TOP_LOGS = build/saale_tcl/logs/asap7/saale_tcl/base

top-grt: top-cts
	[ $(TOP_RESULTS)/5_1_grt_unrepaired.odb -nt $(TOP_RESULTS)/4_cts.odb ] || { \
	  $(call top_grt_passes,4_cts,4_cts.sdc,5_1_grt_unrepaired); }
	[ $(TOP_RESULTS)/5_1_grt.odb -nt $(TOP_RESULTS)/5_1_grt_unrepaired.odb ] || { \
	  $(TOP) DONT_USE_CELLS="$(DONT_USE)" $(TOP_REPAIR_ENV) SAALE_REPAIR_GRT_ITERATIONS=5 SAALE_REPAIR_ROUNDS=$(TOP_REPAIR_ROUNDS) \
	    SAALE_REPAIR_TO=$(if $(filter 1,$(TOP_GRT_AGAIN)),5_1_grt_repaired,5_1_grt) \
	    RUN_SCRIPT=$(CURDIR)/flow/top_grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair run && \
	  grep -q "^global route done" $(TOP_LOGS)/5_1_grt_repair.log && \
	  if [ "$(TOP_GRT_AGAIN)" = 1 ]; then $(call top_grt_passes,5_1_grt_repaired,5_1_grt.sdc,5_1_grt); fi; }
	$(call top_report,5_1_grt,report_grt)

# The trunk alone, detailed-routed on its global routes, with its arrival at
# the tile pins at SS, before the rest of the block is routed.
top-trunk-trial: top-grt
	$(TOP) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/top_trunk_trial.tcl \
	  RUN_LOG_NAME_STEM=trunk_trial run && grep -q "^trunk trial done" $(TOP_LOGS)/trunk_trial.log
	grep "^Trunk trial" $(TOP_LOGS)/trunk_trial.log

# The stock route and finish targets would run the stock global route again
# whenever they judge it out of date, and the flow's do-route step always
# starts with it, so the block calls the routing steps one by one without
# the dependency check and tests the databases itself.
top-route: top-grt
	[ $(TOP_RESULTS)/5_route.odb -nt $(TOP_RESULTS)/5_1_grt.odb ] || \
	  $(TOP) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ROUTED ECO
# Before the finish stage, one pass of the detailed router on the routed
# block repairs what routing left (flow/top_route_eco.tcl, log
# 5_4_route_eco): the signal nets that the router's violation report names
# lose their wires and are routed again on the rest of the wiring. With
# TOP_ECO_SLEW=1 the wires are also extracted, in a session of their own
# (flow/extract_spef.tcl), and slew and capacitance repaired on them. With an
# extraction in the ECO's own session its router stopped on block-route-17,
# since an extraction changes the wires of its session. With no router
# violation and no electrical miss the database stays as it is. release-1
# kept 7 router violations, block-route-16 6, block-route-17 59 and
# block-route-20 none.
TOP_REPORTS = build/saale_tcl/reports/asap7/saale_tcl/base
# The slew repair in it is off by default: on block-route-21 it changed 255
# cells, and its router stood at 3,900 violations in its second iteration
# after 36 minutes; the block's chain ran without it.
TOP_ECO_SLEW ?= 0

.PHONY: top-route-eco
top-route-eco: top-route
	test -f $(TOP_REPORTS)/5_route_drc.rpt || { echo "no router report"; exit 1; }
	[ $(TOP_LOGS)/5_4_route_eco.log -nt $(TOP_REPORTS)/5_route_drc.rpt ] && grep -q "^Routed ECO done" $(TOP_LOGS)/5_4_route_eco.log || { \
	  cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_in.odb && cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_route_in.sdc && \
	  rm -f $(TOP_RESULTS)/5_route_in.spef && \
	  if [ "$(TOP_ECO_SLEW)" = 1 ]; then \
	    $(TOP) DONT_USE_CELLS="$(DONT_USE)" SAALE_EXTRACT_ODB=5_route_in.odb SAALE_EXTRACT_SDC=5_route_in.sdc \
	      SAALE_EXTRACT_SPEF=$(CURDIR)/$(TOP_RESULTS)/5_route_in.spef \
	      RUN_SCRIPT=$(CURDIR)/flow/extract_spef.tcl RUN_LOG_NAME_STEM=5_4_route_eco_extract run && \
	    grep -q "^extraction done" $(TOP_LOGS)/5_4_route_eco_extract.log; fi && \
	  $(TOP) DONT_USE_CELLS="$(DONT_USE)" SAALE_DRC_REPORT=$(CURDIR)/$(TOP_REPORTS)/5_route_drc.rpt \
	    SAALE_ECO_SLEW=$(TOP_ECO_SLEW) SAALE_ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/5_route_in.spef \
	    RUN_SCRIPT=$(CURDIR)/flow/top_route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco run && \
	  grep -q "^Routed ECO done" $(TOP_LOGS)/5_4_route_eco.log; }

top-finish: top-route-eco
	[ $(TOP_RESULTS)/6_final.odb -nt $(TOP_RESULTS)/5_route.odb ] || \
	  $(TOP) DONT_USE_CELLS="$(DONT_USE)" do-finish do-gds
	$(call top_report,6_final,report_final)

# THRESHOLD ECO
# Threshold swaps on the routed block, after its routed ECO, with parasitics
# that an extraction of its own writes first (flow/extract_spef.tcl, as the
# finish stage extracts), so the block's chain needs no finish stage before
# the straps' finish: cells on paths near a setup miss and drivers of nets over
# their slew limit move to a faster threshold, and cells on paths near a hold
# miss to a slower one where setup allows. Sizes and pins stay, so every wire
# is kept and no routing runs (flow/top_eco_swap.tcl). The straps stage
# starts from its database.
TOP_SWAP      = build/saale_tcl/results/asap7/saale_tcl/swap
TOP_SWAP_LOGS = build/saale_tcl/logs/asap7/saale_tcl/swap
# Setup: the ECO's own figure on block-route-20 was +9.6 ps at SS, and the
# sign-off's -4.8 ps on the track inputs into the selection's status
# registers, so cells on paths within 15 ps of a miss are swapped.
# Hold: the sign-off of block-route-17 found win_valid[0] into its input
# register 0.14 ps short at FF where the ECO's own figure had +5.1 ps, so the
# ECO repairs hold to 10 ps.
# Clock: the flat limits of the specification (insertion 595 ps, skew 100 ps
# over the registers of both levels), with 6 ps kept inside each edge for the
# final extraction and the flat session (flow/top_clock_swap.tcl).
TOP_SWAP_ENV  = SAALE_ECO_SETUP_PS=15 SAALE_ECO_HOLD_PS=10 SAALE_ECO_CLOCK=1 SAALE_CLOCK_SKEW_PS=100 \
  SAALE_CLOCK_INSERTION_PS=595 SAALE_CLOCK_SWAP_MARGIN_PS=6

top-eco-swap: top-route-eco
	[ $(TOP_SWAP)/5_route.odb -nt $(TOP_RESULTS)/5_route.odb ] && grep -q "^ECO swapped" $(TOP_SWAP_LOGS)/5_4_eco_swap.log || { \
	  mkdir -p $(TOP_SWAP) && rm -f $(TOP_SWAP)/5_route_in.spef && cp $(TOP_RESULTS)/5_route.odb $(TOP_SWAP)/5_route_in.odb && \
	  cp $(TOP_RESULTS)/5_route.sdc $(TOP_SWAP)/5_route_in.sdc && \
	  $(TOP) FLOW_VARIANT=swap DONT_USE_CELLS="$(DONT_USE)" SAALE_EXTRACT_ODB=5_route_in.odb \
	    SAALE_EXTRACT_SDC=5_route_in.sdc SAALE_EXTRACT_SPEF=$(CURDIR)/$(TOP_SWAP)/5_route_in.spef \
	    RUN_SCRIPT=$(CURDIR)/flow/extract_spef.tcl RUN_LOG_NAME_STEM=5_4_extract run && \
	  grep -q "^extraction done" $(TOP_SWAP_LOGS)/5_4_extract.log && \
	  $(TOP) FLOW_VARIANT=swap DONT_USE_CELLS="$(DONT_USE)" $(TOP_SWAP_ENV) RUN_SCRIPT=$(CURDIR)/flow/top_eco_swap.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_swap run && grep -q "^ECO swapped" $(TOP_SWAP_LOGS)/5_4_eco_swap.log; }

# TIMING ECO
# The sign-off times one corner a session and reads the parasitics before the
# SDC, so its port budgets count from another register than in the flow's
# sessions, which load both corners. The misses that only its view shows are
# repaired on the threshold ECO's database in that view (flow/timing_eco.tcl):
# at SS in function mode, cells on the worst path to each setup endpoint under
# the margin change size, and in each corner and mode register inputs under the
# hold margin get delay stages. The edits are then replayed and routed in one
# session (flow/timing_eco_apply.tcl), the result is extracted, and each view
# reports its slack once more.
TOP_TIMING      = build/saale_tcl/results/asap7/saale_tcl/timing
TOP_TIMING_LOGS = build/saale_tcl/logs/asap7/saale_tcl/timing
TIMING_ECO_ENV  = SAALE_TE_SETUP_PS=5.0 SAALE_TE_HOLD_PS=5.0 SAALE_TE_STAGE_PS=30.0 SAALE_TE_ROOM_PS=80.0 \
  SAALE_TE_SETUP_ENDPOINTS=20
TIMING_ECO_VIEWS = slow:func:setup,hold fast:func:hold fast:shift:hold slow:shift:hold

# One view: $(1) flow call, $(2) results, $(3) logs, $(4) database and
# parasitics stem, $(5) corner, $(6) mode, $(7) role, $(8) edits read, $(9) name
timing_eco_view = $(1) $(TIMING_ECO_ENV) RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl \
    SAALE_TE_ODB=$(CURDIR)/$(2)/$(4).odb SAALE_TE_SPEF=$(CURDIR)/$(2)/$(4).spef SAALE_TE_CORNER=$(5) \
    SAALE_TE_MODE=$(6) SAALE_TE_ROLE="$(7)" SAALE_TE_EDITS_IN="$(8)" SAALE_TE_EDITS_OUT=$(CURDIR)/$(2)/edits_$(9).tcl \
    SAALE_TE_ROOM_IN=$(CURDIR)/$(2)/setup_room.txt SAALE_TE_ROOM_OUT=$(CURDIR)/$(2)/setup_room.txt \
    RUN_LOG_NAME_STEM=5_6_timing_$(9) run > /dev/null && grep -q "^Timing ECO $(5) $(6) done" $(3)/5_6_timing_$(9).log

# Where the router leaves violations, up to TIMING_ECO_REROUTES further
# sessions route the nets that its report names again (flow/timing_eco_apply.tcl).
TIMING_ECO_REROUTES = 1 2 3

# The whole stage: $(1) flow call, $(2) results, $(3) logs, $(4) layer settings
timing_eco = rm -f $(2)/edits_*.tcl $(2)/setup_room.txt $(2)/5_route.odb $(2)/5_route_drt.odb $(3)/5_6_timing_reroute_*.log && \
  edits= && for view in $(TIMING_ECO_VIEWS); do \
    corner=$${view%%:*}; rest=$${view\#*:}; mode=$${rest%%:*}; role=$$(echo $${rest\#*:} | tr , ' '); \
    $(call timing_eco_view,$(1),$(2),$(3),5_route_in,$$corner,$$mode,$$role,$$edits,$${corner}_$$mode) || exit 1; \
    edits=$(CURDIR)/$(2)/edits_$${corner}_$$mode.tcl; \
  done && \
  $(1) SAALE_TE_EDITS=$$edits SAALE_TE_LAYERS_TCL=$(4) RUN_SCRIPT=$(CURDIR)/flow/timing_eco_apply.tcl \
    RUN_LOG_NAME_STEM=5_6_timing_apply run; \
  log=$(3)/5_6_timing_apply.log; for round in $(TIMING_ECO_REROUTES); do \
    grep -q "^Timing ECO applied" $$log && break; \
    grep -q "^Timing ECO routed with" $$log || exit 1; \
    $(1) SAALE_TE_EDITS=$$edits SAALE_TE_LAYERS_TCL=$(4) SAALE_TE_REROUTE=$$round \
      RUN_SCRIPT=$(CURDIR)/flow/timing_eco_apply.tcl RUN_LOG_NAME_STEM=5_6_timing_reroute_$$round run; \
    log=$(3)/5_6_timing_reroute_$$round.log; \
  done; grep -q "^Timing ECO applied" $$log && \
  $(1) SAALE_EXTRACT_ODB=5_route.odb SAALE_EXTRACT_SDC=5_route.sdc SAALE_EXTRACT_SPEF=$(CURDIR)/$(2)/5_route.spef \
    RUN_SCRIPT=$(CURDIR)/flow/extract_spef.tcl RUN_LOG_NAME_STEM=5_6_timing_extract run && \
  grep -q "^extraction done" $(3)/5_6_timing_extract.log && { \
  for view in $(TIMING_ECO_VIEWS); do \
    corner=$${view%%:*}; rest=$${view\#*:}; mode=$${rest%%:*}; \
    { $(call timing_eco_view,$(1),$(2),$(3),5_route,$$corner,$$mode,report,,routed_$${corner}_$$mode); } & \
  done; wait; } && \
  for view in $(TIMING_ECO_VIEWS); do \
    corner=$${view%%:*}; rest=$${view\#*:}; mode=$${rest%%:*}; \
    grep -q "^Timing ECO $$corner $$mode done" $(3)/5_6_timing_routed_$${corner}_$$mode.log || exit 1; \
    grep "^Timing ECO $$corner $$mode routed" $(3)/5_6_timing_routed_$${corner}_$$mode.log; \
  done

top-timing-eco: top-eco-swap
	[ $(TOP_TIMING)/5_route.odb -nt $(TOP_SWAP)/5_route.odb ] && \
	  grep -qs "^Timing ECO applied" $(TOP_TIMING_LOGS)/5_6_timing_apply.log $(TOP_TIMING_LOGS)/5_6_timing_reroute_*.log || { \
	  mkdir -p $(TOP_TIMING) && cp $(TOP_SWAP)/5_route.odb $(TOP_TIMING)/5_route_in.odb && \
	  cp $(TOP_SWAP)/5_route.sdc $(TOP_TIMING)/5_route_in.sdc && cp $(TOP_SWAP)/5_route_in.spef $(TOP_TIMING)/5_route_in.spef && \
	  $(call timing_eco,$(TOP) FLOW_VARIANT=timing DONT_USE_CELLS="$(DONT_USE)",$(TOP_TIMING),$(TOP_TIMING_LOGS),$(CURDIR)/flow/top_grt_layers.tcl); }

# SUPPLY STRAPS
# The parallel M8 and M9 straps (flow/top_straps.tcl) go on the routed
# block in a variant of its own (final), whose finish stage writes the
# block's final database, GDS and parasitics. TOP_STRAPS_FROM names the
# routed database they start from: the block's own route, or the ECO's.
TOP_FINAL       = build/saale_tcl/results/asap7/saale_tcl/final
TOP_FINAL_LOGS  = build/saale_tcl/logs/asap7/saale_tcl/final
TOP_FINAL_RUN   = $(TOP) FLOW_VARIANT=final DONT_USE_CELLS="$(DONT_USE)"
TOP_STRAPS_FROM ?= $(TOP_TIMING)
TOP_STRAP_EXTRA = 3

top-straps: $(if $(filter $(TOP_TIMING),$(TOP_STRAPS_FROM)),top-timing-eco,$(if $(filter $(TOP_SWAP),$(TOP_STRAPS_FROM)),top-eco-swap,top-finish))
	[ $(TOP_FINAL)/5_route.odb -nt $(TOP_STRAPS_FROM)/5_route.odb ] && grep -q "^straps done" $(TOP_FINAL_LOGS)/5_5_straps.log || { \
	  mkdir -p $(TOP_FINAL) && cp $(TOP_STRAPS_FROM)/5_route.odb $(TOP_STRAPS_FROM)/5_route.sdc $(TOP_FINAL)/ && \
	  $(TOP_FINAL_RUN) SAALE_STRAP_EXTRA=$(TOP_STRAP_EXTRA) \
	    RUN_SCRIPT=$(CURDIR)/flow/top_straps.tcl RUN_LOG_NAME_STEM=5_5_straps run && \
	  grep -q "^straps done" $(TOP_FINAL_LOGS)/5_5_straps.log; }
	[ $(TOP_FINAL)/6_final.odb -nt $(TOP_FINAL)/5_route.odb ] || $(TOP_FINAL_RUN) do-finish do-gds
	$(TOP_FINAL_RUN) REPORT_STAGE=6_final RUN_SCRIPT=$(CURDIR)/flow/top_report.tcl RUN_LOG_NAME_STEM=report_final run && \
	  grep -q "^report done 6_final" $(TOP_FINAL_LOGS)/report_final.log
	export ODB=$(TOP_FINAL)/6_final.odb DEF=build/saale_tcl/routed.def; \
	  $(call picture,build/saale_tcl/routed.png,$(TOP_LEFS))

# ECO
# Repair on the routed block with its extracted parasitics, in a variant of
# its own: clock-gate leaves, slew and capacitance, setup and hold, then the
# touched nets routed again. Its detailed routing did not converge on
# block-route-8 (block-eco-1), so it is not part of the block's chain; with
# TOP_STRAPS_FROM set to its results the straps and the finish follow it.
TOP_ECO      = build/saale_tcl/results/asap7/saale_tcl/eco
TOP_ECO_LOGS = build/saale_tcl/logs/asap7/saale_tcl/eco
TOP_ECO_RUN  = $(TOP) FLOW_VARIANT=eco DONT_USE_CELLS="$(DONT_USE)"

top-eco: top-finish
	[ $(TOP_ECO)/5_route.odb -nt $(TOP_RESULTS)/6_final.spef ] && grep -q "^ECO repaired" $(TOP_ECO_LOGS)/5_4_eco.log || { \
	  mkdir -p $(TOP_ECO) && cp $(TOP_RESULTS)/5_route.odb $(TOP_ECO)/5_route_in.odb && \
	  cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO)/5_route_in.sdc && cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO)/5_route_in.spef && \
	  $(TOP_ECO_RUN) $(TOP_REPAIR_ENV) RUN_SCRIPT=$(CURDIR)/flow/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
	  grep -q "^ECO repaired" $(TOP_ECO_LOGS)/5_4_eco.log; }

# CHECKS
check: tile-check top-check

tile-check:
	$(PYTHON_EXE) scripts/check_floorplan.py --level tile

top-check:
	$(PYTHON_EXE) scripts/check_floorplan.py --level top

clean-tile:
	rm -rf build/saale_tile

clean-top:
	rm -rf build/saale_tcl

# CONTINUOUS INTEGRATION
# The sign-off command's function checks run beside the flow, each with its
# own report folder, and the thread counts add up to 12.
SIGNOFF_CORES ?= 4

.PHONY: ci ci-function ci-flow

ci:
	$(MAKE) -j2 ci-function ci-flow

# Every step runs, and the target fails if any of them failed.
ci-function:
	status=0; \
	$(MAKE) --no-print-directory bench-four-state || status=1; \
	signoff run signoff/saale_tile.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out build/signoff/ci_tile || status=1; \
	signoff run signoff/saale_tcl.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out build/signoff/ci_tcl || status=1; \
	exit $$status

# FOUR-STATE BENCH
# Icarus Verilog reads an out-of-range select as x, where Verilator's two
# states read some value (IEEE 1800-2017, 11.5.1). Icarus cannot read the
# block or the record store, whose packed arrays take variable indices in
# more than one dimension, so the two fetch units run alone, with the
# bench's models of the record stores and the kit's clock gate. A run
# passes only with BENCH PASS as its last line.
FOUR_STATE = build/four_state
FOUR_STATE_FILES = rtl/saale_pkg.sv rtl/macros/fakeram7_256x256.sv rtl/saale_clock_gate.sv \
  rtl/saale_tpl_ram.sv rtl/saale_fetch.sv tb/saale_fetch_tb.sv

.PHONY: bench-four-state

bench-four-state:
	command -v iverilog > /dev/null && command -v vvp > /dev/null || { echo "bench-four-state: no iverilog or vvp"; exit 1; }
	rm -rf $(FOUR_STATE) && mkdir -p $(FOUR_STATE)
	iverilog -g2012 -I rtl -s saale_fetch_tb -o $(FOUR_STATE)/bench.vvp $(FOUR_STATE_FILES)
	timeout 300 vvp -n $(FOUR_STATE)/bench.vvp > $(FOUR_STATE)/run.log 2>&1; code=$$?; cat $(FOUR_STATE)/run.log; \
	  last=$$(grep -v -e '^ *$$' -e 'finish called at' $(FOUR_STATE)/run.log | tail -n 1); \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    echo "bench-four-state: failed, exit $$code, last line: $$last"; exit 1; fi

# The flow's own steps run one at a time: under a parallel make the floorplan
# stage stopped with no message.
ci-flow:
	$(MAKE) -j1 tile-abstract
	signoff run signoff/saale_tile.toml --early build/saale_tile/placed.odb --out build/signoff/ci_tile_early
	$(MAKE) -j1 top-place
	signoff run signoff/saale_tcl.toml --early build/saale_tcl/placed.odb --out build/signoff/ci_tcl_early
	$(MAKE) -j1 check

# OWN CHECKS
# What the sign-off command leaves to the project, on the final databases
# unless a path is given.
CHECK_TILE_ODB  ?= $(TILE_RESULTS)/6_final.odb
CHECK_TOP_ODB   ?= $(TOP_FINAL)/6_final.odb
CHECK_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
CHECK_TOP_SPEF  ?= $(TOP_FINAL)/6_final.spef
OWN_CHECKS = check-scan check-reset check-flat-timing check-clock check-area
CHECK_LEVELS = --tile $(CHECK_TILE_ODB) --block $(CHECK_TOP_ODB)
CHECK_PARASITICS = $(CHECK_LEVELS) --tile-spef $(CHECK_TILE_SPEF) --block-spef $(CHECK_TOP_SPEF)

.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	status=0; for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

check-scan:
	$(PYTHON_EXE) scripts/check_scan.py --level tile --tile $(CHECK_TILE_ODB)
	$(PYTHON_EXE) scripts/check_scan.py --level top $(CHECK_LEVELS)

check-reset:
	$(PYTHON_EXE) scripts/check_reset.py --level tile --tile $(CHECK_TILE_ODB)
	$(PYTHON_EXE) scripts/check_reset.py --level top $(CHECK_LEVELS)

check-flat-timing:
	$(PYTHON_EXE) scripts/check_timing.py --measure slack $(CHECK_PARASITICS)

check-clock:
	$(PYTHON_EXE) scripts/check_timing.py --measure clock $(CHECK_PARASITICS)

check-area:
	$(PYTHON_EXE) scripts/check_area.py --level tile --odb $(CHECK_TILE_ODB)
	$(PYTHON_EXE) scripts/check_area.py --level top --odb $(CHECK_TOP_ODB)

# VIEWS AND MODEL CHECKS
# The block's hand-off views, one corner a session, from its final database.
HANDOFF = build/handoff

.PHONY: handoff handoff-views check-model check-abutment signoff

handoff: top-straps
	$(MAKE) --no-print-directory handoff-views

# The views alone, from the final database as it stands.
handoff-views:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for corner in slow typical fast; do \
	  $(TOP) DONT_USE_CELLS="$(DONT_USE)" \
	    RUN_SCRIPT=$(CURDIR)/flow/block_views.tcl VIEWS_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(HANDOFF) \
	    VIEWS_ODB=$(CURDIR)/$(TOP_FINAL)/6_final.odb VIEWS_SPEF=$(CURDIR)/$(TOP_FINAL)/6_final.spef \
	    RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  test -s $(HANDOFF)/saale_tcl_$$corner.lib || exit 1; \
	done
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/saale_tcl.gds
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/saale_tcl.spef
	mkdir -p $(HANDOFF)/constraints && \
	  cp constraints/saale_tcl.sdc constraints/saale_tcl.func.sdc constraints/saale_tcl.shift.sdc $(HANDOFF)/constraints/

# The model check compares every data port in function mode (views mode at
# the tile) and the scan ports in shift mode, at all three corners. An arc
# that either side cannot time fails, except those listed here: the test
# controls are held by case analysis in every mode, the asynchronous resets'
# hold is false, in the block's function mode the scan inputs' setup and the
# scan outputs are false (shift mode compares them), and bit 0 of both AXI
# responses is tied low, since the block answers only OKAY and SLVERR.
MODEL_SCAN = --mode shift 'scan_in*' 'scan_out*'
MODEL_TILE_UNTIMED = --untimed views in scan_en '*' --untimed views in test_mode '*'
MODEL_TOP_UNTIMED = --untimed func in scan_en '*' --untimed func in test_mode '*' \
  --untimed func in rst_n min --untimed func in axi_rst_n min \
  --untimed func in 'scan_in*' max --untimed func out 'scan_out*' '*' \
  --untimed func out 's_axi_bresp[0]' '*' --untimed func out 's_axi_rresp[0]' '*'

check-model:
	$(PYTHON_EXE) scripts/check_model.py --level saale_tile --config flow/saale_tile.mk \
	  --odb $(CHECK_TILE_ODB) --spef $(CHECK_TILE_SPEF) --sdc constraints/saale_tile.views.sdc \
	  --mode views $(MODEL_SCAN) $(MODEL_TILE_UNTIMED) \
	  --lib 'build/saale_tile/saale_tile_{corner}.lib' --work build/checks/model_tile
	$(PYTHON_EXE) scripts/check_model.py --level saale_tcl --config flow/saale_tcl.mk \
	  --odb $(CHECK_TOP_ODB) --spef $(CHECK_TOP_SPEF) --sdc constraints/saale_tcl.views.sdc \
	  --mode func $(MODEL_SCAN) $(MODEL_TOP_UNTIMED) \
	  --lib '$(HANDOFF)/saale_tcl_{corner}.lib' --work build/checks/model_tcl

check-abutment:
	$(PYTHON_EXE) scripts/check_abutment.py --lef $(HANDOFF)/saale_tcl.lef \
	  --lib '$(HANDOFF)/saale_tcl_{corner}.lib' --work build/checks/abutment

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command at each, the
# block's views, and the project's own checks. Every step runs, and the
# target fails if any of them failed. Steps that need nothing of each other
# run side by side, each with its log and exit code in build/make_signoff/:
# the tile's sign-off beside the block's flow, and once the block's final
# database is written, its sign-off and the own checks beside the block's
# views and the checks on them. Each
# own check has its own work folder, since the scan and reset checks write
# the same netlists and the two flat timing checks the same logs.
# SIGNOFF_ARGS=--release applies the release bars at both levels.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS = build/make_signoff
SIGNOFF_LATE = top-signoff check-scan check-reset check-flat-timing check-clock check-area
SIGNOFF_VIEWS = handoff-views check-model check-abutment
signoff_step = { CHECKS_DIR=$(CURDIR)/build/checks/$(1) $(MAKE) -j1 --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_LOGS)/$(1).rc; }

.PHONY: top-signoff

top-signoff:
	signoff run signoff/saale_tcl.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/tcl_full

signoff:
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_step,tile-views)
	$(call signoff_step,tile-signoff) & $(call signoff_step,top-straps); wait
	for step in $(SIGNOFF_LATE); do $(call signoff_step,$$step) & done; \
	  for step in $(SIGNOFF_VIEWS); do $(call signoff_step,$$step); done; wait
	status=0; for step in tile-views tile-signoff top-straps $(SIGNOFF_LATE) $(SIGNOFF_VIEWS); do \
	  code=$$(cat $(SIGNOFF_LOGS)/$$step.rc 2>/dev/null || echo missing); \
	  echo "make signoff: $$step exit $$code"; [ "$$code" = 0 ] || status=1; \
	done; \
	grep -H "^SIGNOFF " $(SIGNOFF_LOGS)/tile-signoff.log $(SIGNOFF_LOGS)/top-signoff.log || status=1; exit $$status
