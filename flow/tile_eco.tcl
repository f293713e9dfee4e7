source $::env(SCRIPTS_DIR)/load.tcl
# The analysis runs on the routed database before fill's copy. Extraction
# drops the router's patch wires from the session's database, so this
# session writes only the list of swaps, and tile_eco_apply.tcl applies it
# to a fresh copy.
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# ROUTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc report_slack {label} {
  foreach scene $::env(CORNERS) {
    set setup [get_property [lindex [find_timing_paths -scenes $scene -path_delay max -group_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -scenes $scene -path_delay min -group_path_count 1] 0] slack]
    utl::report [format "ECO %s %s: setup %.1f ps, hold %.1f ps" $label $scene $setup $hold]
  }
}
report_slack before

# SETUP BY THRESHOLD SWAP
# Cells on the paths that come within the target of a setup miss at SS move
# to the next faster threshold of the same cell (R to L, L to SL). Size and
# pins stay, so the routing is kept as it is.
set target $::env(TILE_ECO_SETUP_PS)
set faster {R L L SL}
set db [ord::get_db]
set swaps 0
set ::eco_swaps {}
for {set round 0} {$round < 5} {incr round} {
  set paths [find_timing_paths -scenes slow -path_delay max -slack_max $target \
    -group_path_count 50 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt] || [string match *DFF* $master]
          || [string match SDF* $master] || [string match *clkbuf* [$inst getName]]} {
        continue
      }
      set new $stem[dict get $faster $vt]
      if {[$db findMaster $new] eq "NULL"} {
        continue
      }
      replace_cell [$inst getName] $new
      lappend ::eco_swaps [list [$inst getName] $new]
      incr swaps
      incr changed
    }
  }
  utl::report "ECO round $round: [llength $paths] paths within $target ps, $changed cells swapped"
  if {!$changed} {
    break
  }
}

# SLEW BY THRESHOLD SWAP
# The driver of a net over its slew limit at any corner moves to a faster
# threshold too.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
      continue
    }
    replace_cell [$inst getName] $stem[dict get $faster $vt]
    lappend ::eco_swaps [list [$inst getName] $stem[dict get $faster $vt]]
    incr swaps
    utl::report "ECO slew: $name, driver [$inst getName] to $stem[dict get $faster $vt]"
  }
}
report_check_types -max_slew -violators

report_slack after

set list [open $::env(OBJECTS_DIR)/eco_swaps.txt w]
foreach swap $::eco_swaps {
  puts $list $swap
}
close $list
utl::report "ECO done: $swaps cells swapped"
