# TIMING ECO EDITS
# Each edit is a command that the next session replays in the same order,
# so that delay stages get the same names in every session.
set ::edits {}

proc eco_resize {inst master} {
  replace_cell $inst $master
  lappend ::edits [list eco_resize $inst $master]
}

proc eco_delay {name cell pin_name} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    utl::error FLW 9371 "Timing ECO: no single pin $pin_name for a delay stage."
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net [get_nets -of_objects $pin] \
    -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  lappend ::edits [list eco_delay $name $cell $pin_name]
}
