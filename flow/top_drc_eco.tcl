# ROUTER LEFTOVERS
# The detailed router can stop at its last iteration with a few violations:
# the release run's block kept 7 after eight iterations, two of them shorts
# on M2 (release-1). This stage reads the routed database and the router's
# violation report, takes the wires off every signal net that a violation
# names, and lets the router route those nets again on the rest of the
# block's wiring, which stays. Supply nets are never touched; a violation
# against one costs the signal net beside it its wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_in.odb 5_route_in.sdc

set block [ord::get_db_block]
set report $::env(SAALE_DRC_REPORT)
if {![file readable $report]} {
  utl::error FLW 9350 "DRC ECO: no router report at $report."
}
set handle [open $report]
set text [read $handle]
close $handle

set violations [regexp -all {violation type:} $text]
set names {}
foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
  dict set names $name 1
}
set destroyed 0
set skipped {}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 9351 "DRC ECO: the report names net $name, which the database does not hold."
  }
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    lappend skipped $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::report "DRC ECO: $violations violations in the report, wires of $destroyed nets taken off, supply nets left: [join $skipped { }]"
if {$violations > 0 && $destroyed == 0} {
  utl::error FLW 9352 "DRC ECO: $violations violations, but no signal net to route again."
}

# The router's own settings of the flow, with the guides that global routing
# left in the database. The router can stop at the end of its first
# iteration on a pin of an untouched net that has lost its access point
# (DRT-1231; block-route-16: a scan enable pin of a record store's flop, 17
# minutes in). That net loses its wire too and the router runs again.
set_thread_count $::env(NUM_CORES)
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 4 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $log -> inst_name pin_name]} {
    error $message
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    regsub -all {\\} $inst_name {} plain
    set inst [$block findInst $plain]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 9353 "DRC ECO: the router names instance $inst_name, which the database does not hold."
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::report "DRC ECO: $inst_name/$pin_name had no access point, [$net getName] routed again"
}

set left 0
if {[file readable $::env(REPORTS_DIR)/5_route_drc_eco.rpt]} {
  set handle [open $::env(REPORTS_DIR)/5_route_drc_eco.rpt]
  set left [regexp -all {violation type:} [read $handle]]
  close $handle
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
utl::report "DRC ECO done: $left violations left"
