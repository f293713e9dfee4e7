# RESULT REPEATERS
# Repair puts the repeaters of the tiles' result wires on the straight line
# from the tile pin to its queue, and half of them were legalised into the
# strip beside the tiles, which is full of template wires (3,124 repeaters,
# 1,658 of them in the strip). All but the first repeater of a result wire
# are moved into the channel or the south strip nearest their height, at the
# column of the wire's queue registers, so that the wire runs south on M7
# over the tiles with no detour. The first stays beside the tile pin, since
# the tile's output is too weak for the run into the channel (31 fF and
# 128 ps, block-place-6). Only single-load buffer chains that start at a
# tile's result pin are moved.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]

# GAPS BELOW EACH TILE
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "saale_tile"} {
    lappend tiles [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] $inst]
  }
}
set tiles [lsort -integer -decreasing -index 0 $tiles]
set gaps {}
set column_right [expr {[[[lindex $tiles 0 2] getBBox] xMax] - 4 * $dbu}]
set column_left [expr {[$core xMin] + 2 * $dbu}]
for {set index 0} {$index < [llength $tiles]} {incr index} {
  set bottom [lindex $tiles $index 0]
  set lower [expr {$index + 1 < [llength $tiles] ? [lindex $tiles [expr {$index + 1}] 1] : [$core yMin]}]
  lappend gaps [expr {($lower + $bottom) / 2 / $row_height * $row_height}]
}

proc nearest_gap {gaps y ceiling} {
  set best ""
  foreach gap $gaps {
    if {$gap > $ceiling} {
      continue
    }
    if {$best eq "" || abs($gap - $y) < abs($best - $y)} {
      set best $gap
    }
  }
  return $best
}

# CHAINS
set wire 0
set moved 0
foreach entry $tiles {
  lassign $entry tile_bottom tile_top tile
  foreach iterm [$tile getITerms] {
    if {![string match res_* [[$iterm getMTerm] getName]] || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain {}
    set net [$iterm getNet]
    while {1} {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set buffer [[lindex $loads 0] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] ne "PLACED"} {
        break
      }
      lappend chain $buffer
      set net ""
      foreach output [$buffer getITerms] {
        if {[$output isOutputSignal]} {
          set net [$output getNet]
        }
      }
      if {$net eq "" || $net eq "NULL"} {
        break
      }
    }
    if {[llength $chain] < 2 || [llength $loads] == 0} {
      continue
    }

    # The column of the queue registers that the wire ends on
    set sum 0
    foreach load $loads {
      set box [[$load getInst] getBBox]
      incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set x [expr {min(max($sum / [llength $loads], $column_left), $column_right)}]
    foreach buffer [lrange $chain 1 end] {
      set y [expr {([[$buffer getBBox] yMin] + [[$buffer getBBox] yMax]) / 2}]
      $buffer setLocation $x [nearest_gap $gaps $y $tile_bottom]
      incr moved
    }
    incr wire
  }
}
utl::report "Result repeaters: $moved moved on $wire wires"
