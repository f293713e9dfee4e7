# WINDOW BUFFER CLOCK PINS AFTER THE TREE
# The two clock pins load 50 fF, which would slow a register leaf by 25 ps.
# They get a buffer of their own, fed from the net two levels above the
# leaf of the nearest ungated register, so that they are clocked about
# 20 ps ahead of the registers. That leaves the window buffer within 30 ps
# of the registers' mean arrival, eases the 55 ps of hold at its inputs,
# and costs nothing at its outputs, whose clock-to-output is 218 ps.
set block [ord::get_db_block]
set db [ord::get_db]
set inst [$block findInst [lindex $::window_clock_pins 0 0]]
lassign [[$inst findITerm [lindex $::window_clock_pins 0 1]] getAvgXY] found x y

set best ""
set best_distance 1e30
foreach flop [$block getInsts] {
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  set net [[$flop findITerm CLK] getNet]
  if {![string match *clk_regs* [$net getName]]} {
    continue
  }
  lassign [$flop getLocation] fx fy
  set distance [expr {abs($fx - $x) + abs($fy - $y)}]
  if {$distance < $best_distance} {
    set best $net
    set best_distance $distance
  }
}
if {$best eq ""} {
  utl::error FLW 1 "no register leaf near the window buffer"
}

# Two levels up the tree
set net $best
for {set level 0} {$level < 2} {incr level} {
  set driver [[$net getFirstOutput] getInst]
  set net [[$driver findITerm A] getNet]
}

set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clkbuf_window]
$buffer setLocation [expr {int($x) - 2000}] [expr {int($y)}]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $net
set window_net [odb::dbNet_create $block clknet_window]
$window_net setSigType CLOCK
[$buffer findITerm Y] connect $window_net
foreach entry $::window_clock_pins {
  lassign $entry name pin
  [[$block findInst $name] findITerm $pin] connect $window_net
}
global_connect
utl::report "Window buffer clocked from [$net getName] through clkbuf_window"

source $::env(PROJECT_ROOT)/flow/tile_clock_leaves.tcl

# The estimate is stale once the nets have changed, and repair stops on it.
estimate_parasitics -placement
