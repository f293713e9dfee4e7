# Port timing of one level at one corner, from its layout or from its Liberty
# model, for scripts/check_model.py. Every data port gets its worst setup and
# hold slack with zero port delays, so the two sides compare arc for arc.

set side   $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set level  $::env(MODEL_LEVEL)
set out    $::env(MODEL_OUT)

# LAYOUT OR MODEL
if {$side eq "layout"} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(MODEL_ODB)
  set ::clock_tree_built [expr {$::env(MODEL_SPEF) ne ""}]
  set sdc_mode views
  source $::env(MODEL_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$::clock_tree_built} {
    read_spef $::env(MODEL_SPEF)
  } else {
    estimate_parasitics -placement
  }
  set period [get_property [get_clocks clk] period]
} else {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(MODEL_WRAPPER)
  link_design ${level}_model
  set period $::env(MODEL_PERIOD)
  create_clock -name clk -period $period [get_ports clk]
  set_load 5.0 [all_outputs]

  # With an ideal clock the timer would take the model's clock tree path off
  # every arc, as if the clock reached the level's registers at the edge.
  set_propagated_clock [all_clocks]
}

# ZERO PORT DELAYS
# The level's own budgets and uncertainty are taken off, and its derates
# stay, since the model was written with them.
set_clock_uncertainty 0 [get_clocks clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# ARCS
proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort $names]
}

set stream [open $out w]
puts $stream "period $period"
foreach port [port_names [all_inputs -no_clocks]] {
  foreach delay {max min} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      puts $stream "in $port $delay none"
    } else {
      puts $stream "in $port $delay [get_property [lindex $ends 0] slack]"
    }
  }
}
foreach port [port_names [all_outputs]] {
  foreach delay {max min} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      puts $stream "out $port $delay none"
    } else {
      puts $stream "out $port $delay [get_property [lindex $ends 0] slack]"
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
