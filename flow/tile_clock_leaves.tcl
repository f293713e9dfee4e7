# LEAVES ACROSS THE WINDOW BUFFER
# Tree nodes that fall on the window buffer are legalized on its east side,
# and a leaf there whose registers lie west of it runs its wire round the
# macro (70.1 ps of clock slew at TT on 12 registers in tile-route-7). Such a
# leaf buffer moves to the centre of its registers, with its dummy loads.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set window $inst
  }
}
set box [$window getBBox]
set ::window_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

proc window_side {x} {
  lassign $::window_box x0 y0 x1 y1
  expr {$x < $x0 ? "west" : ($x > $x1 ? "east" : "over")}
}

proc across_window {x y to_x to_y} {
  lassign $::window_box x0 y0 x1 y1
  expr {[window_side $x] ne [window_side $to_x] && $y > $y0 && $y < $y1 && $to_y > $y0 && $to_y < $y1}
}

lassign $::window_box window_x0 window_y0 window_x1 window_y1

# Rows that the macro's halo cuts
set row_end_west 0
set row_start_east [$block getDieArea]
set row_start_east [$row_start_east xMax]
set keep_y0 $window_y1
set keep_y1 $window_y0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $window_x0} {
    set row_end_west [expr {max($row_end_west, [$box xMax])}]
  } elseif {[$box xMin] >= $window_x1} {
    set row_start_east [expr {min($row_start_east, [$box xMin])}]
    set keep_y0 [expr {min($keep_y0, [$box yMin])}]
    set keep_y1 [expr {max($keep_y1, [$box yMax])}]
  }
}
set keep_x1 [expr {$row_start_east + 2 * $dbu}]
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set sinks 0
  set across 0
  set sum_x 0.0
  set sum_y 0.0
  set dummies {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || $load eq $window} {
      continue
    }
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
      continue
    }
    if {![[$load getMaster] isSequential]} {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    incr sinks
    set sum_x [expr {$sum_x + $sink_x}]
    set sum_y [expr {$sum_y + $sink_y}]
    if {[across_window $x $y $sink_x $sink_y]} {
      incr across
    }
  }
  if {$sinks == 0 || 2 * $across <= $sinks} {
    continue
  }

  # Centre of the registers, kept off the macro and its keep-out
  set leaf [$driver getInst]
  set to_x [expr {int($sum_x / $sinks)}]
  set to_y [expr {int($sum_y / $sinks)}]
  set width [[$leaf getMaster] getWidth]
  if {[window_side $x] eq "east"} {
    set to_x [expr {min($to_x, $row_end_west - $width)}]
  } else {
    set to_x [expr {max($to_x, $keep_x1)}]
  }
  $leaf setLocation $to_x $to_y
  foreach dummy $dummies {
    $dummy setLocation $to_x [expr {$to_y + [[$dummy getMaster] getHeight]}]
  }
  incr moved
  utl::report "Leaf [$net getName]: [$leaf getName] moved beside its $sinks registers ($across across the window buffer)"
}
utl::report "Leaves across the window buffer: $moved moved"

# CLOCK ROOTS ROUND THE WINDOW BUFFER
# A moved leaf's input now runs round the macro. In tile-route-6 a root wire
# at the tree's double spacing was left with a short against the macro's M4
# at its east edge, so a root net that crosses the macro takes the default
# rule.
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $window} {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    if {[across_window $x $y $sink_x $sink_y]} {
      $net setNonDefaultRule NULL
      utl::report "Clock net [$net getName] crosses the window buffer: default rule"
      break
    }
  }
}

# KEEP-OUT AT THE WINDOW BUFFER'S EAST EDGE
# The macro's M4 obstruction stops 0.1 um short of its east edge, where the
# router left the short of tile-route-6. That strip is blocked on M4 up to
# 0.2 um outside the macro, clear of its supply pins, and no cell but the
# rows' end caps is placed within 2 um of the rows' end beside it.
set m4 [[$db getTech] findLayer M4]
odb::dbObstruction_create $block $m4 [expr {$window_x1 - 90}] $window_y0 [expr {$window_x1 + 200}] $window_y1

set keep_x0 $row_start_east
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "PLACED" && $inst ne $window && [$box xMin] >= $row_start_east
      && [$box xMin] < $keep_x1 && [$box yMax] > $keep_y0 && [$box yMin] < $keep_y1} {
    set keep_x0 [expr {max($keep_x0, [$box xMax])}]
  }
}
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
utl::report [format "Window buffer east edge: M4 obstruction, no cells from x = %.3f to %.3f um" \
  [expr {double($keep_x0) / $dbu}] [expr {double($keep_x1) / $dbu}]]
