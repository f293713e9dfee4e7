# Port timing of one level at one corner and in one mode, from its layout or
# from its Liberty model, for scripts/check_model.py. Every data port gets its
# worst setup and hold slack on each edge with zero port delays, so the two
# sides compare arc for arc.

set side   $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set level  $::env(MODEL_LEVEL)
set out    $::env(MODEL_OUT)
set load   $::env(MODEL_LOAD)
set globs  $::env(MODEL_PORTS)

# LAYOUT OR MODEL
# Both sides get the same output load before the first delay calculation,
# since the timer keeps a net's reduced parasitics from that calculation.
if {$side eq "layout"} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(MODEL_ODB)
  set ::clock_tree_built [expr {$::env(MODEL_SPEF) ne ""}]
  set sdc_mode $::env(MODEL_SDC_MODE)
  source $::env(MODEL_SDC)
  set_load $load [all_outputs]
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$::clock_tree_built} {
    read_spef $::env(MODEL_SPEF)
  } else {
    estimate_parasitics -placement
  }
} else {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(MODEL_WRAPPER)
  link_design ${level}_model
  set stream [open $::env(MODEL_CLOCKS) r]
  set clocking [split [string trim [read $stream]] "\n"]
  close $stream
  foreach line $clocking {
    lassign $line kind name value
    if {$kind eq "clock"} {
      create_clock -name $name -period $value [get_ports $name]
    } elseif {$kind eq "case"} {
      set_case_analysis $value [get_ports $name]
    }
  }
  set_load $load [all_outputs]

  # With an ideal clock the timer would take the model's clock tree path off
  # every arc, as if the clock reached the level's registers at the edge.
  set_propagated_clock [all_clocks]
}

# PORTS OF THIS MODE
proc port_names {ports globs} {
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$globs eq ""} {
      lappend names $name
      continue
    }
    foreach glob $globs {
      if {[string match $glob $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort $names]
}

# ZERO PORT DELAYS
# Each port keeps the clock that the level's SDC gives it, with no delay; a
# port with only hold paths takes the clock of those. Ports held by case
# analysis are held the same way on the model side. The level's budgets and
# uncertainty are taken off, and its derates stay, since the model was
# written with them.
proc port_clock {ends} {
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_full_name [get_property [lindex $ends 0] startpoint_clock]]
}

if {$side eq "layout"} {
  set clocking {}
  foreach clock [all_clocks] {
    lappend clocking [list clock [get_full_name $clock] [get_property $clock period]]
  }
  foreach port [all_inputs -no_clocks] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend clocking [list case [get_full_name $port] $value]
    }
  }
  foreach name [port_names [all_inputs -no_clocks] $globs] {
    set port [get_ports $name]
    set clock [port_clock [find_timing_paths -from $port -path_delay max -group_path_count 1]]
    if {$clock eq ""} {
      set clock [port_clock [find_timing_paths -from $port -path_delay min -group_path_count 1]]
    }
    if {$clock ne ""} {
      lappend clocking [list in $name $clock]
    }
  }
  foreach name [port_names [all_outputs] $globs] {
    foreach delay {max min} {
      set ends [find_timing_paths -to [get_ports $name] -path_delay $delay -group_path_count 1]
      if {[llength $ends]} {
        lappend clocking [list out $name [get_full_name [get_property [lindex $ends 0] endpoint_clock]]]
        break
      }
    }
  }
  set stream [open $::env(MODEL_CLOCKS) w]
  puts $stream [join $clocking "\n"]
  close $stream
}

set_clock_uncertainty 0 [all_clocks]
foreach line $clocking {
  lassign $line kind name clock
  if {$kind eq "in"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } elseif {$kind eq "out"} {
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}

# ARCS
# Each edge at the port on its own, so that a model arc off on the edge that
# does not bind is seen too.
proc arc_slack {ends} {
  if {[llength $ends] == 0} {
    return none
  }
  return [get_property [lindex $ends 0] slack]
}

set stream [open $out w]
puts $stream "period [get_property [lindex [all_clocks] 0] period]"
foreach port [port_names [all_inputs -no_clocks] $globs] {
  foreach delay {max min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1]
      puts $stream "in $port $delay $edge [arc_slack $ends]"
    }
  }
}
foreach port [port_names [all_outputs] $globs] {
  foreach delay {max min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 1]
      puts $stream "out $port $delay $edge [arc_slack $ends]"
    }
  }
}
close $stream

# WRAPPER FOR THE MODEL SIDE
# One instance of the level's Liberty cell, with every port brought out
# under its own name.
if {$side eq "layout"} {
  set widths [dict create]
  set directions [dict create]
  foreach term [[ord::get_db_block] getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
      set width [expr {max($index + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
      dict set widths $bus $width
    } else {
      set bus $name
      dict set widths $bus 0
    }
    dict set directions $bus [string tolower [$term getIoType]]
  }
  set stream [open $::env(MODEL_WRAPPER) w]
  puts $stream "module ${level}_model ([join [dict keys $widths] {, }]);"
  dict for {bus width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $stream "  [dict get $directions $bus] $range$bus;"
  }
  set pins {}
  foreach bus [dict keys $widths] {
    lappend pins ".$bus\($bus\)"
  }
  puts $stream "  $level u_level ([join $pins {, }]);"
  puts $stream "endmodule"
  close $stream
}
