source $::env(SCRIPTS_DIR)/load.tcl
# The routed database and the parasitics extracted from it by the finish
# stage of the same run, both copied into this variant by the Makefile.
load_design 5_route_in.odb 5_route_in.sdc
set ::clock_tree_built 1
source $::env(SAALE_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_in.spef
}
source $::env(PROJECT_ROOT)/flow/top_dpl_reach.tcl

source $::env(PROJECT_ROOT)/flow/top_repair.tcl
report_slack "routed, extracted"

# NETLIST BEFORE REPAIR
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# REPAIR SESSION
# Unchanged nets keep their extracted parasitics. New and changed nets are
# estimated at M2's resistance and capacitance, since the routed block's
# long wires came out slower than the platform's mean layer: a BUFx5 took
# 240 ps over 119 um beside the tiles.
remove_fillers
# The layers and adjustments of the block's global route, for the touched
# nets.
source $::env(PROJECT_ROOT)/flow/top_grt_layers.tcl
# The touched nets meet the block's overflow again, and the router's stock
# 50 congestion iterations ran for over 20 minutes on 6,241 nets without an
# end, so it stops after three and leaves the rest to the detailed router.
global_route -start_incremental -allow_congestion -congestion_iterations 3
est::set_parasitics_src placement
set_wire_rc -signal -layer M2
repair_block
set changed [legalize_repaired $masters]

# WIRES OF TOUCHED NETS
# A net whose pins changed, or that reaches a new, resized or moved cell,
# loses its wire and is routed again.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set redo [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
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
utl::report "ECO: $changed cells new or resized, $touched nets routed again"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

# ROUTING
global_route -end_incremental -allow_congestion -congestion_iterations 3 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# The detailed router can stop on a pin of an untouched net that has lost
# its access point (DRT-1231). That net loses its wire too and the router
# runs again.
set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  file delete -force $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 5 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $log -> inst_name pin_name]} {
    error $message
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::report "ECO: $inst_name/$pin_name had no access point, [$net getName] routed again"
}
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
if {$violations || ![design_is_routed]} {
  utl::error FLW 9350 "ECO: $violations routing violations or unrouted nets, see $drc_report"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
utl::report "ECO repaired: $changed cells, $touched nets"
