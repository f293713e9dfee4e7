# MACRO PLACEMENT
# Tiles stand in one column flush with the west edge of the core, tile 0 at
# the north, below the north strip and with TOP_CHANNEL between them. The
# template SRAMs stand flush with the east edge of the core, pins west
# towards the tiles. Each set's pair is centred on the span of its four tiles
# (set 0 on tiles 0 to 3, set 1 on tiles 4 to 7). Everything is R0.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_height 0.27
set site_width 0.054

# TILES
set tiles {}
foreach inst [get_cells -filter "ref_name == saale_tile" *] {
  set name [[sta::sta_to_db_inst $inst] getName]
  if {![regexp {g_tile\\?\[(\d+)\\?\]} $name -> index]} {
    utl::error FLW 9310 "Tile $name has no index."
  }
  dict set tiles $index $name
}
if {[dict size $tiles] != 8} {
  utl::error FLW 9311 "[dict size $tiles] tiles found, not 8."
}
set tile_master [[ord::get_db] findMaster saale_tile]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set pitch [expr {$tile_height + $::env(TOP_CHANNEL)}]
set tile_top [expr {$core_top - $::env(TOP_NORTH_STRIP)}]
set tile_y {}
for {set index 0} {$index < 8} {incr index} {
  set y [expr {round(($tile_top - $tile_height - $index * $pitch - $core_bottom) / $row_height) * $row_height + $core_bottom}]
  dict set tile_y $index $y
  place_macro -macro_name [dict get $tiles $index] -location [list $core_left $y] -orientation R0
}

# The south strip is what the column leaves. It must hold the track bus
# pins, whose M6 half spans 16.4 um from the bottom of the core.
set south [expr {[dict get $tile_y 7] - $core_bottom}]
utl::report [format "Tile column: tile 7 at y = %.2f um, south strip %.2f um" [dict get $tile_y 7] $south]
if {$south < 17.0} {
  utl::error FLW 9312 [format "South strip of %.2f um is too low for the track bus pins." $south]
}

# TEMPLATE SRAMS
set sram_gap 1.0
set sram_master [[ord::get_db] findMaster fakeram7_256x256]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
# The SRAMs' pins lie on their west edge. The edge stands just west of a
# global-routing cell boundary, so that the pins' cell is almost free of the
# macro and its stubs arrive on M2 and M4; with the edge 0.13 um into a cell
# only M6 was left to them and every cell along the edge overflowed.
set gcell $::env(SAALE_GCELL)
set sram_x [expr {floor(($core_right - $sram_width) / $site_width + 1e-6) * $site_width}]
proc gcell_margin {x gcell} {
  return [expr {$gcell * ceil($x / $gcell - 1e-6) - $x}]
}
while {[gcell_margin $sram_x $gcell] < 0.03 || [gcell_margin $sram_x $gcell] > 0.1} {
  set sram_x [expr {$sram_x - $site_width}]
}
utl::report [format "SRAM column at x = %.3f um, %.3f um west of a routing cell edge" \
  $sram_x [gcell_margin $sram_x $gcell]]
set placed 0
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram7_256x256" *] {
  set name [[sta::sta_to_db_inst $inst] getName]
  if {![regexp {g_set\\?\[(\d+)\\?\].*g_ram\\?\[(\d+)\\?\]} $name -> set ram]} {
    utl::error FLW 9313 "SRAM $name has no set or index."
  }
  set upper [dict get $tile_y [expr {4 * $set}]]
  set lower [dict get $tile_y [expr {4 * $set + 3}]]
  set centre [expr {($upper + $tile_height + $lower) / 2.0}]
  set y [expr {$ram == 0 ? $centre + $sram_gap / 2.0 : $centre - $sram_gap / 2.0 - $sram_height}]
  set y [expr {round(($y - $core_bottom) / $row_height) * $row_height + $core_bottom}]
  place_macro -macro_name $name -location [list $sram_x $y] -orientation R0
  incr placed
}
if {$placed != 4} {
  utl::error FLW 9314 "$placed template SRAMs found, not 4."
}
