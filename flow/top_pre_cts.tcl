# SRAM CLOCK PINS
source $::env(PROJECT_ROOT)/flow/sram_clock_detach.tcl

source $::env(PROJECT_ROOT)/flow/top_dpl_reach.tcl

# CLOCK GATES
# Below each gate the tree builder put two levels of buffers, which made the
# gated registers 75 to 300 ps later than the free ones, and differently from
# gate to gate. Chains stitched by location then took 17,206 hold buffers, and
# legalisation failed (DPL-0036). A gate of at most 24 registers drives them
# itself as an ICGx4 and gets no tree.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set direct 0
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {[llength [$net getITerms]] - 1 <= 24} {
    $inst swapMaster $strong
    incr direct
  } else {
    lappend gated_nets [$net getName]
  }
}

# CLOCK TRUNK
source $::env(PROJECT_ROOT)/flow/top_clock_trunk.tcl

# TREE NETS
# The tree builder gets the region nets below the trunk, the larger gated
# nets and axi_clk, which keeps the stock tree. Given clk itself, it would
# buffer the trunk again.
set tree_nets [list [[[$block findBTerm axi_clk] getNet] getName]]
dict for {index region} $::clock_regions {
  foreach buffer [lindex $region 2] {
    lappend tree_nets [[[$buffer findITerm Y] getNet] getName]
  }
}
lappend tree_nets {*}$gated_nets
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)]
# The tree builder looks the names up in the database, as one plain string.
lappend ::env(CTS_ARGS) -clk_nets [join $tree_nets " "]
utl::report "Clock gates driving their registers: $direct; nets for the tree builder: [llength $tree_nets]"
