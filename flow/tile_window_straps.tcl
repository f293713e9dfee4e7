# WIDE STRAPS OVER THE WINDOW BUFFER
# The window buffer's supply pins are M4 stripes 0.096 um tall. With 0.12 um
# straps, each crossing took one via of two V4 cuts (5.9 ohm), and most of the
# buffer's current went through the few crossings beside the block's feed
# points: 1.15% of drop on VDD and 1.24% on VSS. Every strap that crosses the
# buffer's pins is made 0.6 um wide over its whole length, outward from its
# pair so that the 0.072 um gap stays, and each crossing gets a via of ten cuts.
# The straps keep the x of their inner edge, so the block's feed points and
# via stacks stay where they were. Each strap is replaced whole, with its pin,
# because the drop analysis places its nodes on the centre line of a merged
# shape and would lose the feed points of a narrow strap under a wide patch.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set width [expr {round(0.6 * $dbu)}]

set window ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set window $inst
  }
}
if {$window eq ""} {
  utl::error FLW 3 "no window buffer for the wide straps"
}
if {[$window getOrient] ne "R0"} {
  utl::error FLW 5 "window buffer in [$window getOrient], the straps expect R0"
}
set box [$window getBBox]
lassign [$window getLocation] origin_x origin_y

# The wide vias copy the cut rules of pdngen's own M4 to M5 via, with as
# many columns as the crossing takes.
proc wide_via {block template span} {
  set name saale_window_via45_$span
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [$template getViaParams]
  set cut [$params getXCutSize]
  set step [expr {$cut + [$params getXCutSpacing]}]
  set margin [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
  $params setNumCutCols [expr {($span - 2 * $margin - $cut) / $step + 1}]
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

set template ""
set widened {}
set vias 0
foreach name {VDD VSS} {
  set net [$block findNet $name]

  # Pin stripes of this net, in block coordinates
  set stripes {}
  foreach mpin [[[$window getMaster] findMTerm $name] getMPins] {
    foreach pin_box [$mpin getGeometry] {
      if {[$pin_box getTechLayer] eq $m4} {
        lappend stripes [list [expr {$origin_x + [$pin_box xMin]}] [expr {$origin_y + [$pin_box yMin]}] \
          [expr {$origin_x + [$pin_box xMax]}] [expr {$origin_y + [$pin_box yMax]}]]
      }
    }
  }
  if {![llength $stripes]} {
    utl::error FLW 4 "no M4 pins of $name on the window buffer"
  }
  set pin_left [tcl::mathfunc::min {*}[lmap stripe $stripes {lindex $stripe 0}]]
  set pin_right [tcl::mathfunc::max {*}[lmap stripe $stripes {lindex $stripe 2}]]

  set moved {}
  foreach swire [$net getSWires] {
    set old_vias {}
    set straps {}
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set block_via [$wire getBlockVia]
        if {$block_via ne "NULL" && [[$block_via getBottomLayer] getName] eq "M4"} {
          lappend old_vias $wire
        }
      } elseif {[$wire getTechLayer] eq $m5 && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]
                && [$wire xMin] >= $pin_left && [$wire xMax] <= $pin_right} {
        lappend straps $wire
      }
    }
    if {![llength $straps]} {
      continue
    }

    # pdngen's vias on the buffer's pins under these straps give way.
    foreach wire $old_vias {
      lassign [$wire getViaXY] x y
      set under 0
      foreach strap $straps {
        if {$x >= [$strap xMin] && $x <= [$strap xMax]} {
          set under 1
        }
      }
      set on_pin 0
      foreach stripe $stripes {
        lassign $stripe x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set on_pin 1
        }
      }
      if {$under && $on_pin} {
        set template [$wire getBlockVia]
        odb::dbSBox_destroy $wire
      }
    }
    if {$template eq ""} {
      utl::error FLW 6 "no pdngen via on the window buffer's $name pins"
    }

    foreach strap $straps {
      set xmin [$strap xMin]
      set xmax [$strap xMax]
      set ymin [$strap yMin]
      set ymax [$strap yMax]
      # VSS leads its pair and grows west, VDD grows east.
      if {$name eq "VSS"} {
        set left [expr {$xmax - $width}]
      } else {
        set left $xmin
      }
      set right [expr {$left + $width}]
      odb::dbSBox_destroy $strap
      odb::dbSBox_create $swire $m5 $left $ymin $right $ymax STRIPE
      lappend moved [list $xmin $xmax $left $right]
      lappend widened "$name [expr {double($left) / $dbu}]"

      foreach stripe $stripes {
        lassign $stripe x0 y0 x1 y1
        set via_left [expr {max($left, $x0)}]
        set via_right [expr {min($right, $x1)}]
        set via [wide_via $block $template [expr {$via_right - $via_left}]]
        odb::dbSBox_create $swire $via [expr {($via_left + $via_right) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr vias
      }
    }
  }

  # The supply pins follow their straps.
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach pin_box [$bpin getBoxes] {
        set rect [list [$pin_box getTechLayer] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        foreach move $moved {
          lassign $move xmin xmax left right
          if {[lindex $rect 0] eq $m5 && [lindex $rect 1] == $xmin && [lindex $rect 3] == $xmax} {
            lset rect 1 $left
            lset rect 3 $right
          }
        }
        lappend boxes $rect
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach rect $boxes {
        odb::dbBox_create $bpin {*}$rect
      }
      $bpin setPlacementStatus $status
    }
  }
}
utl::report "Window buffer: straps widened to 0.6 um ([join $widened {, }]), $vias vias"
