source $::env(SCRIPTS_DIR)/load.tcl
# The tree database, or the repaired global routes when the repair at global
# route ran (block-route-11): SAALE_GRT_FROM and SAALE_GRT_SDC name them, and
# SAALE_GRT_TO the database written.
load_design $::env(SAALE_GRT_FROM).odb $::env(SAALE_GRT_SDC)
source $::env(PROJECT_ROOT)/flow/top_tile_abstract_check.tcl
tile_abstract_check
source_step_tcl PRE GLOBAL_ROUTE
pin_access

# CLOCK NETS FIRST
# Routed with the signal nets, the trunk took the congested strip's last M7
# tracks only by detours: one 118 um run between trunk buffers became 330 um
# over the tiles (186 ps of wire, 558 ps of slew at SS), and the tile pins
# came 615 to 678 ps after the clock pin (block-route-6). The clock nets are
# therefore routed alone first, the global router is told to keep a share
# of the tracks under their long runs, and the signal nets are routed
# around them. The router skips special nets, which holds each group back.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell [expr {$::env(SAALE_GCELL) * $dbu}]

# Nets of one kind (trunk, clock or signal) are routed while the others are held.
proc net_kind {net} {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    return trunk
  }
  return [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
}

proc hold_back {routed} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[net_kind $net] ni $routed} {
      $net setSpecial
      lappend held $net
    }
  }
  return $held
}

# Each pass's guides are kept, and its long runs on M5 to M7 keep 15% of
# their tracks from the later passes.
set clock_guides [dict create]
set reserved 0
proc keep_guides {kind} {
  upvar 1 clock_guides clock_guides reserved reserved gcell gcell dbu dbu
  foreach net [[ord::get_db_block] getNets] {
    if {[net_kind $net] ne $kind} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [$guide getLayer]
      lappend guides [list $layer [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm]]
      if {[$layer getName] in {M5 M6 M7} && max([$box dx], [$box dy]) > 4 * $gcell} {
        set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMax] / double($dbu)}]] -layer [$layer getName] -adjustment 0.15
        incr reserved
      }
    }
    dict set clock_guides [$net getName] $guides
  }
}

# TRUNK
# The trunk's runs go on M7 and its east run on M6, at double width, before
# any other net takes a track.
set_routing_layers -signal M2-M7 -clock M6-M7
set held [hold_back trunk]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_trunk.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
foreach net $held {
  $net clearSpecial
}
keep_guides trunk
utl::report "Clock trunk routed first: [dict size $clock_guides] nets on M6 and M7"

# CLOCK TREES
# hold_back names the kinds routed. Up to block-route-20 this pass named
# {trunk signal}: it held the clock trees, routed the trunk again and every
# signal net, and the clock trees were routed last and alone in the stage for
# nets without guides (flow/top_grt_remaining.tcl: 1,867 of them on
# block-route-20's first route).
set_routing_layers -signal M2-M7 -clock M5-M7
set held [hold_back clock]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
foreach net $held {
  $net clearSpecial
}
keep_guides clock
utl::report "Clock nets routed first: [dict size $clock_guides], $reserved runs over four cells kept 15% of their tracks"

# LONG NETS
# The slew repair at global route sizes drivers and repeaters for the layers
# of the first route, and the second, full route on the repaired placement
# gave its long nets other layers: on block-route-20 the 141 nets over the
# slew limit at sign-off had 45.7% of their guides on M7 after the repair
# and 27.6% after the second route, with 20.1% on M3, and 138 of them spanned
# more than 127 um between their pins (the other three are nets of over 100
# pins). Signal nets whose pins span more than SAALE_GRT_LONG_UM (um, half
# perimeter) are therefore routed on SAALE_GRT_LONG_LAYERS in both routes.
# The router gives its clock layer range to nets of the clock type, so these
# nets take that type for the signal pass alone: they share its grid and its
# congestion with every other signal net, and are signal nets again after it.
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
set long_nets {}
if {$::env(SAALE_GRT_LONG_UM) > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [net_kind $net] ne "signal"} {
      continue
    }
    if {[pin_span $net] > $::env(SAALE_GRT_LONG_UM)} {
      lappend long_nets $net
    }
  }
}

# SIGNAL NETS
# One pass with the overflow that the congestion report lists, left to the
# detailed router: the stock stage's incremental calls stop on any overflow
# (GRT-0116).
set held [hold_back signal]
foreach net $long_nets {
  $net setSigType CLOCK
}
set_routing_layers -signal M2-M7 -clock $::env(SAALE_GRT_LONG_LAYERS)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
foreach net $long_nets {
  $net setSigType SIGNAL
}
set_routing_layers -signal M2-M7 -clock M5-M7
foreach net $held {
  $net clearSpecial
}

# The long nets' guides by layer: a share on M2 and M3 beyond their pins'
# access says that the router did not give them the clock layer range.
set long_guides [dict create]
foreach net $long_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr long_guides [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
}
set long_total [tcl::mathop::+ 0 {*}[dict values $long_guides]]
set shares {}
dict for {layer length} $long_guides {
  lappend shares "$layer [format %.1f [expr {100.0 * $length / max(1, $long_total)}]]%"
}
utl::report "Long nets over $::env(SAALE_GRT_LONG_UM) um on $::env(SAALE_GRT_LONG_LAYERS): [llength $long_nets],\
  [format %.0f [expr {$long_total / double($dbu)}]] um of guides ([join [lsort $shares] {, }])"

# The second pass leaves the clock nets' guides alone, but they are written
# again wherever one is missing.
set rebuilt 0
dict for {name guides} $clock_guides {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == [llength $guides]} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach item $guides {
    lassign $item layer via x0 y0 x1 y1 congested term
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $term
  }
  incr rebuilt
}
utl::report "Clock nets whose guides were written again: $rebuilt"

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The kit has no antenna rules and no diode cell, and the antenna checker
# stops on the clock nets, whose routes the second pass does not hold
# (ANT-0008), so the stage has no antenna repair.
check_placement -verbose

# The detailed router reads the guides from the database. The file is for
# reading only, and the signal pass holds no clock routes for it.
if {[catch {write_guides $::env(RESULTS_DIR)/route.guide} message]} {
  utl::warn FLW 9341 "Guide file not written: $message"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(SAALE_GRT_TO).odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
utl::report "global route done"
