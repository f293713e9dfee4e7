# TILE VIEWS
# One corner a session: with both loaded, the fast view would carry the slow
# clock-to-output. The SDC is read without port drivers, which the timing
# model would otherwise add to every arc.
set corner $::env(ABSTRACT_CORNER)
set views $::env(ABSTRACT_DIR)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ABSTRACT_ODB)

# A routed tile is timed with its tree and its extracted wires, a placed one
# with an ideal clock and placement estimates.
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]
set ::clock_tree_built $routed
set sdc_mode views
source constraints/saale_tile.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name saale_tile_$corner $views/saale_tile_$corner.lib
source $::env(PROJECT_ROOT)/flow/min_arcs.tcl
if {$routed} {
  set port_nets [file join $views saale_tile_${corner}_outputs.spef]
  write_output_nets $::env(ABSTRACT_SPEF) $port_nets
  set refresh [list read_spef $port_nets]
} else {
  set refresh {estimate_parasitics -placement}
}
write_output_arcs $views/saale_tile_$corner.lib $refresh
write_input_constraints $views/saale_tile_$corner.lib
if {$routed} {
  file delete $port_nets
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/saale_tile.lef
}
