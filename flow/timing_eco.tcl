# TIMING ECO, ONE CORNER AND MODE
# The routed layout as the sign-off times it: one corner a session, the
# parasitics read before the SDC and again after it, clocks propagated and
# on-chip variation. The port budgets count from the register nearest the
# mean clock arrival, and the flow's own sessions, which load both corners
# and read the SDC before the parasitics, pick another register for it, so
# near misses on port paths can differ by several picoseconds between the two.
# Each session replays the edits of the sessions before it, makes its own
# and writes them all as a list for the next (flow/timing_eco_edits.tcl).
source $::env(PROJECT_ROOT)/flow/timing_eco_edits.tcl
set corner $::env(SAALE_TE_CORNER)
set mode $::env(SAALE_TE_MODE)
set role $::env(SAALE_TE_ROLE)
set spef $::env(SAALE_TE_SPEF)
set setup_margin $::env(SAALE_TE_SETUP_PS)
set hold_margin $::env(SAALE_TE_HOLD_PS)
set label "Timing ECO $corner $mode"

# LOAD
suppress_message STA 1212
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SAALE_TE_ODB)
read_spef $spef
set ::clock_tree_built 1
set sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).$mode.sdc
set here [pwd]
cd $::env(PROJECT_ROOT)
source $sdc
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach file $::env(SAALE_TE_EDITS_IN) {
  if {![file readable $file]} {
    utl::error FLW 9370 "$label: no edit list at $file."
  }
  source $file
}
utl::report "$label: [llength $::edits] earlier edits replayed"

proc worst {delay} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}
}

proc pin_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}
}

proc under {delay margin} {
  find_timing_paths -path_delay $delay -slack_max $margin -sort_by_slack \
    -group_path_count 100000 -unique_paths_to_endpoint
}

proc report_view {text} {
  foreach delay {max min} {
    set name [dict get {max setup min hold} $delay]
    set margin [dict get [list max $::setup_margin min $::hold_margin] $delay]
    utl::report [format "%s %s: %s %.3f ps, %d endpoints under %.1f ps, %d under 0" $::label $text $name \
      [worst $delay] [llength [under $delay $margin]] $margin [llength [under $delay 0.0]]]
  }
}
report_view [expr {$role eq "report" ? "routed" : "before"}]

# SETUP
# On the worst path to each endpoint under the margin, one cell at a time
# changes to the size or threshold of its kind that gains that endpoint the
# most without losing the block's worst slack. Pins and wires stay, and the
# legaliser places the cell later. A path whose cells are all SLVT already
# (block-route-22: five buffers from trk_in[2]) gains only from size.
proc kind_of {master} {
  if {[regexp {^(.*?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $master -> stem size vt]} {
    return [list $stem $vt]
  }
  return ""
}

proc usable {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}

set kinds [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set kind [kind_of [$master getName]]
    if {$kind ne "" && [usable [$master getName]] && [llength [get_lib_cells -quiet */[$master getName]]]} {
      dict lappend kinds [lindex $kind 0] $master
    }
  }
}

proc pin_names {master} {
  lsort [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
  }]
}

proc candidates {inst} {
  set master [$inst getMaster]
  set kind [kind_of [$master getName]]
  if {$kind eq "" || [$inst isBlock] || [$master isSequential] || [regexp {ICG} [$master getName]]
      || [regexp {^(clkbuf|clock_|clkload|scan_lockup)} [$inst getName]]} {
    return {}
  }
  lassign $kind stem vt
  set rank [dict create R 0 L 1 SL 2]
  set found {}
  foreach other [dict get $::kinds $stem] {
    set other_vt [lindex [kind_of [$other getName]] 1]
    if {$other ne $master && [dict get $rank $other_vt] >= [dict get $rank $vt]
        && [pin_names $other] eq [pin_names $master]} {
      lappend found [$other getName]
    }
  }
  return $found
}

proc path_insts {path_end} {
  set found {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[lsearch -exact $found $inst] < 0} {
        lappend found $inst
      }
    }
  }
  return $found
}

set resized 0
if {"setup" in $role} {
  set endpoints [lmap path_end [under max $setup_margin] {get_property $path_end endpoint}]
  set limit [expr {min([llength $endpoints], $::env(SAALE_TE_SETUP_ENDPOINTS))}]
  utl::report "$label: [llength $endpoints] setup endpoints under $setup_margin ps, $limit taken"
  foreach endpoint [lrange $endpoints 0 [expr {$limit - 1}]] {
    set name [get_full_name $endpoint]
    set start [pin_slack $endpoint max]
    for {set step 1} {$step <= 8} {incr step} {
      set slack [pin_slack $endpoint max]
      if {$slack >= $setup_margin} {
        break
      }
      set floor [expr {min([worst max], $setup_margin)}]
      set path_end [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0]
      set trials {}
      foreach inst [path_insts $path_end] {
        set original [[$inst getMaster] getName]
        foreach master [candidates $inst] {
          replace_cell [$inst getName] $master
          set trial [pin_slack $endpoint max]
          if {$trial > $slack + 0.05} {
            lappend trials [list $trial [$inst getName] $master $original]
          }
          replace_cell [$inst getName] $original
        }
      }
      set best ""
      foreach trial [lsort -real -decreasing -index 0 $trials] {
        lassign $trial best_slack inst_name master original
        replace_cell $inst_name $master
        set kept [expr {[worst max] >= $floor - 0.001}]
        replace_cell $inst_name $original
        if {$kept} {
          set best [list $inst_name $master]
          break
        }
      }
      if {$best eq ""} {
        break
      }
      eco_resize {*}$best
      incr resized
      utl::report [format "%s: %s %.3f to %.3f ps, %s to %s" $label $name $slack $best_slack {*}$best]
    }
    utl::report [format "%s: %s setup %.3f ps, now %.3f ps" $label $name $start [pin_slack $endpoint max]]
  }
  report_view "after setup edits"

  # Setup room at the endpoints that a later hold edit may delay
  set room [open $::env(SAALE_TE_ROOM_OUT) w]
  foreach path_end [under max $::env(SAALE_TE_ROOM_PS)] {
    puts $room [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  close $room
}

# HOLD
# A register input under the hold margin gets BUFx2 stages of the slow
# threshold in front of it, beside the pin, until it meets the margin. Each
# stage needs setup room at that input: the measured slack in a slow
# session, else the room that the setup session wrote, less SAALE_TE_STAGE_PS
# a stage (the smallest buffer at SS, with margin).
set delay_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set stage_ps $::env(SAALE_TE_STAGE_PS)
set rooms [dict create]
if {"hold" in $role && $corner ne "slow"} {
  set handle [open $::env(SAALE_TE_ROOM_IN)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      dict set rooms {*}$line
    }
  }
  close $handle
}

set delayed 0
set short {}
if {"hold" in $role} {
  set paths [under min $hold_margin]
  utl::report "$label: [llength $paths] hold endpoints under $hold_margin ps"
  foreach endpoint [lmap path_end $paths {get_property $path_end endpoint}] {
    set name [get_full_name $endpoint]
    set start [pin_slack $endpoint min]
    # A stage in front of a macro pin shorted to the macro's obstruction in a
    # trial on the tile, so those pins, like ports, are left as they are.
    if {[string first / $name] < 0 || [[sta::sta_to_db_pin $endpoint] getInst] ne "NULL"
        && [[[sta::sta_to_db_pin $endpoint] getInst] isBlock]} {
      lappend short $name
      utl::report [format "%s: %s is a port or a macro pin, hold %.3f ps left" $label $name $start]
      continue
    }
    set room [expr {[dict exists $rooms $name] ? [dict get $rooms $name] : $::env(SAALE_TE_ROOM_PS)}]
    set stages 0
    while {[set slack [pin_slack $endpoint min]] < $hold_margin} {
      if {$corner eq "slow"} {
        set room [pin_slack $endpoint max]
      }
      if {$stages == 4 || $room - ($corner eq "slow" ? 0 : ($stages + 1) * $stage_ps) < $setup_margin} {
        break
      }
      eco_delay eco_hold BUFx2_ASAP7_75t_R $name
      incr stages
      incr delayed
    }
    utl::report [format "%s: %s hold %.3f ps, %d stages, now %.3f ps" $label $name $start $stages \
      [pin_slack $endpoint min]]
    if {[pin_slack $endpoint min] < $hold_margin} {
      lappend short $name
    }
  }
  report_view "after hold edits"
}

# EDIT LIST
if {$role ne "report"} {
  set list [open $::env(SAALE_TE_EDITS_OUT) w]
  puts $list "# Timing ECO edits, written by flow/timing_eco.tcl ($corner, $mode)"
  foreach edit $::edits {
    puts $list $edit
  }
  close $list
}
utl::report "$label done: $resized cells resized, $delayed delay stages, [llength $short] endpoints left under the hold margin"
