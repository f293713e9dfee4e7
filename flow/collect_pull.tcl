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

# Chains follow the registers where they now stand.
source [file dirname [info script]]/scan_stitch.tcl
