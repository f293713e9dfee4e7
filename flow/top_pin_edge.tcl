# PINS ON THE DIE EDGE
# The track bus pins were placed centred on the west and east edges, so half
# of each shape lay outside the die (GRT-0036 on all 512). Any pin shape that
# crosses the die edge is moved inwards until its outer side is on the edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} {
      continue
    }
    set box [lindex $boxes 0]
    set dx 0
    set dy 0
    if {[$box xMin] < [$die xMin]} {
      set dx [expr {[$die xMin] - [$box xMin]}]
    } elseif {[$box xMax] > [$die xMax]} {
      set dx [expr {[$die xMax] - [$box xMax]}]
    }
    if {[$box yMin] < [$die yMin]} {
      set dy [expr {[$die yMin] - [$box yMin]}]
    } elseif {[$box yMax] > [$die yMax]} {
      set dy [expr {[$die yMax] - [$box yMax]}]
    }
    if {$dx == 0 && $dy == 0} {
      continue
    }
    set layer [$box getTechLayer]
    set shape [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$shape
    $bpin setPlacementStatus $status
    incr moved
  }
}
utl::report "Pins moved onto the die edge: $moved"
