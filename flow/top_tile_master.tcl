# TILE MASTER
# The block is placed and routed on the placed tile's abstract, and the
# routed tile's abstract ends its obstructions and supply straps 36 nm
# further out (y 0.481 to 77.597 um against 0.517 to 77.592), with the same
# pins, those of the pin file. The sign-off compares the master in the
# block's database with the routed LEF, so the tiles take the routed
# abstract here, before the final stage. Whether a block wire reaches into
# the wider shapes is left to the sign-off's DRC of the merged GDS, which
# has the tile's own layout.
set block [ord::get_db_block]
set db [ord::get_db]
set placed [$db findMaster saale_tile]
set lef_path [lindex [lsearch -all -inline $::env(ADDITIONAL_LEFS) */saale_tile.lef] 0]
if {$placed eq "NULL" || $lef_path eq ""} {
  utl::error FLW 9390 "Tile master: no saale_tile master or LEF."
}

# The database keeps a master's shapes once it is read, so the routed
# abstract comes in as a library of its own, the tiles move onto its master
# and the placed master goes. A library takes the name of its file.
set copy $::env(RESULTS_DIR)/saale_tile_routed.lef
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
