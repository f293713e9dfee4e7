# BLOCK REPAIR
# Clock-gate leaves, slew, capacitance, setup and hold, shared by the block's
# repair at global route (flow/top_grt_repair.tcl) and on the routed database
# (flow/top_eco.tcl). The caller loads the design, sets the parasitics and
# wraps the legalisation in its own incremental global route.

proc worst {scene delay} {
  get_property [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack -group_path_count 1] 0] slack
}

proc failing {scene delay} {
  llength [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0 \
    -group_path_count 100000 -unique_paths_to_endpoint]
}

proc report_slack {label} {
  foreach scene $::env(CORNERS) {
    utl::report [format "REPAIR %s %s: setup %.1f ps (%d failing), hold %.1f ps (%d failing)" $label $scene \
      [worst $scene max] [failing $scene max] [worst $scene min] [failing $scene min]]
  }
}

# The master of every instance before repair, by name
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# With gates at 1 the clock-gate leaves are buffered first; later rounds of
# the repair at global route repair the rest only.
proc repair_block {{gates 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_dont_use $::env(DONT_USE_CELLS)
  if {$gates} {
    buffer_gate_leaves
  }

  # SLEW, CAPACITANCE AND TIMING
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  report_slack "after design repair"
  repair_timing -setup -setup_margin $::env(SAALE_REPAIR_SETUP_MARGIN_PS) -repair_tns 100 \
    -skip_buffer_removal -verbose
  report_slack "after setup repair"
  repair_timing -hold -hold_margin $::env(SAALE_REPAIR_HOLD_MARGIN_PS) -skip_buffer_removal -verbose
  report_slack "after hold repair"
}

proc buffer_gate_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # CLOCK-GATE LEAVES
  # The record stores' gates (ICGx4, the largest) drive their 20 registers
  # directly, and the tree builder left them without a buffer: 72 ps of slew
  # at SS and 81.8 ps at TT, against 60 ps at TT (block-route-8). A gate
  # whose registers see more than the threshold at SS gets a BUFx12f at
  # their centre.
  set gate_slew $::env(SAALE_REPAIR_GATE_SLEW_PS)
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
  utl::report "REPAIR: $gates clock-gate outputs over $gate_slew ps buffered"
}

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked while the legaliser runs, so that only the
# cells that repair touched can move. Returns their number.
proc legalize_repaired {masters} {
  set changed 0
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $changed
}
