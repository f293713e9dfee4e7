# ROUTED ECO
# The routed block before its finish stage. Two kinds of leftovers are
# repaired in one pass of the detailed router:
# - Router leftovers: the router can stop at its last iteration with a few
#   violations (release-1: 7 after eight iterations, two of them shorts on
#   M2; block-route-16: 6 after sixteen, M3 spacing to the supply via
#   stacks). Every signal net that a violation in its report names loses its
#   wires. Supply nets are never touched.
# - Slew and capacitance (with SAALE_ECO_SLEW at 1, see below): the routed
#   wires came out slower than the global
#   route's estimate, and block-route-16 kept 38 pins over the slew limit at
#   SS (up to 425.9 ps against 320) after a repair at global route with a
#   margin of 30%. The wires are extracted in a session of their own as the
#   finish stage extracts them, and the misses are read on those parasitics;
#   repair_design then works on estimates (see REPAIR below); new and
#   resized cells are legalised with every other cell locked, and each net
#   that reaches a new, resized or moved cell loses its wires.
# The router then routes the nets without wires again on the rest of the
# block's wiring, which stays. With no violation of either kind the database
# is written unchanged and the router does not run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_in.odb 5_route_in.sdc
set ::clock_tree_built 1
source $::env(SAALE_SDC)
source $::env(PROJECT_ROOT)/flow/top_dpl_reach.tcl
source $::env(PROJECT_ROOT)/flow/top_repair.tcl

set block [ord::get_db_block]

# ROUTER REPORT
set report $::env(SAALE_DRC_REPORT)
if {![file readable $report]} {
  utl::error FLW 9350 "Routed ECO: no router report at $report."
}
set handle [open $report]
set text [read $handle]
close $handle
set violations [regexp -all {violation type:} $text]
set drc_nets {}
foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 9351 "Routed ECO: the router's report names net $name, which the database does not hold."
  }
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
    dict set drc_nets $name 1
  }
}
if {$violations > 0 && [dict size $drc_nets] == 0} {
  utl::error FLW 9352 "Routed ECO: $violations router violations, but no signal net to route again."
}

# EXTRACTION
# Only for the slew and capacitance repair (SAALE_ECO_SLEW at 1): the kit's
# extraction rules, one set for every corner, as in the finish stage. An
# extraction changes the wires of the session's database: on block-route-17
# a router run after one counted 243,295 violations a fifth of the way into
# its first iteration, where the router without one had counted none at that
# point on block-route-16's database, and a database written after one had
# 53,917 routing violations at sign-off (flow/extract_spef.tcl).
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $text]
}
# The parasitics therefore come from an extraction of the router's database in
# a session of its own (flow/extract_spef.tcl, SAALE_ECO_SPEF), read here for
# every corner as the sign-off reads them.
set misses 0
if {$::env(SAALE_ECO_SLEW)} {
  set spef $::env(SAALE_ECO_SPEF)
  if {![file readable $spef]} {
    utl::error FLW 9354 "Routed ECO: no parasitics at $spef."
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
  report_slack "routed, extracted"
  set misses [electrical_misses]
}
utl::report "Routed ECO: $violations router violations on [dict size $drc_nets] signal nets, $misses slew and capacitance misses"
# The repair's own router pass stopped on block-route-17 (59 router
# violations, 36 misses, 110 buffers in 86 nets, 226 nets to route): in its
# first iteration, "pin not visited" on nets routed by the incremental global
# route (checkConnectivity break on win_data[262]).

if {$violations == 0 && $misses == 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  utl::report "Routed ECO done: nothing to repair, no routing"
  exit 0
}

# NETLIST BEFORE REPAIR
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lsort $pins
}
set masters [instance_masters]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# REPAIR
# The repair estimates every net at M2's resistance and capacitance, since the
# routed block's long wires came out slower than the platform's mean layer
# (block-eco-1); that is pessimistic against the extraction, so it also takes
# near misses: on block-route-16's threshold ECO 18 misses on the extracted
# wires, 108 nets repaired with 121 buffers and 233 nets to route again.
set changed 0
if {$misses > 0} {
  remove_fillers
  source $::env(PROJECT_ROOT)/flow/top_grt_layers.tcl
  global_route -start_incremental -allow_congestion -congestion_iterations 3
  est::set_parasitics_src placement
  set_wire_rc -signal -layer M2
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin $::env(SAALE_ECO_SLEW_MARGIN) -cap_margin $::env(SAALE_ECO_SLEW_MARGIN) -verbose
  set changed [legalize_repaired $masters]
}

# WIRES TO ROUTE AGAIN
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set redo [expr {[dict exists $drc_nets $name] || ![dict exists $connections $name]
    || [dict get $connections $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $locations $inst_name] || [dict get $locations $inst_name] ne [[$iterm getInst] getLocation]
        || [dict get $masters $inst_name] ne [[[$iterm getInst] getMaster] getName]} {
      set redo 1
    }
  }
  if {$redo} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::report "Routed ECO: $changed cells new or resized, $touched nets to route again"
orfs_write_db $::env(RESULTS_DIR)/5_4_route_eco_placed.odb
# A trial may stop here, before the router (SAALE_ROUTE_ECO_STOP=placed).
if {[info exists ::env(SAALE_ROUTE_ECO_STOP)] && $::env(SAALE_ROUTE_ECO_STOP) eq "placed"} {
  report_slack "repaired, before routing"
  utl::report "Routed ECO stopped before routing"
  exit 0
}

# ROUTING
if {$misses > 0} {
  global_route -end_incremental -allow_congestion -congestion_iterations 3 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
}
# The router can stop at the end of its first iteration on a pin of an
# untouched net that has lost its access point (DRT-1231; block-route-16: a
# scan enable pin of a record store's flop, 17 minutes in). That net loses
# its wire too and the router runs again.
set drc_out $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set_thread_count $::env(NUM_CORES)
for {set attempt 1} {1} {incr attempt} {
  file delete -force $drc_out
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_out \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  # Every pin that the router names loses its net's wire: block-route-20's
  # router named two in its first attempt, and one a time took an attempt
  # (about ten minutes) each.
  set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $log]
  if {$attempt == 6 || ![llength $pins]} {
    error $message
  }
  foreach {- inst_name pin_name} $pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      regsub -all {\\} $inst_name {} plain
      set inst [$block findInst $plain]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 9353 "Routed ECO: the router names instance $inst_name, which the database does not hold."
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::report "Routed ECO: $inst_name/$pin_name had no access point, [$net getName] routed again"
  }
}
set left 0
if {[file readable $drc_out]} {
  set handle [open $drc_out]
  set left [regexp -all {violation type:} [read $handle]]
  close $handle
}
if {$misses > 0} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
utl::report "Routed ECO done: $changed cells, $touched nets routed again, $left router violations left"
