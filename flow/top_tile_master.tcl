# TILE MASTER
# The block is placed and routed on the placed tile's abstract, and the
# routed tile's abstract ends its obstructions and supply straps 36 nm
# further out (y 0.481 to 77.597 um against 0.517 to 77.592). Its pins
# are those of the pin file in both. The master in the block's database
# takes the routed abstract's obstructions and supply shapes here, before
# the final stage. Whether a block wire reaches into the wider shapes is
# left to the sign-off's DRC of the merged GDS, which has the tile's own
# layout.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set master [[ord::get_db] findMaster saale_tile]
set lef_path [lindex [lsearch -all -inline $::env(ADDITIONAL_LEFS) */saale_tile.lef] 0]
if {$master eq "NULL" || $lef_path eq ""} {
  utl::error FLW 9390 "Tile master: no saale_tile master or LEF."
}
set handle [open $lef_path]
set text [read $handle]
close $handle

# Rectangles of one section of the LEF, by layer
proc lef_rects {section} {
  set rects {}
  set layer ""
  foreach line [split $section "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    }
    if {[regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend rects [list $layer $x0 $y0 $x1 $y1]
    }
  }
  return $rects
}
if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obstructions]} {
  utl::error FLW 9391 "Tile master: no obstructions in $lef_path."
}
set wanted(OBS) [lef_rects $obstructions]
foreach supply {VDD VSS} {
  if {![regexp "PIN $supply\\s*\n(.*?)END $supply" $text -> section]} {
    utl::error FLW 9392 "Tile master: no pin $supply in $lef_path."
  }
  set wanted($supply) [lef_rects $section]
}

# OBSTRUCTIONS AND SUPPLY SHAPES
foreach box [$master getObstructions] {
  odb::dbBox_destroy $box
}
foreach rect $wanted(OBS) {
  lassign $rect layer x0 y0 x1 y1
  odb::dbBox_create $master [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
foreach supply {VDD VSS} {
  set mpin [lindex [[$master findMTerm $supply] getMPins] 0]
  foreach box [$mpin getGeometry] {
    odb::dbBox_destroy $box
  }
  foreach rect $wanted($supply) {
    lassign $rect layer x0 y0 x1 y1
    odb::dbBox_create $mpin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}
utl::report "Tile master: [llength $wanted(OBS)] obstructions and [llength $wanted(VDD)] + [llength $wanted(VSS)] supply shapes from $lef_path"
