source $::env(SCRIPTS_DIR)/load.tcl
# The routed database and the parasitics that an extraction of it wrote in a
# session of its own (flow/extract_spef.tcl): a database written after an
# extraction in its own session loses parts of its wires. Every change below
# keeps a cell's size and pins, so the wires stay as they are and the
# parasitics stay valid.
load_design 5_route_in.odb 5_route_in.sdc
set ::clock_tree_built 1
source $::env(SAALE_SDC)
set spef $::env(RESULTS_DIR)/5_route_in.spef
if {![file exists $spef]} {
  utl::error FLW 9360 "Threshold ECO: no parasitics at $spef."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
source $::env(PROJECT_ROOT)/flow/top_repair.tcl
report_slack "routed, extracted"

set db [ord::get_db]
set swaps {}

proc swap {inst master} {
  replace_cell [$inst getName] $master
  lappend ::swaps [list [$inst getName] $master]
}

proc vt_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return [list $stem $vt]
  }
  return ""
}

proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
      lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
  }
  return $cells
}

# CLOCK
# Clock buffers and gates whose registers all lie outside the flat clock
# window move one threshold step (flow/top_clock_swap.tcl), before the data
# paths are swapped, since they move both setup and hold.
source $::env(PROJECT_ROOT)/flow/top_clock_swap.tcl
if {$::env(SAALE_ECO_CLOCK)} {
  clock_swap::run
  report_slack "after clock swaps"
}

# SETUP
# Cells on the paths within the margin of a setup miss at SS, their launching
# registers too, move to the next faster threshold (R to L, L to SL). Clock
# cells keep theirs. A path whose logic is all SLVT already has only its
# register's clock-to-output left, and a path from a port only its capturing
# register's setup time, so that register moves when nothing else on its path
# can (block-route-22).
set faster {R L L SL}
set margin $::env(SAALE_ECO_SETUP_PS)

proc faster_master {inst} {
  set master [[$inst getMaster] getName]
  set found [vt_of $master]
  if {$found eq "" || [$inst isBlock] || [regexp {ICG} $master]
      || [regexp {^(clkbuf|clock_|clkload)} [$inst getName]]} {
    return ""
  }
  lassign $found stem vt
  if {![dict exists $::faster $vt] || [$::db findMaster $stem[dict get $::faster $vt]] eq "NULL"} {
    return ""
  }
  return $stem[dict get $::faster $vt]
}

for {set round 1} {$round <= 6} {incr round} {
  set paths [find_timing_paths -scenes slow -path_delay max -slack_max $margin \
    -group_path_count 400 -unique_paths_to_endpoint]
  # A swap updates the timing graph, which the paths found before it no
  # longer match, so their cells are read first.
  set lists {}
  foreach path_end $paths {
    set capture [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    lappend lists [list [path_cells $path_end] \
      [expr {[llength $capture] ? [sta::sta_to_db_inst $capture] : ""}]]
  }
  set changed 0
  foreach entry $lists {
    lassign $entry cells capture
    set moved 0
    foreach inst $cells {
      set master [faster_master $inst]
      if {$master ne ""} {
        swap $inst $master
        incr moved
      }
    }
    if {!$moved && $capture ne "" && [set master [faster_master $capture]] ne ""} {
      swap $capture $master
      incr moved
    }
    incr changed $moved
  }
  utl::report "ECO setup round $round: [llength $lists] paths within $margin ps, $changed cells swapped"
  if {!$changed} {
    break
  }
}
report_slack "after setup swaps"

# SLEW
# The driver of a net over its slew limit at any corner moves to a faster
# threshold.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_swaps 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set found [vt_of [[$inst getMaster] getName]]
    if {$found eq "" || [$inst isBlock]} {
      continue
    }
    lassign $found stem vt
    if {[dict exists $faster $vt] && [$db findMaster $stem[dict get $faster $vt]] ne "NULL"} {
      swap $inst $stem[dict get $faster $vt]
      incr slew_swaps
    }
  }
}
utl::report "ECO slew: $slew_swaps drivers swapped"

# HOLD
# On a path short of hold at FF or SS by less than the margin, the launching
# register and then the cells along the path move to the next slower
# threshold (SL to L, L to R), each only while the worst setup slack through
# it at SS stays above the setup margin.
set slower {SL L L R}
set hold_margin $::env(SAALE_ECO_HOLD_PS)
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach scene $::env(CORNERS) {
    set lists [lmap path_end [find_timing_paths -scenes $scene -path_delay min -slack_max $hold_margin \
      -group_path_count 400 -unique_paths_to_endpoint] {path_cells $path_end}]
    foreach cells $lists {
      foreach inst $cells {
        set master [[$inst getMaster] getName]
        set found [vt_of $master]
        if {$found eq "" || [$inst isBlock] || [regexp {ICG} $master]
            || [regexp {^(clkbuf|clock_|clkload)} [$inst getName]]} {
          continue
        }
        lassign $found stem vt
        if {![dict exists $slower $vt] || [$db findMaster $stem[dict get $slower $vt]] eq "NULL"} {
          continue
        }
        set setup [get_property [lindex [find_timing_paths -through [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] -scenes slow \
          -path_delay max -group_path_count 1] 0] slack]
        if {$setup ne "" && $setup < $margin + 30} {
          continue
        }
        swap $inst $stem[dict get $slower $vt]
        incr changed
        break
      }
    }
  }
  utl::report "ECO hold round $round: $changed cells swapped"
  if {!$changed} {
    break
  }
}
report_slack "after hold swaps"
report_check_types -max_slew -max_capacitance -violators

set list [open $::env(RESULTS_DIR)/eco_swaps.txt w]
foreach entry $swaps {
  puts $list $entry
}
close $list
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
utl::report "ECO swapped: [llength $swaps] cells"
