# The block's constraints for its Liberty views and their model check, in
# the mode that the caller sets (function if none), with no port drivers.
# write_timing_model would count the driving cell on clk into every arc, and
# set_drive 0 after it leaves the cell in place, so set_driving_cell is kept
# from running while the shared file is read.
if {![info exists sdc_mode]} {
  set sdc_mode func
}
rename set_driving_cell saale_views_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] saale_tcl.sdc]
} finally {
  rename set_driving_cell {}
  rename saale_views_driving_cell set_driving_cell
}

# SHIFT
# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, which leaves every gated register unclocked. test_mode drives
# only those test enables, so it is held at 0 here: the gates then take
# their functional enables, and the clock reaches the registers through the
# same cells. scan_en stays at 1, so every flop takes its scan input.
if {$sdc_mode eq "shift"} {
  set_case_analysis 0 [get_ports test_mode]
}
