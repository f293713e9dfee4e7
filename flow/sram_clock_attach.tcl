# SRAM CLOCK PINS AFTER THE TREE
# Each SRAM takes the leaf net of the nearest register of its own fetch unit,
# so that it sees the registers' insertion delay. Only a leaf that reaches the
# clock port through buffers and inverters qualifies: a leaf behind a clock
# gate would gate the SRAM.
set block [ord::get_db_block]

proc sram_leaf_is_free {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 0
}

if {![info exists ::sram_clock_pins] || [llength $::sram_clock_pins] == 0} {
  utl::error FLW 9301 "No detached SRAM clock pins: the tree step did not run sram_clock_detach.tcl."
}
foreach name $::sram_clock_pins {
  set sram [$block findInst $name]
  lassign [[$sram findITerm clk] getAvgXY] found x y
  regexp {^(.*u_fetch)} $name -> unit
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]
        || [string first $unit $inst_name] != 0} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance && [sram_leaf_is_free $leaf]} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 9302 "No ungated register of $unit for the clock of $name."
  }
  set leaf [[$best findITerm CLK] getNet]
  [$sram findITerm clk] connect $leaf
  utl::report "SRAM $name clocked from [$leaf getName] of [$best getName], [expr {$best_distance / 1000.0}] um away"
}
