source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PROJECT_ROOT)/flow/top_tile_master.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SUPPLY STRAPS
# With its 1.6 um straps on M8 and M9 the east half of the block, beside the
# tiles and over the SRAM column, dropped 3.33% on VDD (block-route-8). In
# trials of the sign-off's IR check on that database, straps widened to 3.2,
# 4.8 and 6.4 um dropped 2.19%, 2.00% and 1.90%, but the deck allows at most
# 2 um of width on M8 and M9 (M8.W.5, M9.W.5). Each strap therefore gets
# parallel straps of 2 um on the side away from its partner, 1 um apart (the
# spacing of edges over 1 um, M8.S.8), joined to the other layer by the
# grid's own M8 to M9 via at every crossing of one net. M8 and M9 carry no
# signal wire, so the routing stays as it is. Two such straps beside each
# took the trial to 1.96% on VDD and 1.81% on VSS.
set width [expr {round(2.0 * $dbu)}]
set gap [expr {round(1.0 * $dbu)}]
set extra $::env(SAALE_STRAP_EXTRA)
set via [$block findVia via8_9_1600_1600_14_14_114_114]
if {$via eq "NULL"} {
  utl::error FLW 9370 "Supply straps: the grid's M8 to M9 via is missing."
}

proc strap_boxes {layer_name} {
  upvar block block
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend straps [list $net_name $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}

# Whether a box keeps the gap to every strap of either net. Straps of one
# net are checked too: in the west half the grid has two VDD straps on M8
# 6 um apart, whose parallel straps overlapped and merged into metal wider
# than 2 um (M8.W.5), with their vias overlapping (V8.W.1, V8.S.1-2) on
# variant straps8.
proc clear_of {box straps} {
  upvar gap gap
  lassign $box x0 y0 x1 y1
  foreach other $straps {
    lassign $other - - a0 b0 a1 b1
    if {$a0 < $x1 + $gap && $a1 > $x0 - $gap && $b0 < $y1 + $gap && $b1 > $y0 - $gap} {
      return 0
    }
  }
  return 1
}

# PARALLEL STRAPS
# M8 runs east to west and M9 north to south.
set tech [ord::get_db_tech]
foreach layer_name {M8 M9} {
  set layer [$tech findLayer $layer_name]
  set straps [strap_boxes $layer_name]
  set new_straps {}
  set added 0
  foreach strap $straps {
    lassign $strap net swire x0 y0 x1 y1
    # The partner of the other rail decides the outer side.
    set step 1
    foreach other $straps {
      lassign $other other_net - a0 b0 a1 b1
      if {$other_net eq $net} {
        continue
      }
      if {$layer_name eq "M8" && $a0 < $x1 && $a1 > $x0 && $b0 > $y1 && $b0 - $y1 < $dbu} {
        set step -1
      } elseif {$layer_name eq "M9" && $b0 < $y1 && $b1 > $y0 && $a0 > $x1 && $a0 - $x1 < $dbu} {
        set step -1
      }
    }
    for {set index 1} {$index <= $extra} {incr index} {
      if {$layer_name eq "M8"} {
        set near [expr {$step > 0 ? $y1 + $gap + ($index - 1) * ($width + $gap) : $y0 - $gap - ($index - 1) * ($width + $gap)}]
        set box [list $x0 [expr {min($near, $near + $step * $width)}] $x1 [expr {max($near, $near + $step * $width)}]]
        set inside [expr {[lindex $box 1] >= [$die yMin] + $dbu && [lindex $box 3] <= [$die yMax] - $dbu}]
      } else {
        set near [expr {$step > 0 ? $x1 + $gap + ($index - 1) * ($width + $gap) : $x0 - $gap - ($index - 1) * ($width + $gap)}]
        set box [list [expr {min($near, $near + $step * $width)}] $y0 [expr {max($near, $near + $step * $width)}] $y1]
        set inside [expr {[lindex $box 0] >= [$die xMin] + $dbu && [lindex $box 2] <= [$die xMax] - $dbu}]
      }
      if {!$inside || ![clear_of $box [concat $straps $new_straps]]} {
        break
      }
      odb::dbSBox_create $swire $layer {*}$box STRIPE
      lappend new_straps [list $net $swire {*}$box]
      incr added
    }
  }
  utl::report "Supply straps: $added straps of 2 um beside the [llength $straps] $layer_name straps"
}

# VIAS AT THE CROSSINGS
set via_box [$via getBBox]
set via_half_x [expr {([$via_box xMax] - [$via_box xMin]) / 2}]
set via_half_y [expr {([$via_box yMax] - [$via_box yMin]) / 2}]
set vias 0
# Every M8 to M9 via of either net, as a box. A new via keeps 0.1 um from
# each (the cuts' own spacing is 57 nm, V8.S.1-2).
set via_clearance [expr {round(0.1 * $dbu)}]
set via_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set master [$box getBlockVia]
      if {$master eq "NULL"} {
        set master [$box getTechVia]
      }
      if {[[$master getBottomLayer] getName] eq "M8"} {
        lappend via_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc via_clear {x0 y0 x1 y1} {
  upvar via_boxes via_boxes via_clearance clearance
  foreach other $via_boxes {
    lassign $other a0 b0 a1 b1
    if {$a0 < $x1 + $clearance && $a1 > $x0 - $clearance && $b0 < $y1 + $clearance && $b1 > $y0 - $clearance} {
      return 0
    }
  }
  return 1
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m8 {}
  set m9 {}
  foreach strap [strap_boxes M8] {
    if {[lindex $strap 0] eq $net_name} {
      lappend m8 $strap
    }
  }
  foreach strap [strap_boxes M9] {
    if {[lindex $strap 0] eq $net_name} {
      lappend m9 $strap
    }
  }
  set swire [lindex [$net getSWires] 0]
  foreach horizontal $m8 {
    lassign $horizontal - - hx0 hy0 hx1 hy1
    foreach vertical $m9 {
      lassign $vertical - - vx0 vy0 vx1 vy1
      set x0 [expr {max($hx0, $vx0)}]
      set x1 [expr {min($hx1, $vx1)}]
      set y0 [expr {max($hy0, $vy0)}]
      set y1 [expr {min($hy1, $vy1)}]
      if {$x1 - $x0 < 2 * $via_half_x || $y1 - $y0 < 2 * $via_half_y} {
        continue
      }
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set new_box [list [expr {$x - $via_half_x}] [expr {$y - $via_half_y}] [expr {$x + $via_half_x}] [expr {$y + $via_half_y}]]
      if {![via_clear {*}$new_box]} {
        continue
      }
      odb::dbSBox_create $swire $via $x $y STRIPE
      lappend via_boxes $new_box
      incr vias
    }
  }
}
utl::report "Supply straps: $vias M8 to M9 vias added at crossings of one net"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::report "straps done"
