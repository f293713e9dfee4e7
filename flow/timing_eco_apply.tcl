# TIMING ECO ON THE ROUTED DATABASE
# The edits of the one-corner sessions (flow/timing_eco.tcl) are replayed on
# the routed database. Resized and new cells are legalised with every other
# cell locked, each net that reaches one of them loses its wires, and the
# router routes those nets on the rest of the wiring. With no edit the
# database is written unchanged and the router does not run.
#
# Where the router ends with violations, the routed database is written as
# 5_route_drt.odb with its report, and the stage runs this script again with
# SAALE_TE_REROUTE set (a session of its own, since a second router run in
# one session of the block outgrew the memory): every signal net that the
# report names loses its wires, and the router routes them again on the
# rest. On block-route-24 the first run stopped at 41 violations, shorts and
# end-of-line spacing between the nets of two resized buffers and their
# neighbours, which the router no longer moved.
source $::env(SCRIPTS_DIR)/load.tcl
set reroute [expr {[info exists ::env(SAALE_TE_REROUTE)] && $::env(SAALE_TE_REROUTE) ne ""}]
load_design [expr {$reroute ? "5_route_drt.odb" : "5_route_in.odb"}] 5_route_in.sdc
source $::env(PROJECT_ROOT)/flow/timing_eco_edits.tcl
if {[info exists ::env(SAALE_TE_LAYERS_TCL)] && $::env(SAALE_TE_LAYERS_TCL) ne ""} {
  source $::env(SAALE_TE_LAYERS_TCL)
}
set block [ord::get_db_block]
set drc_out $::env(REPORTS_DIR)/5_route_timing_eco_drc.rpt

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    regsub -all {\\} $name {} plain
    set net [$::block findNet $plain]
  }
  return $net
}

if {$reroute} {
  # NETS THAT THE LAST ROUTER RUN LEFT IN VIOLATION
  if {![file readable $drc_out]} {
    utl::error FLW 9375 "Timing ECO reroute: no router report at $drc_out."
  }
  set handle [open $drc_out]
  set report [read $handle]
  close $handle
  set names {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact $names $name] < 0} {
          lappend names $name
        }
      }
    }
  }
  set markers [regexp -all {violation type:} $report]
  if {$markers == 0 || ![llength $names]} {
    utl::error FLW 9376 "Timing ECO reroute: the router report names $markers violations and [llength $names] nets."
  }
  remove_fillers
  global_route -start_incremental -allow_congestion
  set torn 0
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL"} {
      utl::error FLW 9377 "Timing ECO reroute: the router names net $name, which the database does not hold."
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr torn
  }
  utl::report "Timing ECO reroute: $markers violations on [llength $names] nets, $torn signal nets routed again"
  global_route -end_incremental -allow_congestion
  set changed 0
  set touched $torn
}
set list $::env(SAALE_TE_EDITS)
if {![file readable $list]} {
  utl::error FLW 9372 "Timing ECO: no edit list at $list."
}
set handle [open $list]
set count [regexp -all -line {^eco_} [read $handle]]
close $handle
if {!$reroute && $count == 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  utl::report "Timing ECO applied: no edits, no routing"
  exit 0
}

if {!$reroute} {
# NETLIST BEFORE THE EDITS
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lsort $pins
}
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# EDITS
remove_fillers
global_route -start_incremental -allow_congestion
source $list
utl::report "Timing ECO: [llength $::edits] edits replayed"

# PLACEMENT
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO ROUTE AGAIN
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set redo [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {![dict exists $locations $inst_name] || [dict get $locations $inst_name] ne [$inst getLocation]
        || [dict get $masters $inst_name] ne [[$inst getMaster] getName]} {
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
utl::report "Timing ECO: $changed cells new or resized, $touched nets to route again"
global_route -end_incremental -allow_congestion
}

# ROUTING
# The router can stop at the end of its first iteration on a pin of an
# untouched net that has lost its access point (DRT-1231). Every pin that it
# names loses its net's wire and the router runs again.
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
      utl::error FLW 9373 "Timing ECO: the router names instance $inst_name, which the database does not hold."
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::report "Timing ECO: $inst_name/$pin_name had no access point, [$net getName] routed again"
  }
}
set left 0
if {[file readable $drc_out]} {
  set handle [open $drc_out]
  set left [regexp -all {violation type:} [read $handle]]
  close $handle
}
if {$left} {
  orfs_write_db $::env(RESULTS_DIR)/5_route_drt.odb
  utl::report "Timing ECO routed with $left router violations, written as 5_route_drt.odb"
  exit 0
}
if {![design_is_routed]} {
  utl::error FLW 9374 "Timing ECO: unrouted nets after the router, see $drc_out"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
utl::report "Timing ECO applied: $changed cells, $touched nets routed again"
