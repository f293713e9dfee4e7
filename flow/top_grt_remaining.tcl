source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SAALE_GRT_TO).odb 5_1_grt.sdc
source_step_tcl PRE GLOBAL_ROUTE

# NETS WITHOUT GUIDES
# The clock pass left 161 clock-gate output nets without routes, and the
# signal pass held them back, so the detailed router refused the database
# (no routes, block-route-8). They are routed here alone; nets with no sink
# or no driver stay without guides, as in every earlier run.
set block [ord::get_db_block]
set held {}
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getGuides]]} {
    $net setSpecial
    lappend held $net
  } else {
    incr open
  }
}
utl::report "Nets without guides after the two passes: $open"
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
foreach net $held {
  $net clearSpecial
}

set open 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && ![llength [$net getGuides]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
if {$open} {
  utl::error FLW 9342 "$open connected nets have no global route."
}
if {![grt::have_routes]} {
  utl::error FLW 9343 "The database holds no global routes for the detailed router."
}

orfs_write_db $::env(RESULTS_DIR)/$::env(SAALE_GRT_TO).odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
utl::report "global route done"
