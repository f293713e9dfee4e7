# TILE VIEWS
# One corner a session: with both loaded, the fast view would carry the slow
# clock-to-output. The SDC is read without port drivers, which the timing
# model would otherwise add to every arc.
set corner $::env(ABSTRACT_CORNER)
set views $::env(PROJECT_ROOT)/build/saale_tile

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $views/placed.odb

set sdc_mode views
source constraints/saale_tile.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name saale_tile_$corner $views/saale_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/saale_tile.lef
}
