# CLOCK TRUNK
# clk runs from its pin along the south edge to the strip east of the tiles
# and up a binary tree of trunk buffers to one leaf beside each tile's clock
# pin, so that every leaf sits behind the same number of buffers and the same
# length of wire. Each leaf buffer drives its tile's pin and a delay chain for
# the block's own sinks of that region. The tree builder then builds only the
# region nets below the chains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc clock_buffer {name cell x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 9310 "Clock trunk cell $cell not found."
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# TILE MODEL
# The tile's registers sit between its model's early and late clock tree
# paths behind its pin. A placed tile's model has an ideal clock (early 0).
set model [open [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) */saale_tile_slow.lib] 0]]
set text [read $model]
close $model
foreach side {min max} {
  set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> tree($side)]} {
    utl::error FLW 9311 "The tile's model has no $side clock tree path on its clock pin."
  }
}
# An ideal clock's late path is the tile's unbuffered clock net, which
# belongs to no tree, so the registers are then lined up with the pin.
if {$tree(min) == 0} {
  set ::clock_tile_insertion 0.0
} else {
  set ::clock_tile_insertion [expr {($tree(min) + $tree(max)) / 2.0 * 1e-12}]
}
utl::report [format "Tile model: clock tree path %.1f to %.1f ps, registers lined up %.1f ps after the pin" \
  $tree(min) $tree(max) [expr {$::clock_tile_insertion * 1e12}]]

# FLOORPLAN BY QUERY
set clk_net [[$block findBTerm clk] getNet]
set tiles {}
set sram_west 1e9
set tile_east 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "saale_tile"} {
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set box [$inst getBBox]
    dict set tiles $index [list $inst [um $y] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set tile_east [expr {max($tile_east, [um [$box xMax]])}]
  } elseif {$master eq "fakeram7_256x256"} {
    set sram_west [expr {min($sram_west, [um [[$inst getBBox] xMin]])}]
  }
}
if {[dict size $tiles] != 8} {
  utl::error FLW 9312 "Clock trunk: [dict size $tiles] tiles found, 8 expected."
}
set trunk_x [expr {$tile_east + $::env(SAALE_TRUNK_OFFSET)}]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set pin_x [um $pin_x]
set core_south [um [[$block getCoreArea] yMin]]
utl::report [format "Clock trunk at x %.2f um, strip %.2f to %.2f um, pin at %.2f um" $trunk_x $tile_east $sram_west $pin_x]

set trunk_cell $::env(SAALE_TRUNK_BUFFER)
set pitch $::env(SAALE_TRUNK_PITCH)
set ::clock_trunk_insts {}
set ::clock_trunk_nets {}

# Buffers every pitch or less along a straight run, ending in the given buffer
proc clock_run {name from_net x0 y0 x1 y1} {
  upvar 1 trunk_cell cell pitch pitch
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / $pitch - 1e-6)))}]
  set net $from_net
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set share [expr {double($piece) / $pieces}]
    set inst [clock_buffer ${name}_$piece $cell [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    [$inst findITerm A] connect $net
    set net [clock_net ${name}_${piece}_net]
    [$inst findITerm Y] connect $net
    lappend ::clock_trunk_insts $inst
    lappend ::clock_trunk_nets $net
  }
  return $net
}

# TRUNK TREE
# The leaves are sorted from south to north. A node stands midway between the
# outer leaves of its half, so both branches below it are equally long.
set order [lsort -real -index 1 [lmap index [dict keys $tiles] {list $index [lindex [dict get $tiles $index] 1]}]]

proc clock_node {name net y_from leaves} {
  upvar 1 trunk_x trunk_x trunk_cell trunk_cell pitch pitch
  set y [expr {([lindex $leaves 0 1] + [lindex $leaves end 1]) / 2.0}]
  set net [clock_run $name $net $trunk_x $y_from $trunk_x $y]
  if {[llength $leaves] == 1} {
    return [list [list [lindex $leaves 0 0] $net]]
  }
  set half [expr {[llength $leaves] / 2}]
  return [concat [clock_node ${name}s $net $y [lrange $leaves 0 $half-1]] \
    [clock_node ${name}n $net $y [lrange $leaves $half end]]]
}

# The root buffer stands at the pin, then the run goes east along the south
# edge to the strip.
set root_y [expr {$core_south + 0.5}]
set root [clock_buffer clock_trunk_root $trunk_cell $pin_x $root_y]
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
  lappend moved $iterm
}
[$root findITerm A] connect $clk_net
set net [clock_net clock_trunk_root_net]
[$root findITerm Y] connect $net
lappend ::clock_trunk_insts $root
lappend ::clock_trunk_nets $net
set net [clock_run clock_trunk_east $net $pin_x $root_y $trunk_x $root_y]
set leaves [clock_node clock_trunk_ $net $root_y $order]

# REGIONS
# Every other sink of clk joins the region of the tile whose centre is
# nearest in y: registers, clock gates and lockup latches.
set members {}
foreach iterm $moved {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "saale_tile"} {
    continue
  }
  lassign [$inst getLocation] x y
  set y [um $y]
  set best ""
  dict for {index info} $tiles {
    set distance [expr {abs($y - [lindex $info 2])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  dict lappend members $best [list $iterm [um $x] $y]
}

# LEAVES, TILE TAPS AND DELAY CHAINS
# The leaf's last trunk buffer drives the tile's pin directly. The chain
# from the leaf delays the region by about the tile's own insertion, and the
# region buffer at the centre of its sinks takes its input from one stage of
# the chain. Which stage is chosen again once the tree is built.
set ::clock_regions {}
set delay_cell $::env(SAALE_CLOCK_DELAY_CELL)
set stages $::env(SAALE_CLOCK_DELAY_STAGES)
set tap $::env(SAALE_CLOCK_DELAY_TAP)
foreach leaf $leaves {
  lassign $leaf index leaf_net
  lassign [dict get $tiles $index] tile pin_y
  [$tile findITerm clk] connect $leaf_net
  $leaf_net rename clock_tile_$index

  set sx 0.0
  set sy 0.0
  set sinks [dict get $members $index]
  foreach sink $sinks {
    lassign $sink iterm x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]

  set chain {}
  set net $leaf_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / ($stages + 1)}]
    set inst [clock_buffer clock_delay_${index}_$stage $delay_cell \
      [expr {$trunk_x + ($cx - $trunk_x) * $share}] [expr {$pin_y + ($cy - $pin_y) * $share}]]
    [$inst findITerm A] connect $net
    set net [clock_net clock_delay_${index}_${stage}_net]
    [$inst findITerm Y] connect $net
    lappend chain $inst
  }

  set region [clock_buffer clock_region_buffer_$index $::env(SAALE_CLOCK_REGION_BUFFER) $cx $cy]
  set region_net [clock_net clock_region_$index]
  [$region findITerm Y] connect $region_net
  [$region findITerm A] connect [[[lindex $chain $tap-1] findITerm Y] getNet]
  foreach sink $sinks {
    [lindex $sink 0] connect $region_net
  }
  dict set ::clock_regions $index [list $tile $chain $region]
  utl::report [format "Clock region %d: %d sinks, centre %.1f %.1f um, leaf at %.1f um, chain tap %d of %d" \
    $index [llength $sinks] $cx $cy $pin_y $tap $stages]
}

# WIRES
# The trunk is routed on M7 at double width and spacing.
create_ndr -name clock_trunk -width {M7 0.064} -spacing {M7 0.064}
foreach net $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::report "Clock trunk: [llength $::clock_trunk_insts] buffers, [llength $::clock_trunk_nets] nets, [llength $leaves] leaves"

# LEGALISATION
# The trunk and the chains are legalised now and then held, so that the
# tree builder sees them where they will stay.
detailed_placement
foreach inst $::clock_trunk_insts {
  $inst setPlacementStatus FIRM
}

# CHAIN TAPS AFTER THE TREE
# The region trees differ in depth, so each region buffer is moved to the
# chain stage that brings its ungated registers' mean nearest the tile's
# registers, the tile's pin plus the model's insertion. Stages past the
# chosen one are removed.
proc ::clock_slow_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [dict get $found clk slow]
}

# Clock pins of the ungated registers below a net, through buffers and inverters
proc ::clock_free_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          # The tree builder's dummy loads drive nothing.
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {![string match ICG* [$master getName]] && ![$master isBlock]} {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc ::clock_trunk_retap {} {
  sta::worst_slack_cmd max
  set report {}
  dict for {index region} $::clock_regions {
    lassign $region tile chain buffer
    set pin [::clock_slow_arrival [$tile findITerm clk]]
    set target [expr {$pin + $::clock_tile_insertion}]
    set input [$buffer findITerm A]
    set start [::clock_slow_arrival $input]
    set total 0.0
    set count 0
    foreach sink [::clock_free_sinks [[$buffer findITerm Y] getNet]] {
      set arrival [::clock_slow_arrival $sink]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    if {$pin eq "" || $start eq "" || $count == 0} {
      utl::error FLW 9313 "Clock region $index: no arrival at its tile, its buffer or its registers."
    }
    set below [expr {$total / $count - $start}]

    # Stage 0 is the leaf itself, timed at the tile's pin.
    set best 0
    set best_arrival $pin
    set best_error [expr {abs($pin + $below - $target)}]
    set stage 0
    foreach inst $chain {
      incr stage
      set arrival [::clock_slow_arrival [$inst findITerm Y]]
      if {$arrival ne "" && abs($arrival + $below - $target) < $best_error} {
        set best $stage
        set best_arrival $arrival
        set best_error [expr {abs($arrival + $below - $target)}]
      }
    }
    set net [expr {$best == 0 ? [[$tile findITerm clk] getNet] : [[[lindex $chain $best-1] findITerm Y] getNet]}]
    $input disconnect
    $input connect $net
    foreach inst [lrange $chain $best end] {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    dict set ::clock_regions $index [list $tile [lrange $chain 0 $best-1] $buffer]
    utl::report [format "Clock region %d: tile pin %.1f ps, target %.1f ps, %.1f ps below the region buffer, stage %d, expected %.1f ps" \
      $index [expr {$pin * 1e12}] [expr {$target * 1e12}] [expr {$below * 1e12}] $best \
      [expr {($best_arrival + $below) * 1e12}]]
  }
}
