# WINDOW BUFFER
# Placed 12 um in from the east edge, centred on the tile's height, in R0, so
# that its pins on the west edge face the fit logic and the port pins on the
# east edge keep a clear way in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {double([$core xMax]) / $dbu - 12.0 - $width}]
  set y [expr {(double([$core yMin] + [$core yMax]) / $dbu - $height) / 2.0}]
  set y [expr {round($y / 0.27) * 0.27}]
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}
