# MACRO PLACEMENT
# Tiles stand in one column on the west, tile 0 at the north, with channels
# between them. The template SRAMs stand flush with the east edge of the core,
# pins west towards the tiles: set 0 (the north copy) centred on tiles 1 and
# 2, set 1 on tiles 5 and 6. Everything is R0 and found by its master.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set north_strip $::env(TOP_NORTH_STRIP)
set channel $::env(TOP_CHANNEL)
set sram_gap 1.0

# Instance names keep the netlist escapes, as in g_tile\[0\].u_tile.
proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

# TILES
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "saale_tile"} {
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set tiles $index $inst
  }
}
set tile_height [expr {double([[[dict get $tiles 0] getMaster] getHeight]) / $dbu}]
set pitch [expr {$tile_height + $channel}]
set tile_y {}
dict for {index inst} $tiles {
  set y [expr {$core_top - $north_strip - $tile_height - $index * $pitch}]
  dict set tile_y $index $y
  place_macro -macro_name [$inst getName] -location [list $core_left [on_grid $y 0.27]] -orientation R0
}

# TEMPLATE SRAMS
set beside {0 {1 2} 1 {5 6}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram7_256x256"} {
    continue
  }
  regexp {g_set\\?\[(\d+)\\?\].*g_ram\\?\[(\d+)\\?\]} [$inst getName] -> set ram
  lassign [dict get $beside $set] upper lower
  set centre [expr {([dict get $tile_y $upper] + $tile_height + [dict get $tile_y $lower]) / 2.0}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set width [expr {double([$master getWidth]) / $dbu}]
  set y [expr {$ram == 0 ? $centre + $sram_gap / 2.0 : $centre - $sram_gap / 2.0 - $height}]
  set x [expr {floor(($core_right - $width) / 0.054) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x [on_grid $y 0.27]] -orientation R0
}
