# WINDOW BUFFER CLOCK PINS BEFORE THE TREE
# The tree builder would give the window buffer a branch of delay buffers
# beside the clock gates. Its clock pins are taken off the net here and hung
# on a register leaf once the tree is built.
set block [ord::get_db_block]
set ::window_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    lappend ::window_clock_pins [list [$inst getName] $pin]
    [$inst findITerm $pin] disconnect
  }
}
utl::report "Clock pins detached for the tree: [llength $::window_clock_pins]"
