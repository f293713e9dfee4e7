# PORT ARCS FROM THE LAYOUT
# write_timing_model gives each output one table, from its longest path, and
# read 10 to 15 ps under the layout's own arrival on the block's track bus.
# Its input constraints leave out the clock gating checks. Both procs below
# run in the session that wrote the model, with the same constraints and
# parasitics, and put the layout's own figures into the model.

proc arc_table {name loads values} {
  return "        $name\(template_1\) \{\n          index_1(\"[join $loads {, }]\");\n          values(\"[join $values {,}]\");\n        \}\n"
}

# The header, name map and ports of a SPEF, with every net that reaches an
# output port, for write_output_arcs to read again at each load.
proc write_output_nets {spef path} {
  exec awk {
    /^\*D_NET/ { net = 1; block = ""; keep = 0 }
    !net { print; next }
    { block = block $0 "\n" }
    /^\*P / && $3 == "O" { keep = 1 }
    /^\*END/ { if (keep) printf "%s\n", block; net = 0 }
  } $spef > $path
}

# Each output gets a longest-path and a shortest-path arc, measured at every
# load of the index. The timer keeps only the first of two arcs with the same
# pins and condition, so the longest carries a condition on test_mode and the
# shortest one on scan_en, which together hold for any setting of the two.
# The timer then takes the larger arc for setup and the smaller for hold.
proc write_output_arcs {library refresh {outputs {}}} {
  set stream [open $library r]
  set text [read $stream]
  close $stream

  if {![regexp {index_1\("([^"]+)"\)} $text -> loads]} {
    error "write_output_arcs: no load index in $library"
  }
  set loads [lmap load [split $loads ,] {string trim $load}]

  # ARRIVALS AND SLEWS
  # The timer keeps a net's reduced parasitics from its first delay
  # calculation and ignores a later set_load on the port: the arrival then
  # stays put at small loads and loses the wire's delay at large ones. The
  # refresh script rebuilds the output nets' parasitics after each load.
  if {$outputs eq ""} {
    set outputs [all_outputs]
  }
  set arcs [dict create]
  foreach load $loads {
    set_load $load $outputs
    uplevel #0 $refresh
    foreach port $outputs {
      set name [get_full_name $port]
      foreach delay {max min} {
        foreach edge {rise fall} {
          set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1]
          if {[llength $ends] == 0} {
            continue
          }
          set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
          dict lappend arcs $name,$delay,$edge,delay [format %.5f $arrival]
          dict lappend arcs $name,$delay,$edge,slew [format %.5f [get_property $port slew_${delay}_$edge]]
        }
      }
    }
  }

  # TIMING GROUPS
  # Each output's capacitance goes to 0: the tables are indexed by the load
  # outside the level, and its own wire is inside them. The reader adds a
  # pin's capacitance to the load, which would count that wire twice.
  set count 0
  foreach port $outputs {
    set name [get_full_name $port]
    set start [string first "pin(\"$name\") \{" $text]
    if {$start < 0} {
      error "write_output_arcs: no pin $name in $library"
    }
    set next [string first "    pin(\"" $text [expr {$start + 1}]]
    set capacitance [string first "      capacitance : " $text $start]
    if {$capacitance < 0 || ($next >= 0 && $capacitance > $next)} {
      error "write_output_arcs: no capacitance for $name in $library"
    }
    set line_end [string first ";" $text $capacitance]
    set text "[string range $text 0 [expr {$capacitance - 1}]]      capacitance : 0.0000[string range $text $line_end end]"
    set timing [string first "      timing() \{" $text $start]
    set close [string first "\n      \}\n" $text $timing]
    set next [string first "    pin(\"" $text [expr {$start + 1}]]
    if {$timing < 0 || $close < 0 || ($next >= 0 && $timing > $next)} {
      continue
    }
    set at [expr {$close + 9}]
    if {![regexp {related_pin : "([^"]+)"} [string range $text $timing $at] -> related]} {
      error "write_output_arcs: no related pin for $name in $library"
    }
    if {![dict exists $arcs $name,max,rise,delay] || ![dict exists $arcs $name,max,fall,delay]
        || ![dict exists $arcs $name,min,rise,delay] || ![dict exists $arcs $name,min,fall,delay]} {
      utl::warn ORD 9001 "write_output_arcs: $name keeps the model's own arc, since the layout has no path on each edge"
      continue
    }
    set groups ""
    foreach {delay conditions} {max {"!test_mode" "test_mode"} min {"!scan_en" "scan_en"}} {
      foreach condition $conditions {
        append groups "      timing() \{\n        related_pin : \"$related\";\n        timing_type : rising_edge;\n"
        append groups "        when : \"$condition\";\n"
        append groups [arc_table cell_rise $loads [dict get $arcs $name,$delay,rise,delay]]
        append groups [arc_table rise_transition $loads [dict get $arcs $name,$delay,rise,slew]]
        append groups [arc_table cell_fall $loads [dict get $arcs $name,$delay,fall,delay]]
        append groups [arc_table fall_transition $loads [dict get $arcs $name,$delay,fall,slew]]
        append groups "      \}\n"
      }
    }
    set text "[string range $text 0 [expr {$timing - 1}]]$groups[string range $text $at end]"
    incr count
  }

  set stream [open $library w]
  puts -nonewline $stream $text
  close $stream
  utl::report "Output arcs from the layout on $count outputs of $library"
  set_load 5.0 $outputs
  uplevel #0 $refresh
  return $count
}

# Each input's setup and hold constraints become what the layout needs
# without uncertainty: the capture period less the slack and the arrival
# that the SDC gives the port for setup, that arrival less the slack for hold.
# A check that the model lacks and the layout times gets a group of its own,
# as the scan inputs' setup, which is false in function mode.
proc write_input_constraints {library {ports {}}} {
  set stream [open $library r]
  set text [read $stream]
  close $stream

  set_clock_uncertainty 0 [all_clocks]
  if {$ports eq ""} {
    set ports [all_inputs -no_clocks]
  }

  set count 0
  set added 0
  foreach port $ports {
    set name [get_full_name $port]
    set start [string first "pin(\"$name\") \{" $text]
    if {$start < 0} {
      continue
    }
    foreach {check delay} {setup_rising max hold_rising min} {
      set end [string first "\n    \}\n" $text $start]
      set group [string first "timing_type : $check;" $text $start]
      if {$group < 0 || $group > $end} {
        set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        if {[llength $ends] == 0} {
          continue
        }
        set clock [get_property [lindex $ends 0] endpoint_clock]
        set related [get_full_name [lindex [get_property $clock sources] 0]]
        set body "      timing() \{\n        related_pin : \"$related\";\n        timing_type : $check;\n"
        foreach edge {rise fall} {
          append body "        ${edge}_constraint(scalar) \{\n          values(\"none\");\n        \}\n"
        }
        append body "      \}\n"
        set text "[string range $text 0 $end]$body[string range $text [expr {$end + 1}] end]"
        set group [string first "timing_type : $check;" $text $start]
        incr added
      }
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1]
        if {[llength $ends] == 0} {
          continue
        }
        set path_end [lindex $ends 0]
        set launch [get_property [lindex [get_property $path_end points] 0] arrival]
        set slack [get_property $path_end slack]
        if {$delay eq "max"} {
          set needed [expr {[get_property [get_property $path_end endpoint_clock] period] - $slack - $launch}]
        } else {
          set needed [expr {$launch - $slack}]
        }
        set table [string first "${edge}_constraint(scalar) \{" $text $group]
        set open [string first "values(\"" $text $table]
        set close [string first "\")" $text $open]
        set text "[string range $text 0 [expr {$open + 7}]][format %.5f $needed][string range $text $close end]"
        incr count
      }
    }
  }

  if {[string first {values("none")} $text] >= 0} {
    error "write_input_constraints: a new check in $library lacks an edge on the layout"
  }
  set stream [open $library w]
  puts -nonewline $stream $text
  close $stream
  utl::report "Input constraints from the layout on $count edges of $library, $added checks added"
}
