# MINIMUM OUTPUT ARCS
# write_timing_model gives each output one table, from its longest path, so a
# level above would check hold against the slowest path to the pin. This adds
# a second arc a pin from its shortest path. The timer keeps only the first of
# two arcs with the same pins and condition, so both get conditions on the
# test controls, which hold in every mode (function: both 0, shift: both 1).
# The timer then takes the larger arc for setup and the smaller for hold. Run
# in the session that wrote the model, with the same constraints and
# parasitics.

proc min_arc_table {name values} {
  return "        $name\(template_1\) \{\n          index_1(\"[join $::min_arc_loads {, }]\");\n          values(\"[join $values {,}]\");\n        \}\n"
}

proc min_arc_group {group condition} {
  return [string map [list "timing_type : rising_edge;\n" "timing_type : rising_edge;\n        when : \"$condition\";\n"] $group]
}

proc write_min_arcs {library clock} {
  set stream [open $library r]
  set text [read $stream]
  close $stream

  if {![regexp {index_1\("([^"]+)"\)} $text -> loads]} {
    error "write_min_arcs: no load index in $library"
  }
  set ::min_arc_loads [lmap load [split $loads ,] {string trim $load}]

  # Shortest arrival and its slew at every output, for each load of the index.
  set outputs [all_outputs]
  set arcs [dict create]
  foreach load $::min_arc_loads {
    set_load $load $outputs
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1]
        if {[llength $ends] == 0} {
          continue
        }
        set points [get_property [lindex $ends 0] points]
        set arrival [get_property [lindex $points end] arrival]
        set slew [get_property $port slew_min_$edge]
        dict lappend arcs $name,$edge,delay [format %.5f $arrival]
        dict lappend arcs $name,$edge,slew [format %.5f $slew]
      }
    }
  }

  # One timing group after each output pin's first, from the same clock.
  set count 0
  foreach port $outputs {
    set name [get_full_name $port]
    if {![dict exists $arcs $name,rise,delay] || ![dict exists $arcs $name,fall,delay]} {
      continue
    }
    set group "      timing() \{\n        related_pin : \"$clock\";\n        timing_type : rising_edge;\n"
    append group [min_arc_table cell_rise [dict get $arcs $name,rise,delay]]
    append group [min_arc_table rise_transition [dict get $arcs $name,rise,slew]]
    append group [min_arc_table cell_fall [dict get $arcs $name,fall,delay]]
    append group [min_arc_table fall_transition [dict get $arcs $name,fall,slew]]
    append group "      \}\n"
    set start [string first "pin(\"$name\") \{" $text]
    if {$start < 0} {
      error "write_min_arcs: no pin $name in $library"
    }
    set timing [string first "      timing() \{" $text $start]
    set close [string first "\n      \}\n" $text $timing]
    if {$timing < 0 || $close < 0} {
      error "write_min_arcs: no timing group for $name in $library"
    }
    set at [expr {$close + 9}]
    set longest [string range $text $timing [expr {$at - 1}]]
    if {[regexp {related_pin : "([^"]+)"} $longest -> related]} {
      set group [string map [list "related_pin : \"$clock\"" "related_pin : \"$related\""] $group]
    }
    set groups [min_arc_group $longest "!test_mode"][min_arc_group $longest "test_mode"]
    append groups [min_arc_group $group "!test_mode & !scan_en"][min_arc_group $group "test_mode & scan_en"]
    set text "[string range $text 0 [expr {$timing - 1}]]$groups[string range $text $at end]"
    incr count
  }

  set stream [open $library w]
  puts -nonewline $stream $text
  close $stream
  utl::report "Minimum arcs added to $count outputs of $library"
  set_load 5.0 $outputs
}

# INPUT SETUP FROM THE LAYOUT
# The model's setup constraints leave out the clock gating checks, so an
# input whose worst path ends at a clock gate's enable reads up to 20 ps
# optimistic. Each setup constraint is raised to what the layout needs
# without uncertainty.
proc write_input_setup {library clock} {
  set stream [open $library r]
  set text [read $stream]
  close $stream

  set_clock_uncertainty 0 [all_clocks]

  set count 0
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set start [string first "pin(\"$name\") \{" $text]
    if {$start < 0} {
      continue
    }
    set end [string first "\n    \}\n" $text $start]
    set setup [string first "timing_type : setup_rising;" $text $start]
    if {$setup < 0 || $setup > $end} {
      continue
    }
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1]
      if {[llength $ends] == 0} {
        continue
      }
      # What the port may take after its clock edge: the capture period
      # less the slack and the arrival that the SDC gives the port.
      set end [lindex $ends 0]
      set capture [get_property $end endpoint_clock]
      set launch [get_property [lindex [get_property $end points] 0] arrival]
      set needed [expr {[get_property $capture period] - [get_property $end slack] - $launch}]
      set table [string first "${edge}_constraint(scalar) \{" $text $setup]
      set open [string first "values(\"" $text $table]
      set close [string first "\")" $text $open]
      set given [string range $text [expr {$open + 8}] [expr {$close - 1}]]
      if {$needed > $given + 0.5} {
        set text "[string range $text 0 [expr {$open + 7}]][format %.5f $needed][string range $text $close end]"
        incr count
      }
    }
  }

  set stream [open $library w]
  puts -nonewline $stream $text
  close $stream
  utl::report "Setup constraints raised on $count input edges of $library"
}
