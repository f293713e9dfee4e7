source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]

# TRUNK ONLY
# Every net but the trunk's is held as special, so the detailed router
# routes the trunk alone on its global routes, at its double width on M7.
# The held nets lose their guides in this session, since the router reads
# the guides of special nets too and stops on them (DRT-0218).
set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk $net
  } elseif {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
    $net setSpecial
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
}
if {[llength $trunk] == 0} {
  utl::error FLW 9380 "Trunk trial: no net has the clock_trunk rule."
}
utl::report "Trunk trial: [llength $trunk] trunk nets routed alone"
detailed_route -output_drc $::env(REPORTS_DIR)/trunk_trial_drc.rpt -verbose 0

# ARRIVALS AT SS
# The trunk's wires are extracted, the rest is estimated from placement,
# which does not reach the trunk's own path to the tile pins.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]
set lengths {}
foreach net $trunk {
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
  }
  lappend lengths [format "%s %.1f" [$net getName] $length]
}
utl::report "Trunk trial wire lengths (um): [join $lengths {, }]"
set arrivals {}
foreach pin [get_pins g_tile*u_tile/clk] {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set arrival [expr {[dict get $found clk slow] * 1e12}]
  lappend arrivals $arrival
  utl::report [format "Trunk trial: %s at %.1f ps (SS)" [get_full_name $pin] $arrival]
}
if {[llength $arrivals] != 8} {
  utl::error FLW 9381 "Trunk trial: [llength $arrivals] tile clock pins, 8 expected."
}
utl::report [format "Trunk trial: tile pins %.1f to %.1f ps at SS, bound 372 ps" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
utl::report "trunk trial done"
