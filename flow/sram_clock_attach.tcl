# SRAM CLOCK PINS AFTER THE TREE
# Each SRAM takes the leaf net of the nearest register that its own set
# clocks, so that it sees the registers' insertion delay.
set block [ord::get_db_block]
foreach name $::sram_clock_pins {
  set sram [$block findInst $name]
  lassign [[$sram findITerm clk] getAvgXY] found x y
  regexp {^(.*u_fetch)} $name -> unit
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $unit* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  [$sram findITerm clk] connect [[$best findITerm CLK] getNet]
}
