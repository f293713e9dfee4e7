# TILE ABSTRACT CHECK
# The block's database keeps the tile master that its floorplan read. The
# final stage puts in the abstract that stands in build/saale_tile then
# (flow/top_tile_master.tcl), and the placed abstract's obstructions end 5 to
# 36 nm inside the routed one's. block-route-20 was floorplanned and routed
# on the placed abstract and given the routed one at its final stage: the
# sign-off's routing check then found 138 spacing markers where its wires
# reached into the wider obstructions. The block's global route therefore
# stops unless the tile master's M5 obstructions in the database are those
# of the abstract that the final stage will read.
proc tile_abstract_check {} {
  set lef_path [lindex [lsearch -all -inline $::env(ADDITIONAL_LEFS) */saale_tile.lef] 0]
  if {$lef_path eq "" || ![file readable $lef_path]} {
    utl::error FLW 9395 "Tile abstract check: no readable saale_tile.lef among the additional LEFs."
  }
  set handle [open $lef_path]
  set text [read $handle]
  close $handle
  if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obs]} {
    utl::error FLW 9396 "Tile abstract check: $lef_path has no obstruction section."
  }
  set file_box {}
  set layer ""
  foreach line [split $obs "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    }
    if {$layer eq "M5" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x0 y0 x1 y1]} {
      set file_box [expand_box $file_box [list $x0 $y0 $x1 $y1]]
    }
  }
  set master [[ord::get_db] findMaster saale_tile]
  if {$master eq "NULL"} {
    utl::error FLW 9397 "Tile abstract check: the database has no saale_tile master."
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set db_box {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M5"} {
      set db_box [expand_box $db_box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {double($value) / $dbu}}]]
    }
  }
  if {![llength $file_box] || ![llength $db_box]} {
    utl::error FLW 9398 "Tile abstract check: no M5 obstruction in [expr {[llength $file_box] ? {the database} : $lef_path}]."
  }
  set text_file [format "%.3f %.3f %.3f %.3f" {*}$file_box]
  set text_db [format "%.3f %.3f %.3f %.3f" {*}$db_box]
  if {$text_file ne $text_db} {
    utl::error FLW 9399 "Tile abstract check: the database's tile master has M5 obstructions over $text_db um, $lef_path over $text_file um; floorplan the block again on that abstract."
  }
  utl::report "Tile abstract check: M5 obstructions over $text_db um, as in $lef_path"
}

proc expand_box {box other} {
  if {![llength $box]} {
    return $other
  }
  lassign $box x0 y0 x1 y1
  lassign $other a0 b0 a1 b1
  return [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
}
