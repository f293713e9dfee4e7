# TILE MASTER
# The block takes the tile abstract that stands in build/saale_tile when its
# floorplan runs: the routed tile's in the sign-off chain, the placed tile's
# in CI's. The placed abstract ends its obstructions and supply straps 36 nm
# inside the routed one (y 0.517 to 77.592 um against 0.481 to 77.597), with
# the same pins, those of the pin file. The sign-off compares the master in
# the block's database with the routed LEF, so the tiles take the routed
# abstract here, before the final stage. A block routed on the placed
# abstract can reach into the wider shapes (final-12b), which the sign-off's
# routing check then reports.
set block [ord::get_db_block]
set db [ord::get_db]
set placed [$db findMaster saale_tile]
set lef_path [lindex [lsearch -all -inline $::env(ADDITIONAL_LEFS) */saale_tile.lef] 0]
if {$placed eq "NULL" || $lef_path eq ""} {
  utl::error FLW 9390 "Tile master: no saale_tile master or LEF."
}

# The database keeps a master's shapes once it is read, so the routed
# abstract comes in as a library of its own, the tiles move onto its master
# and the placed master goes. A library takes the name of its file. The copy
# stays out of the results folder, since the GDS merge reads every LEF beside
# the DEF and stopped on the tile's second master there.
set copy $::env(OBJECTS_DIR)/saale_tile_routed.lef
file copy -force $lef_path $copy
read_lef $copy
set routed [[$db findLib saale_tile_routed] findMaster saale_tile]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $placed} {
    if {![$inst swapMaster $routed]} {
      utl::error FLW 9391 "Tile master: [$inst getName] did not take the routed abstract."
    }
    incr moved
  }
}
if {$moved != 8} {
  utl::error FLW 9392 "Tile master: $moved tiles moved to the routed abstract, 8 expected."
}
odb::dbMaster_destroy $placed
utl::report "Tile master: 8 tiles on the routed abstract of $lef_path, [llength [$routed getObstructions]] obstructions"
