# The tile's constraints for its Liberty views and their model check, in
# the mode that the caller sets (views if none), with no port drivers.
# write_timing_model would count the driving cell on clk into every arc, and
# set_drive 0 after it leaves the cell in place, so set_driving_cell is kept
# from running while the shared file is read.
if {![info exists sdc_mode]} {
  set sdc_mode views
}
rename set_driving_cell saale_views_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] saale_tile.sdc]
} finally {
  rename set_driving_cell {}
  rename saale_views_driving_cell set_driving_cell
}
