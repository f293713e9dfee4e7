# SRAM CLOCK PINS
source $::env(PROJECT_ROOT)/flow/sram_clock_detach.tcl

source $::env(PROJECT_ROOT)/flow/top_dpl_reach.tcl

# CLOCK GATES
# Below each gate the tree builder put two levels of buffers, which made the
# gated registers 75 to 300 ps later than the free ones, and differently from
# gate to gate. Chains stitched by location then took 17,206 hold buffers, and
# legalisation failed (DPL-0036). A gate of at most SAALE_CLOCK_GATE_SINKS
# registers drives them itself as an ICGx4 and gets no tree. A larger gate is
# cloned, one ICGx4 for each group of at most that many of its registers by
# place: below set 1's word gate
# of 534 registers the tree builder built four levels, 207 ps deep, and those
# registers stood 679 to 707 ps after the clock pin at SS (final-12).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gate_limit $::env(SAALE_CLOCK_GATE_SINKS)

# A group is also split while its registers span more than
# SAALE_CLOCK_GATE_SPAN um in either direction: final-14's clock slew misses
# at TT (69.9 ps, limit 60) included all twelve registers of a clone of set
# 1's word gate that spread over 36 x 41 um.
source $::env(PROJECT_ROOT)/flow/clock_groups.tcl
set gate_span [expr {round($::env(SAALE_CLOCK_GATE_SPAN) * $dbu)}]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set direct 0
set cloned 0
set clones 0
foreach inst $gates {
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  $inst swapMaster $strong
  set groups [clock_sink_groups $sinks $gate_limit $gate_span]
  if {[llength $groups] > 1} {
    incr cloned
  }
  set index 0
  foreach group $groups {
    set sx 0
    set sy 0
    foreach sink $group {
      incr sx [lindex $sink 1]
      incr sy [lindex $sink 2]
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $strong "[$inst getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block "[$net getName]_clone_$index"]
      $gated setSigType CLOCK
      [$gate findITerm GCLK] connect $gated
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $gated
      }
      incr clones
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
  }
  incr direct
}
global_connect
utl::report "Clock gates: $direct, each driving at most $gate_limit registers within $::env(SAALE_CLOCK_GATE_SPAN) um; $cloned of them cloned, $clones clones"

# The clones load the gates' enables, which are repaired here and legalised
# with the trunk below.
estimate_parasitics -placement
repair_design

# CLOCK TRUNK
source $::env(PROJECT_ROOT)/flow/top_clock_trunk.tcl

# TREE NETS
# The tree builder gets the region nets below the trunk and axi_clk, which
# keeps the stock tree. Given clk itself, it would buffer the trunk again.
set tree_nets [list [[[$block findBTerm axi_clk] getNet] getName]]
dict for {index region} $::clock_regions {
  foreach buffer [lindex $region 2] {
    lappend tree_nets [[[$buffer findITerm Y] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) {*}$::env(SAALE_CTS_ARGS)]
# The tree builder looks the names up in the database, as one plain string.
lappend ::env(CTS_ARGS) -clk_nets [join $tree_nets " "]
utl::report "Clock gates driving their registers: $direct; nets for the tree builder: [llength $tree_nets]"
