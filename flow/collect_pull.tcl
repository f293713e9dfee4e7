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

# Chains follow the registers where they now stand.
source [file dirname [info script]]/scan_stitch.tcl
