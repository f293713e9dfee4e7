# CLOCK TRUNK
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
  # A run of no length gets no buffer: the east run below a clock pin that
  # stands under the trunk cost final-12's trunk 20.7 ps.
  if {$length < 1.0} {
    return $from_net
  }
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
# outer leaves of its half, so both branches below it are equally long. A
# node of two tiles drives both pins itself, which saves a buffer level.
set order [lsort -real -index 1 [lmap index [dict keys $tiles] {list $index [lindex [dict get $tiles $index] 1]}]]

proc clock_node {name net y_from leaves} {
  upvar 1 trunk_x trunk_x trunk_cell trunk_cell pitch pitch
  set y [expr {([lindex $leaves 0 1] + [lindex $leaves end 1]) / 2.0}]
  set net [clock_run $name $net $trunk_x $y_from $trunk_x $y]
  if {[llength $leaves] <= 2} {
    $net rename clock_tiles_[join [lmap leaf $leaves {lindex $leaf 0}] _]
    return [lmap leaf $leaves {list [lindex $leaf 0] $net}]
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
# A sink west of the strip stands in a channel or in the north or south
# strip, and joins the tile just above it, the north strip the northmost
# tile. A sink in the strip or east of it joins the tile whose centre is
# nearest in y. Registers, clock gates and lockup latches are all sinks.
set members {}
foreach iterm $moved {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "saale_tile"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set best ""
  dict for {index info} $tiles {
    set bottom [um [[[lindex $info 0] getBBox] yMin]]
    if {$x < $tile_east} {
      set side west
      # No tile above: the north strip, which joins the northmost tile.
      set distance [expr {$bottom >= $y ? $bottom - $y : 1e6 - $bottom}]
    } else {
      set side east
      set distance [expr {abs($y - [lindex $info 2])}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  dict lappend members "$best $side" [list $iterm $x $y]
}

proc clock_centre {sinks} {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    set sx [expr {$sx + [lindex $sink 1]}]
    set sy [expr {$sy + [lindex $sink 2]}]
  }
  return [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

# LEAVES, TILE PINS AND DELAY CHAINS
# The chain from each leaf delays the region by about the tile's own
# insertion. The channel and the east side of a region get trees of their
# own, cut into compact slices (below): one tree over a channel, the strip and the channel below reached 3 to 4 levels and
# spread its registers over 73 ps. Each slice has its buffer at the centre of
# its sinks, which takes its input from one stage of the chain. Which stage is
# chosen again once the tree is built.
set ::clock_regions {}
set delay_cell $::env(SAALE_CLOCK_DELAY_CELL)
set stages $::env(SAALE_CLOCK_DELAY_STAGES)
set tap $::env(SAALE_CLOCK_DELAY_TAP)
set slice_limit $::env(SAALE_CLOCK_REGION_SINKS)

# BRANCHES
# Each leaf's chains hang on a branch buffer beside the leaf's driver, on
# the same input, so that the tiles' net carries no chain and a region can
# take its clock at the tiles' time. The south strip's trees are about 50 ps
# deeper than the others, and the chain's first stage after the leaf was
# still too late for them (block-route-13 at global route).
set branches {}
foreach leaf $leaves {
  set leaf_net [lindex $leaf 1]
  if {[dict exists $branches [$leaf_net getName]]} {
    continue
  }
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  set branch [clock_buffer clock_branch_[string range [$leaf_net getName] 12 end] $trunk_cell [um $x] [um $y]]
  [$branch findITerm A] connect [[$driver findITerm A] getNet]
  set branch_net [clock_net [$branch getName]_net]
  [$branch findITerm Y] connect $branch_net
  dict set branches [$leaf_net getName] $branch
}

foreach leaf $leaves {
  lassign $leaf index leaf_net
  lassign [dict get $tiles $index] tile pin_y
  [$tile findITerm clk] connect $leaf_net
  set branch [dict get $branches [$leaf_net getName]]

  set sinks {}
  foreach side {west east} {
    if {[dict exists $members "$index $side"]} {
      lappend sinks {*}[dict get $members "$index $side"]
    }
  }
  lassign [clock_centre $sinks] cx cy
  set chain {}
  set net [[$branch findITerm Y] getNet]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / ($stages + 1)}]
    set inst [clock_buffer clock_delay_${index}_$stage $delay_cell \
      [expr {$trunk_x + ($cx - $trunk_x) * $share}] [expr {$pin_y + ($cy - $pin_y) * $share}]]
    [$inst findITerm A] connect $net
    set net [clock_net clock_delay_${index}_${stage}_net]
    [$inst findITerm Y] connect $net
    lappend chain $inst
  }

  # Slices are compact: a side's sinks are bisected on the wider axis until
  # each slice holds at most SAALE_CLOCK_REGION_SINKS sinks and spans at most
  # SAALE_CLOCK_REGION_SPAN um (flow/clock_groups.tcl). Slices cut by count
  # alone ran from west to east across the northmost tile, with the channel
  # below it and the north strip above it in one slice; the tree builder then
  # hung north-strip registers on a buffer 85 um south of them, and the
  # slice's registers spread from 553.7 to 642.6 ps at SS (block-route-16,
  # after the tree).
  set buffers {}
  foreach side {west east} {
    if {![dict exists $members "$index $side"]} {
      continue
    }
    set parts [clock_sink_groups [dict get $members "$index $side"] $slice_limit $::env(SAALE_CLOCK_REGION_SPAN)]
    for {set slice 0} {$slice < [llength $parts]} {incr slice} {
      set part [lindex $parts $slice]
      lassign [clock_centre $part] sx sy
      set name ${index}_${side}_$slice
      set buffer [clock_buffer clock_region_buffer_$name $::env(SAALE_CLOCK_REGION_BUFFER) $sx $sy]
      set region_net [clock_net clock_region_$name]
      [$buffer findITerm Y] connect $region_net
      [$buffer findITerm A] connect [[[lindex $chain $tap-1] findITerm Y] getNet]
      foreach sink $part {
        [lindex $sink 0] connect $region_net
      }
      lappend buffers $buffer
      utl::report [format "Clock region %s: %d sinks, centre %.1f %.1f um, leaf at %.1f um, chain tap %d of %d" \
        $name [llength $part] $sx $sy $pin_y $tap $stages]
    }
  }
  dict set ::clock_regions $index [list $tile $chain $buffers $branch]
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
# registers, the tile's pin plus the model's insertion. The clock gates that
# move onto the region nets load them, so the taps are chosen again once the
# gates have moved, and the unused stages go then.
proc ::clock_slow_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [dict get $found clk slow]
}

# Clock pins of the ungated registers below a net, through buffers and
# inverters, and with gates at 1 through the clock gates too
proc ::clock_free_sinks {net {gates 0}} {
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
        } elseif {[string match ICG* [$master getName]]} {
          if {$gates && [[[$iterm getInst] findITerm GCLK] getNet] ne "NULL"} {
            lappend next [[[$iterm getInst] findITerm GCLK] getNet]
          }
        } elseif {![$master isBlock]} {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Taps on a chain stage. A stage's buffer drives long wires to the region
# buffers at their slices' centres; on block-route-17 the retap put 23 region
# buffers of region 0 on its fourth stage, whose net then reached them with
# 173 to 221 ps of slew and 45 to 68 ps of wire, so those slices came 60 ps
# later than the retap expected from the arrivals before the moves (register
# means 503.8 to 540.4 ps expected, 492.1 to 597.8 ps after the tree). A stage
# now takes at most SAALE_CLOCK_TAP_LOADS region buffers, its own next stage
# counted; further ones get twins of the stage's buffer on the stage's input
# net, at its place, each with at most as many.
set ::clock_taps {}
set ::clock_tap_serial 0
proc ::clock_stage_tap {index stage driver counts_name} {
  upvar 1 $counts_name counts
  set limit $::env(SAALE_CLOCK_TAP_LOADS)
  set key "$index $stage"
  if {![dict exists $::clock_taps $key]} {
    dict set ::clock_taps $key [list $driver]
  }
  foreach tap [dict get $::clock_taps $key] {
    set used [expr {[dict exists $counts [$tap getName]] ? [dict get $counts [$tap getName]] : 0}]
    # The stage's own buffer also drives the next stage of its chain.
    if {$tap eq $driver && [::clock_next_stage $driver]} {
      incr used
    }
    if {$used < $limit} {
      dict incr counts [$tap getName]
      return $tap
    }
  }
  set block [ord::get_db_block]
  set number [incr ::clock_tap_serial]
  set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_tap_$number"]
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  set net [odb::dbNet_create $block "[$driver getName]_tap_${number}_net"]
  $net setSigType CLOCK
  [$twin findITerm Y] connect $net
  lassign [$driver getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  dict lappend ::clock_taps $key $twin
  dict incr counts [$twin getName]
  return $twin
}

# 1 if a buffer drives the next buffer of a delay chain
proc ::clock_next_stage {driver} {
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc ::clock_trunk_retap {prune} {
  sta::worst_slack_cmd max
  dict for {index region} $::clock_regions {
    lassign $region tile chain buffers branch
    set pin [::clock_slow_arrival [$tile findITerm clk]]
    if {$pin eq ""} {
      utl::error FLW 9313 "Clock region $index: no arrival at its tile's pin."
    }
    set target [expr {$pin + $::clock_tile_insertion + $::env(SAALE_CLOCK_TARGET_OFFSET) * 1e-12}]

    # Stage 0 is the branch itself.
    set arrivals [list [::clock_slow_arrival [$branch findITerm Y]]]
    foreach inst $chain {
      lappend arrivals [::clock_slow_arrival [$inst findITerm Y]]
    }
    set last 0
    set counts {}
    foreach buffer $buffers {
      set input [$buffer findITerm A]
      set start [::clock_slow_arrival $input]
      # A slice of clock gates alone is set by the registers behind them.
      set total 0.0
      set count 0
      foreach gates {0 1} {
        foreach sink [::clock_free_sinks [[$buffer findITerm Y] getNet] $gates] {
          set arrival [::clock_slow_arrival $sink]
          if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
          }
        }
        if {$count} {
          break
        }
      }
      if {$start eq "" || $count == 0} {
        utl::error FLW 9314 "Clock region [$buffer getName]: no arrival at its input or its registers."
      }
      set below [expr {$total / $count - $start}]
      set best ""
      for {set stage 0} {$stage < [llength $arrivals]} {incr stage} {
        set arrival [lindex $arrivals $stage]
        if {$arrival ne "" && ($best eq "" || abs($arrival + $below - $target) < $best_error)} {
          set best $stage
          set best_error [expr {abs($arrival + $below - $target)}]
        }
      }
      if {$best eq ""} {
        utl::error FLW 9315 "Clock region [$buffer getName]: no arrival on its chain."
      }
      set tap [::clock_stage_tap $index $best [lindex [concat [list $branch] $chain] $best] counts]
      set net [[$tap findITerm Y] getNet]
      $input disconnect
      $input connect $net
      set last [expr {max($last, $best)}]
      utl::report [format "Clock %s: tile pin %.1f ps, target %.1f ps, %.1f ps below it, stage %d, expected %.1f ps" \
        [$buffer getName] [expr {$pin * 1e12}] [expr {$target * 1e12}] [expr {$below * 1e12}] $best \
        [expr {([lindex $arrivals $best] + $below) * 1e12}]]
    }

    # Twins that took no region buffer this round go.
    dict for {key taps} $::clock_taps {
      if {[lindex $key 0] != $index} {
        continue
      }
      set kept [list [lindex $taps 0]]
      foreach twin [lrange $taps 1 end] {
        if {[dict exists $counts [$twin getName]]} {
          lappend kept $twin
          continue
        }
        set output [[$twin findITerm Y] getNet]
        odb::dbInst_destroy $twin
        odb::dbNet_destroy $output
      }
      dict set ::clock_taps $key $kept
    }
    set twins 0
    dict for {key taps} $::clock_taps {
      if {[lindex $key 0] == $index} {
        incr twins [expr {[llength $taps] - 1}]
      }
    }
    utl::report "Clock region $index: [llength $buffers] region buffers, $twins stage twins, last stage $last"

    # Stages past the last one taken are removed in the final round.
    if {!$prune} {
      continue
    }
    foreach inst [lrange $chain $last end] {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    dict set ::clock_regions $index [list $tile [lrange $chain 0 $last-1] $buffers $branch]
  }
}
