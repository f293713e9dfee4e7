# SRAM CLOCK PINS
source $::env(PROJECT_ROOT)/flow/sram_clock_detach.tcl

source $::env(PROJECT_ROOT)/flow/top_dpl_reach.tcl

# TILE INSERTION DELAY
# A routed tile's model gives its tree's insertion as the clock tree path of
# its clock pin, and the tree builder clocks the taps that much ahead of the
# block's registers. A placed tile's model has an ideal clock: its arcs count
# from the pin, its early path is 0 and its late path (about 1.4 ns) is the
# unbuffered clock net, which belongs to no tree. Balancing against it put
# 1,517 delay buffers into the register tree, and legalisation then failed
# (DPL-0036). With such a model the taps are balanced with the registers.
set model [open [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) */saale_tile_slow.lib] 0]]
set text [read $model]
close $model
if {![regexp {timing_type : min_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"\)} $text -> early]} {
  utl::error FLW 9303 "The tile's model has no clock tree path on its clock pin."
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)]

# CLOCK GATES
# Below each gate the tree builder put two levels of buffers, which made the
# gated registers 75 to 300 ps later than the free ones, and differently from
# gate to gate. Chains stitched by location then took 17,206 hold buffers, and
# legalisation failed (DPL-0036). A gate of at most 24 registers drives them
# itself as an ICGx4 and gets no tree. The roots and the larger gated nets
# are the only nets that the tree builder is given.
set block [ord::get_db_block]
set tree_nets {}
foreach port {clk axi_clk} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set direct 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {[llength [$net getITerms]] - 1 <= 24} {
    $inst swapMaster $strong
    incr direct
  } else {
    lappend tree_nets [$net getName]
  }
}
# The tree builder looks the names up in the database, as one plain string.
lappend ::env(CTS_ARGS) -clk_nets [join $tree_nets " "]
utl::report "Clock gates driving their registers: $direct; nets for the tree builder: [llength $tree_nets]"
if {$early == 0} {
  lappend ::env(CTS_ARGS) -no_insertion_delay
  utl::report "Tile model with an ideal clock: taps balanced with the registers"

  # Such a model also puts the whole unbuffered clock net of the tile on its
  # pin (551 fF). On a leaf of the register tree it slowed the registers of
  # that leaf by up to 1 ns, so each tile gets a tap of its own beside its
  # clock pin, and the tree drives the tap.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "saale_tile"} {
      continue
    }
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set x [expr {double([[$inst getBBox] xMax]) / $dbu + 1.0}]
    set y [expr {double($y) / $dbu}]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net clk \
      -load_pins [get_pins "g_tile\\\[$index\\\].u_tile/clk"] \
      -location [list $x $y] -buffer_name tile_tap_$index -net_name tile_clk_$index
  }
  utl::report "Tile taps: [llength [get_cells tile_tap_*]]"
} else {
  utl::report "Tile model with a clock tree of $early ps early: taps balanced against it"
}
