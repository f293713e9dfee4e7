source $::env(SCRIPTS_DIR)/load.tcl
# The database carries the threshold swaps of tile_eco_apply.tcl with the
# router's patch wires. The first ECO session's extraction stands for its
# parasitics, since an extraction in this session would drop those wires
# from the database that it writes.
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}

proc worst {scene delay} {
  get_property [lindex [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] 0] slack
}

proc report_slack {label} {
  foreach scene $::env(CORNERS) {
    utl::report [format "ECO repair %s %s: setup %.1f ps, hold %.1f ps" $label $scene \
      [worst $scene max] [worst $scene min]]
  }
}
report_slack before

set block [ord::get_db_block]
set margin $::env(TILE_ECO_REPAIR_MARGIN_PS)
if {[worst slow max] >= $margin} {
  utl::report "ECO repaired: setup within the margin of $margin ps, nothing changed"
  exit
}

# NETLIST BEFORE REPAIR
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

# SETUP REPAIR
# Resizing, threshold and pin swaps and cloning only. Rebuffering on the
# routed database stopped on a short net whose global route it could not
# follow (RSZ-0074, a route to 1 of 3 pins), with the guides read back or
# made afresh, and without a global router in the session any netlist change
# crashed in its callbacks. Buffers are not removed either, since a removed
# buffer merges two nets whose wires would still run to its pins.
remove_fillers
global_route -start_incremental
est::set_parasitics_src placement
set_dont_use $::env(DONT_USE_CELLS)

# LONG WIRES ON FAILING PATHS
# The repair cannot buffer here, so a driver on a path under the margin
# that is not itself a strong buffer and spans 20 um or more gets a buffer
# at its output. In tile-route-7 a scan flop's QN (SDFHx1) drove 14.5 fF
# round the window buffer with 167 ps of slew, 112 ps of its 178 ps to the
# next buffer.
proc span {net} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  expr {double($x1 - $x0 + $y1 - $y0) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set long_buffer [lindex [get_lib_cells */BUFx6f_ASAP7_75t_SL] 0]
set buffered {}
foreach path_end [find_timing_paths -scenes slow -path_delay max -slack_max $margin \
                    -group_path_count 200 -unique_paths_to_endpoint] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set master [[$iterm getInst] getMaster]
    if {$net eq "NULL" || [lsearch -exact $buffered [$net getName]] >= 0
        || [regexp {^BUFx([0-9]+)} [$master getName] -> size] && $size >= 6} {
      continue
    }
    set length [span $net]
    if {$length < 20.0} {
      continue
    }
    # A net named as an instance would make its SPEF nodes (net:N) read as
    # that instance's pins, so the new nets get names of their own.
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $long_buffer -net [get_nets -of_objects $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_long -net_name eco_long_net
    lappend buffered [$net getName]
    utl::report [format "ECO repair: %s (%s) spans %.1f um, buffered" [$net getName] [$master getName] $length]
  }
}

# LATER CAPTURE CLOCK
# Registers that capture under the margin, whose own paths out have 100 ps
# to spare and whose D pins 20 ps of hold at FF, get BUFx2 stages in front
# of their clock pins, one chain for each leaf net, about 20 ps a stage at
# SS, up to three stages, until the worst of them meets the margin. Their
# scan inputs may lose hold, which the hold repair below restores. In
# tile-route-8 they were the amplitude product's scale_low[48] to [51],
# with over 300 ps on their paths out. Resizing on this layout gained
# nothing once routed (21 ps estimated), so the clock comes first.
proc register_slacks {register} {
  set out [find_timing_paths -from $register -scenes slow -path_delay max -group_path_count 1]
  set out_slack [expr {[llength $out] ? [get_property [lindex $out 0] slack] : 1e6}]
  set in [find_timing_paths -to $register -scenes slow -path_delay max -group_path_count 1]
  set setup_slack [expr {[llength $in] ? [get_property [lindex $in 0] slack] : 1e6}]
  set hold [find_timing_paths -to [get_pins -of_objects $register -filter "name==D"] -scenes fast \
    -path_delay min -group_path_count 1]
  set hold_slack [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : 1e6}]
  list $setup_slack $out_slack $hold_slack
}

set late_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
set late_registers [dict create]
foreach path_end [find_timing_paths -scenes slow -path_delay max -slack_max $margin \
                    -group_path_count 50 -unique_paths_to_endpoint] {
  set register [get_cells -of_objects [get_property $path_end endpoint]]
  dict set late_registers [get_full_name $register] $register
}
set late_groups [dict create]
dict for {name register} $late_registers {
  set inst [sta::sta_to_db_inst $register]
  if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock_pin [get_pins -of_objects $register -filter "name==CLK"]
  dict lappend late_groups [get_full_name [get_nets -of_objects $clock_pin]] $register
}
dict for {leaf registers} $late_groups {
  for {set stage 1} {$stage <= 3} {incr stage} {
    set worst 1e6
    set room 1
    foreach register $registers {
      lassign [register_slacks $register] setup_slack out_slack hold_slack
      set worst [expr {min($worst, $setup_slack)}]
      if {$out_slack < 100.0 || $hold_slack < $::env(HOLD_SLACK_MARGIN) + 10.0} {
        set room 0
      }
    }
    if {$worst >= $margin || !$room} {
      break
    }
    set clock_pins {}
    foreach register $registers {
      lappend clock_pins [get_pins -of_objects $register -filter "name==CLK"]
    }
    lassign [[sta::sta_to_db_pin [lindex $clock_pins 0]] getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $late_buffer -net [get_nets -of_objects [lindex $clock_pins 0]] \
      -load_pins $clock_pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_late -net_name eco_late_net
    utl::report [format "ECO repair: leaf %s, %d registers at %.1f ps, clock stage %d" \
      $leaf [llength $registers] $worst $stage]
  }
}
report_slack "clocked later, wires estimated"

repair_timing -setup -setup_margin $margin -skip_buffering -skip_buffer_removal -verbose
report_slack "repaired, wires estimated"

# Hold after the setup repair, to the flow's margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked while the legalizer runs, so that only the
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
utl::report "ECO repair: $changed cells new or resized, $touched nets routed again"

# ROUTING
# Read back under the tree's double-spacing rule, the root nets' own wires
# gave 110 spacing violations against the rails at their drivers' pins,
# which 64 iterations of the router left as they were. Those wires keep
# their shapes, and the nets take the default rule, the spacing to which
# sign-off holds them.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -end_incremental
# The detailed router can stop on a pin of an untouched net that has lost
# its access point (DRT-1231, a scan enable pin beside a hold buffer here).
# That net loses its wire too and the router runs again.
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
  utl::report "ECO repair: $inst_name/$pin_name had no access point, [$net getName] routed again"
}
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
if {$violations || ![design_is_routed]} {
  utl::error FLW 3 "ECO repair: $violations routing violations or unrouted nets, see $drc_report"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb

# ROUTED RESULT
# Extraction comes after the database is written, since it drops the
# router's patch wires from this session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_repair.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_repair.spef
}
report_slack after
utl::report "ECO repaired: $changed cells, $touched nets"
