source $::env(SCRIPTS_DIR)/load.tcl
# The global routes of the clock and signal passes and of the nets routed
# last (flow/top_global_route.tcl, flow/top_grt_remaining.tcl).
load_design 5_1_grt_unrepaired.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(SAALE_SDC)
source $::env(PROJECT_ROOT)/flow/top_grt_layers.tcl
source $::env(PROJECT_ROOT)/flow/top_repair.tcl

# REPAIR AT GLOBAL ROUTE
# Until block-route-8 nothing repaired the block after global routing: its
# tree database met setup on placement estimates (+1.9 ps at SS), and the
# routed block missed it by 550 ps, since the global router takes many long
# wires round the strip beside the tiles, whose vertical tracks are full.
# One template net from x = 92 um, y = 173 um to three loads on the same
# vertical line 172 um apart has 701 um of wire (M5 and M7 along the die's
# west edge, M2 through a channel) and 122 fF. The global routes give the
# same figure (121 fF, -597 ps), so the repair reads them.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_slack "global routes"

# With no rounds asked for (the block's default, block-route-10) the global
# routes go on unrepaired.
set changed 0
if {$::env(SAALE_REPAIR_ROUNDS) > 0} {
  # The resizer routes the nets it changes through the global router as it
  # goes. In the block's overflow the router's stock 50 congestion iterations
  # ran for over 20 minutes on one such call (block-eco-1), so it stops after
  # a few and leaves the overflow to the detailed router.
  set iterations $::env(SAALE_REPAIR_GRT_ITERATIONS)
  # The legaliser builds its grid when it first runs; without that the
  # resizer's first buffer stopped the session on a floating-point exception
  # in the legaliser (dpl::Opendp::pointOffMacro), with or without a call to
  # remove_fillers first. The placement is legal, so this run moves nothing,
  # and any net that it did touch would be routed again.
  global_route -start_incremental -allow_congestion -congestion_iterations $iterations
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_iterations $iterations
  grt::set_allow_congestion 1
  grt::set_congestion_iterations $iterations
  # The resizer's own estimate of the wires it changes came out optimistic:
  # on block-route-8's global routes one round ended at -28.6 ps, and -155.3 ps
  # once the new nets had been routed with the overflow. The repair therefore
  # runs again on the new routes, for at most SAALE_REPAIR_ROUNDS rounds.
  for {set round 1} {$round <= $::env(SAALE_REPAIR_ROUNDS)} {incr round} {
    set masters [instance_masters]
    repair_block [expr {$round == 1}]
    global_route -start_incremental -allow_congestion -congestion_iterations $iterations
    set moved [legalize_repaired $masters]
    incr changed $moved
    global_route -end_incremental -allow_congestion -congestion_iterations $iterations \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt
    estimate_parasitics -global_routing
    report_slack "round $round, repaired and routed"
    utl::report "REPAIR: round $round, $moved cells new or resized"
    if {[worst slow max] >= 0 && [worst slow min] >= 0 && [worst fast min] >= 0} {
      break
    }
  }
  utl::report "REPAIR: $changed cells new or resized in all"
}

# SLEW AT GLOBAL ROUTE
# Routed wires came out slower than the global routes' estimate: final-14
# had 96 pins over the slew limit at SS on its global routes and 410 after
# routing. With SAALE_GRT_SLEW_MARGIN (percent) above 0, repair_design runs
# once with that margin on slew and two thirds of it on capacitance, and
# only the nets it touched are routed again. On block-route-14's global
# routes a margin of 30 took the misses from 96 to 0 with 674 cells new or
# resized, and setup at SS from -5.6 to -11.4 ps at three AXI ports.
if {$::env(SAALE_GRT_SLEW_MARGIN) > 0} {
  set margin $::env(SAALE_GRT_SLEW_MARGIN)
  set masters [instance_masters]
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental -allow_congestion -congestion_iterations 5
  repair_design -slew_margin $margin -cap_margin [expr {$margin * 2 / 3}]
  # HOLD AT GLOBAL ROUTE
  # The tree stage repairs hold on placement estimates, and the routed
  # block's hold misses were already on the global routes: block-route-20 had
  # -20.7 ps at FF there and -20.4 ps after routing. The threshold ECO on the
  # routed block can only make cells slower, and left one scan hop
  # (u_axi.u_core_sync.sync_out into u_axi.req, three BUFx2 already on it)
  # 2.1 ps short at FF. So hold is repaired here with buffers, to
  # SAALE_GRT_HOLD_MARGIN_PS (0 leaves it out), on the same incremental
  # routes, and the full global route that follows routes the new cells.
  if {$::env(SAALE_GRT_HOLD_MARGIN_PS) > 0} {
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $::env(SAALE_GRT_HOLD_MARGIN_PS) -skip_buffer_removal -verbose
  }
  set moved [legalize_repaired $masters]
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  estimate_parasitics -global_routing
  report_slack "slew and hold repaired and routed"
  utl::report "REPAIR: slew at a margin of $margin%, hold to $::env(SAALE_GRT_HOLD_MARGIN_PS) ps, $moved cells new or resized"
}

# Every connected net keeps a global route for the detailed router.
set block [ord::get_db_block]
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && ![llength [$net getGuides]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
if {$open} {
  utl::error FLW 9344 "$open connected nets have no global route after repair."
}

# With rounds run, the block's global route is done again on the repaired
# placement (SAALE_REPAIR_TO is 5_1_grt_repaired): the detailed router met
# the incremental guides of the repair's nets with 119,191 violations
# (block-route-10), and a full global route of block-route-11's repaired
# placement with 44,571, as block-route-8's did without repair.
orfs_write_db $::env(RESULTS_DIR)/$::env(SAALE_REPAIR_TO).odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
utl::report "global route done"
