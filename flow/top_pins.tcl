# TRACK BUS
# trk_in on the west edge and trk_out on the east edge at the same heights
# and layers, so that blocks in a row abut bit for bit. Even bits on M4, odd
# bits on M6, every second track, from the south edge of the core upwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east [expr {double([$die xMax]) / $dbu}]
set bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set tracks {M4 {0.012 0.048 {0.096 0.024}} M6 {0.016 0.064 {0.128 0.032}}}

foreach bterm [$block getBTerms] {
  if {![regexp {^trk_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set layer [expr {$bit % 2 ? "M6" : "M4"}]
  lassign [dict get $tracks $layer] offset pitch size
  set track [expr {int(ceil(($bottom - $offset) / $pitch)) + 2 * ($bit / 2)}]
  set y [expr {$offset + $track * $pitch}]
  # The location is the shape's centre, which is kept half a pin inside the die.
  set inset [expr {[lindex $size 0] / 2.0}]
  place_pin -pin_name "trk_in\[$bit\]" -layer $layer -location [list $inset $y] -pin_size $size
  place_pin -pin_name "trk_out\[$bit\]" -layer $layer -location [list [expr {$east - $inset}] $y] -pin_size $size
}

# WINDOW ROWS
# The window pins stand on the north edge above the tile column, so that the
# rows run south on M7 over the tiles, with their registers in the channels,
# and leave the strip beside the SRAMs to the template wires.
set window_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set window_right [expr {$window_left + double([[[ord::get_db] findMaster saale_tile] getWidth]) / $dbu}]
set window {}
foreach bterm [$block getBTerms] {
  if {[string match win_* [$bterm getName]]} {
    lappend window [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $window -region top:$window_left-$window_right

# CLOCK
# The clock pin stands on the south edge under the clock trunk, which runs
# north in the strip just east of the tiles, so the trunk has no east run.
set tile_east [expr {double([[$block getCoreArea] xMin]) / $dbu + double([[[ord::get_db] findMaster saale_tile] getWidth]) / $dbu}]
set clock_x [expr {$tile_east + $::env(SAALE_TRUNK_OFFSET)}]
set clock_x [expr {0.012 + round(($clock_x - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.042] -pin_size {0.024 0.084}

# SOUTH EDGE
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![string match win_* $name] && ![string match trk_* $name] && $name ne "clk"} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $south -region bottom:*
