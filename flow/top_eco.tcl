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

proc worst {scene delay} {
  get_property [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack -group_path_count 1] 0] slack
}

proc failing {scene delay} {
  llength [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0 \
    -group_path_count 100000 -unique_paths_to_endpoint]
}

proc report_slack {label} {
  foreach scene $::env(CORNERS) {
    utl::report [format "ECO %s %s: setup %.1f ps (%d failing), hold %.1f ps (%d failing)" $label $scene \
      [worst $scene max] [failing $scene max] [worst $scene min] [failing $scene min]]
  }
}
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
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK-GATE LEAVES
# The record stores' gates (ICGx4, the largest) drive their 20 registers
# directly, and the tree builder left them without a buffer: 72 ps of slew
# at SS and 81.8 ps at TT, against 60 ps at TT. A gate whose registers see
# more than the threshold at SS gets a BUFx12f at their centre.
set gate_slew $::env(SAALE_ECO_GATE_SLEW_PS)
set gate_buffer [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0]
set gates 0
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  set output [get_pins -of_objects $cell -filter "direction==output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
  set slew 0.0
  set x 0
  set y 0
  foreach pin $loads {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  if {$slew <= $gate_slew || ![llength $loads]} {
    continue
  }
  set location [list [expr {double($x) / [llength $loads] / $dbu}] [expr {double($y) / [llength $loads] / $dbu}]]
  insert_buffer -buffer_cell $gate_buffer -net [get_nets -of_objects $output] -location $location \
    -buffer_name eco_gate_buffer -net_name eco_gate_net
  incr gates
}
foreach net [$block getNets] {
  if {[string match eco_gate_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}
utl::report "ECO: $gates clock-gate outputs over $gate_slew ps buffered"

# SLEW, CAPACITANCE AND TIMING
repair_design -slew_margin 20 -cap_margin 20 -verbose
report_slack "after design repair, new wires estimated"
repair_timing -setup -setup_margin $::env(SAALE_ECO_SETUP_MARGIN_PS) -repair_tns 100 \
  -skip_buffer_removal -verbose
report_slack "after setup repair, new wires estimated"
repair_timing -hold -hold_margin $::env(SAALE_ECO_HOLD_MARGIN_PS) -skip_buffer_removal -verbose
report_slack "after hold repair, new wires estimated"

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked while the legaliser runs, so that only the
# cells that repair touched can move.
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
