# SRAM CLOCK PINS BEFORE THE TREE
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Take their clock pins off the clock net here;
# sram_clock_attach.tcl hangs each on the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [$inst getName]
  $pin disconnect
}
utl::report "Clock pins of [llength $::sram_clock_pins] SRAMs detached for the tree"
