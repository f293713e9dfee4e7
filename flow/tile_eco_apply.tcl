# ECO SWAPS
# The swaps that tile_eco.tcl found go onto the routed database with its
# patch wires intact. The masters have the same size and pins.
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set list [open $::env(OBJECTS_DIR)/eco_swaps.txt]
foreach line [split [read $list] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
    utl::error FLW 2 "ECO swap $name to $master: no such instance or master"
  }
  $inst swapMaster [$db findMaster $master]
  incr count
}
close $list
write_db $::env(RESULTS_DIR)/5_route.odb
utl::report "ECO applied: $count swaps"
