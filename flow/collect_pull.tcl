# RESULT COLLECTION
# The placer left the result queues halfway between the tiles and the
# south pins, so the arbiter's loop and the output path both crossed the
# column (placed: -253 ps, queue count to output register). Their registers
# and clock gates go into the south strip below the tile column and are held
# there through global placement. A tile's result then crosses the column
# as a plain wire into its queue, free to run over the tiles on M7, and the
# merge is local. Registers that meet at one output bit stand together.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ZONE
set left [expr {[$core xMin] + $dbu / 2}]
set bottom [expr {[$core yMin] + $dbu / 2}]
set right [$core xMax]
set top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "saale_tile"} {
    set box [$inst getBBox]
    set right [expr {min($right, [$box xMax])}]
    set top [expr {min($top, [$box yMin] - $dbu)}]
  }
}

# MEMBERS BY OUTPUT BIT
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_collect.* $name]} {
    continue
  }
  regsub -all {\\} $name {} plain
  if {[regexp {\.(head_value|tail)\[(\d+)\]} $plain -> field bit]} {
    lappend members [list $bit $plain $inst]
  } elseif {[regexp {res_data\[(\d+)\]} $plain -> bit]} {
    lappend members [list [expr {$bit % 96}] $plain $inst]
  } else {
    lappend members [list 48 $plain $inst]
  }
}
set members [lsort -index 1 $members]
set members [lsort -integer -index 0 $members]

# ROWS
set row_height [expr {round(0.27 * $dbu)}]
set rows [expr {($top - $bottom) / $row_height}]
set per_row [expr {([llength $members] + $rows - 1) / $rows}]
set pitch [expr {($right - $left) / $per_row}]
set index 0
foreach member $members {
  set row [expr {$index / $per_row}]
  set column [expr {$index % $per_row}]
  if {$row % 2} {
    set column [expr {$per_row - 1 - $column}]
  }
  set inst [lindex $member 2]
  $inst setLocation [expr {$left + $column * $pitch}] [expr {$bottom + $row * $row_height}]
  $inst setPlacementStatus FIRM
  incr index
}
utl::report "Result collection: $index cells held below the tiles, $per_row a row"

# TEMPLATE STAGE REGISTER
# The register file's 256-bit stage register takes the read-back words of
# both sets and drives the write data of all four SRAMs. The placer put it
# beside the set 1 SRAMs (y 170 to 232 um, block-place-4), so the read-back
# from set 0 ran down the strip through set 1's trunks. It is held in the
# column between the two SRAM pairs, east of the strip, through global
# placement.
set sram_tops {}
set sram_bottoms {}
set sram_left [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set box [$inst getBBox]
    lappend sram_tops [$box yMax]
    lappend sram_bottoms [$box yMin]
    set sram_left [expr {min($sram_left, [$box xMin])}]
  }
}
set gap_bottom [lindex [lsort -integer $sram_tops] 1]
set gap_top [lindex [lsort -integer $sram_bottoms] 2]
set stage {}
foreach inst [$block getInsts] {
  regsub -all {\\} [$inst getName] {} plain
  if {[regexp {^u_regs\.g_stage\[(\d+)\]\.value\[(\d+)\]} $plain -> word bit]} {
    lappend stage [list [expr {32 * $word + $bit}] $inst]
  }
}
set stage [lsort -integer -index 0 $stage]
set stage_rows 40
set per_row [expr {([llength $stage] + $stage_rows - 1) / $stage_rows}]
set stage_left [expr {$sram_left + $dbu}]
set pitch [expr {([$core xMax] - $stage_left - $dbu) / $per_row}]
set stage_bottom [expr {($gap_bottom + $gap_top) / 2 - $stage_rows / 2 * $row_height}]
set index 0
foreach member $stage {
  set row [expr {$index / $per_row}]
  set column [expr {$index % $per_row}]
  if {$row % 2} {
    set column [expr {$per_row - 1 - $column}]
  }
  set inst [lindex $member 1]
  $inst setLocation [expr {$stage_left + $column * $pitch}] [expr {$stage_bottom + $row * $row_height}]
  $inst setPlacementStatus FIRM
  incr index
}
utl::report "Stage register: $index flops held between the SRAM pairs"

# RESULT RELAYS
# Each tile's result and credit relay registers stand beside the tile's
# result pins, just east of its edge, so that the tile's weak output drives
# a short wire and the relay gets the whole cycle to the queue. They are found
# by their connection to the tile's res_valid, res_data and res_credit pins.
# A relay may sit behind one gate: the reset of a valid flop, or the
# inverter after a flop that has only QN.
proc relay_cells {net tile driver} {
  set cells {}
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq $tile || [$other isOutputSignal] != $driver} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      lappend cells $inst
      continue
    }
    foreach hop [$inst getITerms] {
      if {[$hop isOutputSignal] == $driver || [$hop getNet] eq "NULL" || [$hop getNet] eq $net} {
        continue
      }
      foreach far [[$hop getNet] getITerms] {
        if {[$far isOutputSignal] == $driver && [[[$far getInst] getMaster] isSequential]} {
          lappend cells $inst [$far getInst]
        }
      }
    }
  }
  return [lsort -unique $cells]
}

set relay_columns 4
set relay_pitch [expr {round(1.62 * $dbu)}]
set relays 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "saale_tile"} {
    continue
  }
  set tile_east [[$tile getBBox] xMax]
  set members {}
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match res_* $pin] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach inst [relay_cells $net $tile [expr {$pin eq "res_credit"}]] {
      lappend members [list $pin_y $inst]
    }
  }
  set members [lsort -integer -index 0 $members]
  set base_row [expr {([lindex $members 0 0] - [$core yMin]) / $row_height}]
  set index 0
  foreach member $members {
    set inst [lindex $member 1]
    set column [expr {$index % $relay_columns}]
    set y [expr {($base_row + $index / $relay_columns) * $row_height + [$core yMin]}]
    $inst setLocation [expr {$tile_east + $dbu / 2 + $column * $relay_pitch}] $y
    $inst setPlacementStatus FIRM
    incr index
  }
  incr relays $index
}
if {$relays < 8 * 98} {
  utl::error FLW 9330 "Result relays: $relays cells found beside the tiles, at least [expr {8 * 98}] expected."
}
utl::report "Result relays: $relays cells held beside the tiles' result pins"

# WINDOW TILE REGISTERS
# The window's last stage, one register a tile pin (tile_data, tile_valid,
# tile_close_order: 70 a tile), stood wherever the placer left it: tile 7's
# 64 data registers between y = 112 and 737 um, one of them 312 um north of
# the tile, whose row then missed setup by 69.1 ps after repair at global
# route, against the 288.9 ps of setup that the tile's model asks at its
# win_data pins (block-route-10). Each stands beside the tile pin it drives,
# but for the one tile_close flop that synthesis keeps for all eight tiles,
# in the four relay columns east of the tile's edge, ordered by the pin's
# height; the window's earlier stages stay free, so the placer spreads them
# between the ports and the tiles. Holding every stage in the channels had
# overflowed global routing (block-route-9).
# It runs when SAALE_WINDOW_HOLD is 1 (make top-place TOP_WINDOW_HOLD=1, the
# trial block-route-11); the block's layout of block-route-8 has it at 0.
if {$::env(SAALE_WINDOW_HOLD)} {
  proc window_tile {name} {
    if {[regexp {^u_window\.tile_data\[(\d+)\]} $name -> bit]} {
      return [expr {$bit / 64}]
    } elseif {[regexp {^u_window\.tile_valid\[(\d+)\]} $name -> tile]} {
      return $tile
    } elseif {[regexp {^u_window\.tile_close_order\[(\d+)\]} $name -> bit]} {
      return [expr {$bit / 5}]
    }
    return -1
  }

  # The height of the tile pin that a register drives, directly or through
  # one cell with a single input (the inverter after a flop with only QN)
  proc driven_pin_y {inst tile} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set far [$sink getInst]
        if {$far eq $tile} {
          lassign [$sink getAvgXY] found x y
          return $y
        }
        if {[$sink isOutputSignal] || [llength [$far getITerms]] > 4} {
          continue
        }
        foreach hop [$far getITerms] {
          if {[$hop isOutputSignal] && [$hop getNet] ne "NULL"} {
            foreach end [[$hop getNet] getITerms] {
              if {[$end getInst] eq $tile} {
                lassign [$end getAvgXY] found x y
                return $y
              }
            }
          }
        }
      }
    }
    return ""
  }

  set tiles {}
  foreach inst [$block getInsts] {
    regsub -all {\\} [$inst getName] {} plain
    if {[regexp {^g_tile\[(\d+)\]\.u_tile$} $plain -> index]} {
      dict set tiles $index $inst
    }
  }
  set window {}
  foreach inst [$block getInsts] {
    regsub -all {\\} [$inst getName] {} plain
    if {[[$inst getMaster] isSequential] && [set index [window_tile $plain]] >= 0} {
      dict lappend window $index $inst
    }
  }
  set placed 0
  set unplaced 0
  dict for {index members} $window {
    set tile [dict get $tiles $index]
    set tile_east [[$tile getBBox] xMax]
    set by_height {}
    foreach inst $members {
      set y [driven_pin_y $inst $tile]
      if {$y eq ""} {
        incr unplaced
        continue
      }
      lappend by_height [list $y $inst]
    }
    set by_height [lsort -integer -index 0 $by_height]
    set base_row [expr {([lindex $by_height 0 0] - [$core yMin]) / $row_height}]
    set position 0
    foreach member $by_height {
      set column [expr {$position % $relay_columns}]
      set y [expr {($base_row + $position / $relay_columns) * $row_height + [$core yMin]}]
      [lindex $member 1] setLocation [expr {$tile_east + $dbu / 2 + $column * $relay_pitch}] $y
      [lindex $member 1] setPlacementStatus FIRM
      incr position
    }
    incr placed $position
  }
  if {$unplaced || $placed < 8 * 70} {
    utl::error FLW 9331 "Window tile registers: $placed held beside their tiles, $unplaced drive no tile pin; [expr {8 * 70}] expected."
  }
  utl::report "Window tile registers: $placed held beside the tiles' window pins"

  # WINDOW INPUT, MIDDLE AND CHECK STAGES
  # The input and middle registers stand in the bottom rows of the north
  # strip, just above tile 0, stream by stream from west to east, so that
  # they are clocked with tile 0's registers and not 100 um further up the
  # trunk; their input wires cross the strip. Each stream's check registers
  # stand halfway between the middle registers and the stream's tile pins,
  # in the channel (or the north strip) nearest that height, so that no
  # stage drives more than about half the column (block-route-11: a check
  # register left in the north strip missed its tile register in tile 7 by
  # 391.5 ps after routing).
  proc window_stage {name} {
    if {[regexp {^u_window\.(in|mid|row)_data\[(\d+)\]} $name -> stage bit]} {
      return [list $stage [expr {$bit / 64}] [expr {$bit % 64}]]
    } elseif {[regexp {^u_window\.(in|mid|row)_valid\[(\d+)\]} $name -> stage stream]} {
      return [list $stage $stream 64]
    } elseif {[regexp {^u_window\.g_check\[(\d+)\]\.row_(index|n)\[(\d+)\]} $name -> stream field bit]} {
      # The check's row and track fields keep the names of their aliases.
      return [list row $stream [expr {($field eq "index" ? 50 : 53) + $bit}]]
    }
    return ""
  }
  set stages {}
  foreach inst [$block getInsts] {
    regsub -all {\\} [$inst getName] {} plain
    if {[[$inst getMaster] isSequential] && [set found [window_stage $plain]] ne ""} {
      lassign $found stage stream bit
      dict lappend stages $stage [list $stream $bit $inst]
    }
  }
  foreach stage {in mid row} {
    if {![dict exists $stages $stage] || [llength [dict get $stages $stage]] != 8 * 65} {
      utl::error FLW 9332 "Window $stage stage: [expr {[dict exists $stages $stage] ? [llength [dict get $stages $stage]] : 0}] registers found, [expr {8 * 65}] expected."
    }
  }

  # Free rows of the strips and channels, as row ranges west of the tiles' east edge
  set tile_boxes [lsort -integer -decreasing -index 1 [lmap index [dict keys $tiles] {
    set box [[dict get $tiles $index] getBBox]
    list $index [$box yMin] [$box yMax] [$box xMin] [$box xMax]}]]
  set column_left [lindex $tile_boxes 0 3]
  set column_right [lindex $tile_boxes 0 4]
  set north_bottom [lindex $tile_boxes 0 2]
  set gaps [list [list $north_bottom [$core yMax]]]
  for {set index 1} {$index < [llength $tile_boxes]} {incr index} {
    lappend gaps [list [lindex $tile_boxes $index 2] [lindex $tile_boxes $index-1 1]]
  }

  # Registers of one stream fill whole rows from the given row upwards, in
  # bit order from west to east, every second site pitch left free.
  set flop_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
  set per_row [expr {($column_right - $column_left) / (2 * $flop_width)}]
  proc hold_rows {members first_row left pitch per_row} {
    upvar 1 core core row_height row_height
    set members [lsort -integer -index 1 $members]
    set index 0
    foreach member $members {
      set row [expr {$first_row + $index / $per_row}]
      set x [expr {$left + ($index % $per_row) * $pitch}]
      [lindex $member 2] setLocation $x [expr {[$core yMin] + $row * $row_height}]
      [lindex $member 2] setPlacementStatus FIRM
      incr index
    }
    return [expr {($index + $per_row - 1) / $per_row}]
  }

  # The input and middle registers leave two site pitches free after each
  # flop. At one pitch their 1,040 flops and clock leaves in 48 rows drew the
  # block's worst static drop (final-12: 2.65% on VDD at 3.8, 736.3 um, where
  # the block's mean drop is 0.19%).
  set north_pitch [expr {3 * $flop_width}]
  set north_per_row [expr {($column_right - $column_left) / $north_pitch}]
  set rows_used 0
  set north_row [expr {($north_bottom - [$core yMin] + $row_height - 1) / $row_height + 1}]
  foreach stage {in mid} {
    foreach stream [lsort -integer [lsort -unique [lmap member [dict get $stages $stage] {lindex $member 0}]]] {
      set members [lsearch -all -inline -index 0 [dict get $stages $stage] $stream]
      incr rows_used [hold_rows $members [expr {$north_row + $rows_used}] $column_left $north_pitch $north_per_row]
    }
  }
  utl::report "Window input and middle stages: [expr {2 * 8 * 65}] registers in $rows_used rows above tile 0"

  set middle_y [expr {$north_bottom + $rows_used * $row_height / 2}]
  set free_row {}
  set index 0
  foreach gap $gaps {
    dict set free_row $index [expr {([lindex $gap 0] - [$core yMin] + $row_height - 1) / $row_height + 1}]
    incr index
  }
  dict set free_row 0 [expr {$north_row + $rows_used + 1}]
  foreach stream [lsort -integer [lsort -unique [lmap member [dict get $stages row] {lindex $member 0}]]] {
    set tile [dict get $tiles $stream]
    set pins {}
    foreach iterm [$tile getITerms] {
      if {[string match win_* [[$iterm getMTerm] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend pins $y
      }
    }
    set pin_y [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
    set target [expr {($middle_y + $pin_y) / 2}]
    set best ""
    set index 0
    foreach gap $gaps {
      lassign $gap low high
      set distance [expr {$target < $low ? $low - $target : ($target > $high ? $target - $high : 0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set high [lindex $gaps $best 1]
    set members [lsearch -all -inline -index 0 [dict get $stages row] $stream]
    set first_row [dict get $free_row $best]
    set rows [hold_rows $members $first_row $column_left [expr {2 * $flop_width}] $per_row]
    dict set free_row $best [expr {$first_row + $rows + 1}]
    if {[$core yMin] + ($first_row + $rows) * $row_height > $high} {
      utl::error FLW 9333 "Window check stage of stream $stream does not fit its channel."
    }
    utl::report [format "Window check stage of stream %d: %d rows from y = %.1f um, halfway to its pins at %.1f um" \
      $stream $rows [expr {double($first_row * $row_height + [$core yMin]) / $dbu}] [expr {double($pin_y) / $dbu}]]
  }
}

# TRACK BUS REGISTERS
# The bus register (u_select.trk_out) takes trk_in on the west edge and
# drives trk_out on the east edge, both within the bottom 12 um, and the
# selection logic further up. The placer pulled 15 of its 256 flops up to
# the selection logic beside tile 4, and the port input to one of them then
# took 451 ps across the die (final-14: -80.0 ps at SS at trk_in[5]). Every
# bus flop stands in the bottom rows of the south strip east of the tile
# column, in bit order, every second site pitch free; the selection logic's
# paths from it are register paths with the whole cycle.
set bus {}
foreach inst [$block getInsts] {
  regsub -all {\\} [$inst getName] {} plain
  if {[[$inst getMaster] isSequential] && [regexp {^u_select\.trk_out\[(\d+)\]} $plain -> bit]} {
    lappend bus [list $bit $inst]
  }
}
# NUM_LANES x REC_W of the package: four records of 64 bits
set bus_width 256
if {[llength $bus] != $bus_width} {
  utl::error FLW 9334 "Track bus registers: [llength $bus] found, $bus_width expected."
}
set column_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "saale_tile"} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
}
set bus_flop [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
set bus_left [expr {$column_east + $dbu}]
set bus_pitch [expr {2 * $bus_flop}]
set bus_per_row [expr {([$core xMax] - $bus_left - $dbu) / $bus_pitch}]
# The flop has only QN, and the inverter that makes trk_out of it stood
# with the selection logic, so the output wire went north and back
# (block-route-15: 388 ps from the flop to trk_out[4]). Each inverter on a
# bus flop's output takes the free site beside its flop.
set index 0
set inverters 0
foreach member [lsort -integer -index 0 $bus] {
  set row [expr {$index / $bus_per_row}]
  set column [expr {$index % $bus_per_row}]
  if {$row % 2} {
    set column [expr {$bus_per_row - 1 - $column}]
  }
  set flop [lindex $member 1]
  set x [expr {$bus_left + $column * $bus_pitch}]
  set y [expr {[$core yMin] + $row * $row_height}]
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  foreach iterm [$flop getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if {$cell ne $flop && [string match INV* [[$cell getMaster] getName]]} {
        $cell setLocation [expr {$x + $bus_flop}] $y
        $cell setPlacementStatus FIRM
        incr inverters
      }
    }
  }
  incr index
}
utl::report "Track bus registers: $index flops in [expr {($index + $bus_per_row - 1) / $bus_per_row}] rows of the south strip east of the tiles, $inverters inverters beside them"

# Chains follow the registers where they now stand.
source [file dirname [info script]]/scan_stitch.tcl
