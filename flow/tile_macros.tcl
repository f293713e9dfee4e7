# WINDOW BUFFER
# Placed 24 um in from the west edge, centred on the tile's height, in R0, so
# that its pins on the west edge face the fit logic. The buffer blocks M1 to
# M4. Placed 12 um from the east edge it stood in front of 28 um of the
# port pins, whose wires then crowded round it and overflowed the global
# route there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {double([$core xMin]) / $dbu + 24.0}]
  set y [expr {(double([$core yMin] + [$core yMax]) / $dbu - $height) / 2.0}]
  set y [expr {round($y / 0.27) * 0.27}]
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}
