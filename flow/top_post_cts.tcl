# SRAM CLOCK PINS
source $::env(PROJECT_ROOT)/flow/sram_clock_attach.tcl

# PROPAGATED CLOCKS
# The moves below read arrivals as the sign-off command's SDC procedures do,
# mean of early and late, which the SDC sources only later.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SUBTREES
# The tree builder balances the input of a clock gate with the registers, so
# the gated registers came out 75 to 300 ps late by the gate's subtree, and
# hold repair ran out of buffers (RSZ-0060, 9,453 buffers, still -137 ps).
# Each gate is moved to the ungated tree net nearby whose arrival brings its
# own registers nearest the ungated registers' mean. A gate's enable then has
# that much less time.
proc slow_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [dict get $found clk slow]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock pins of the registers and macros below a net, through the tree's buffers
proc subtree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {![string match clkload* [$inst getName]]} {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# A gate's delay depends on the slew at its new input, so the move is made
# twice, the second time from the arrivals after the first.
set ::gates_moved {}
proc move_gates {passes} {
# A net takes at most four moved gates, counted on the nets where the gates
# moved so far stand now.
set taken {}
foreach name [dict keys $::gates_moved] {
  set driver [[[[[ord::get_db_block] findInst $name] findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict incr taken [[$driver getInst] getName]
  }
}
for {set pass 1} {$pass <= $passes} {incr pass} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set free_total 0.0
  set free_count 0
  set movers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } elseif {[string match SDFH* $master] && [sram_leaf_is_free [[$inst findITerm CLK] getNet]]} {
      set arrival [slow_arrival [sta_pin [$inst findITerm CLK]]]
      if {$arrival ne ""} {
        set free_total [expr {$free_total + $arrival}]
        incr free_count
      }
      continue
    } else {
      continue
    }
    if {![sram_leaf_is_free [$input getNet]]} {
      continue
    }
    lappend movers [list $inst $input $output]
  }
  set mean [expr {$free_total / $free_count}]

  # The region buffers and the delay chains take no gate. Every gate drives
  # at most 24 registers, so a tree net is early enough for it, and gates
  # moved onto the region buffers made those regions 25 to 35 ps later
  # (block-route-13); five queue gates on one chain stage made the slice
  # behind it 77 ps late.
  set candidates {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]
        && [sram_leaf_is_free [[$inst findITerm Y] getNet]]} {
      set arrival [slow_arrival [sta_pin [$inst findITerm Y]]]
      if {$arrival ne ""} {
        lassign [$inst getLocation] x y
        lappend candidates [list $inst $arrival $x $y]
      }
    }
  }

  set moved 0
  # A net takes at most four moved gates. Without a limit one region buffer
  # took 16 queue gates, and the registers spread over 230 ps.
  foreach mover $movers {
    lassign $mover inst input output
    set start [slow_arrival [sta_pin $input]]
    set total 0.0
    set count 0
    foreach sink [subtree_sinks [$output getNet]] {
      set arrival [slow_arrival [sta_pin $sink]]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    if {$start eq "" || $count == 0} {
      continue
    }
    set delay [expr {$total / $count - $start}]
    set target [expr {$mean - $delay}]
    lassign [$inst getLocation] ix iy
    set best ""
    set best_error [expr {abs($start - $target)}]
    foreach candidate $candidates {
      lassign $candidate buffer arrival x y
      set distance [expr {double(abs($x - $ix) + abs($y - $iy)) / $dbu}]
      if {$distance > 120.0 || [dict exists $taken [$buffer getName]] && [dict get $taken [$buffer getName]] >= 4} {
        continue
      }
      # About 0.3 ps a micron of M5 wire, taken as the cost of a farther net.
      set error [expr {abs($arrival - $target) + 0.3e-12 * $distance}]
      if {$error < $best_error - 10e-12} {
        set best $buffer
        set best_error $error
      }
    }
    if {$best eq ""} {
      continue
    }
    set net [[$best findITerm Y] getNet]
    $input disconnect
    $input connect $net
    incr moved
    dict incr taken [$best getName]
    dict set ::gates_moved [$inst getName] 1
    utl::report [format "Subtree %s: %.1f ps below its input, from %.1f to %.1f ps, on %s" [$inst getName] \
      [expr {$delay * 1e12}] [expr {$start * 1e12}] [expr {$target * 1e12}] [$net getName]]
  }
  utl::report [format "Pass %d: subtrees moved: %d of %d, ungated registers' mean %.1f ps" $pass $moved [llength $movers] \
    [expr {$mean * 1e12}]]
  estimate_parasitics -placement
}
}
clock_trunk_retap 0
estimate_parasitics -placement
move_gates 2

# LEAF SPAN
# Four leaf nets drew final-14's 40 clock slew misses at TT (69.9 ps, limit
# 60): a region leaf of 18 registers over 43 x 18 um, a gate clone over 36 x
# 41 um, and two axi_clk leaves of 12 and 15 registers in a column 73 um
# tall beside the AXI pins. A leaf buffer whose registers, moved clock gates
# and the tree builder's dummy loads span more than SAALE_CLOCK_LEAF_SPAN um gets twins of its own master
# on its input net, one for each further group of its sinks
# (flow/clock_groups.tcl), each at its group's centre. The retaps below then
# set the regions again.
source $::env(PROJECT_ROOT)/flow/clock_groups.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_span [expr {round($::env(SAALE_CLOCK_LEAF_SPAN) * $dbu)}]
set leaves 0
set twins 0
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set sink [$iterm getInst]
    if {![[$sink getMaster] isSequential] && ![string match ICG* [[$sink getMaster] getName]]
        && ![string match clkload* [$sink getName]]} {
      set sinks {}
      break
    }
    # The pin, not the instance's origin: an SRAM's origin stands 84 um from
    # its clock pin, and block-route-17's leaf twins for the SRAMs stood at
    # the origins, 84 um of leaf wire (18 fF) from the pins, which came 37 ps
    # after the latest register (flat insertion 615.1 ps).
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} {
    continue
  }
  set groups [clock_sink_groups $sinks [llength $sinks] $leaf_span]
  # A leaf buffer that stands more than the span from the centre of the
  # sinks it keeps moves to that centre, so that the long wire is its input,
  # driven by the level above, and not its output into the registers. On
  # block-route-16 an axi_clk leaf of 19 registers within 7 x 13 um had its
  # buffer 75 um south of them, the worst clock slew of the tree estimate;
  # taking every buffer that drives clock pins as a leaf did not reach it
  # (block-clock-28).
  set sx 0
  set sy 0
  foreach sink [lindex $groups 0] {
    incr sx [lindex $sink 1]
    incr sy [lindex $sink 2]
  }
  set cx [expr {$sx / [llength [lindex $groups 0]]}]
  set cy [expr {$sy / [llength [lindex $groups 0]]}]
  lassign [$inst getLocation] bx by
  if {max(abs($bx - $cx), abs($by - $cy)) > $leaf_span} {
    utl::report [format "Leaf %s moved %.1f um to the centre of its %d sinks" [$inst getName] \
      [expr {double(abs($bx - $cx) + abs($by - $cy)) / $dbu}] [llength [lindex $groups 0]]]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved_leaves
  }
  if {[llength $groups] < 2} {
    continue
  }
  incr leaves
  utl::report "Leaf [$inst getName]: [llength $sinks] sinks in [llength $groups] groups"
  set input [[$inst findITerm A] getNet]
  set index 0
  foreach group $groups {
    if {$index > 0} {
      set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$index"]
      [$twin findITerm A] connect $input
      set twin_net [odb::dbNet_create $block "[$net getName]_split_$index"]
      $twin_net setSigType CLOCK
      [$twin findITerm Y] connect $twin_net
      set sx 0
      set sy 0
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $twin_net
        incr sx [lindex $sink 1]
        incr sy [lindex $sink 2]
      }
      $twin setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $twin setPlacementStatus PLACED
      incr twins
    }
    incr index
  }
}
global_connect
utl::report "Leaf buffers over $::env(SAALE_CLOCK_LEAF_SPAN) um split: $leaves, with $twins twins; $moved_leaves moved to their sinks"
estimate_parasitics -placement

# A moved tap changes the wire and the slew at its buffer, which left the
# regions' means 549 to 625 ps apart after one round. Three rounds measure
# and correct that.
clock_trunk_retap 0
estimate_parasitics -placement
clock_trunk_retap 0
estimate_parasitics -placement
clock_trunk_retap 1
estimate_parasitics -placement
# The retaps move whole slices, and the gates moved before them then stood
# on nets that no longer matched: on block-route-18's tree the gated queue
# registers of the south strip came 40 to 70 ps after the ungated registers
# of their slices (583.0 to 640.2 ps in clock_region_7_east_12, against 545.1
# to 546.2). The gates are therefore moved again on the final taps.
move_gates 2

# PORT BUDGETS AFTER THE TREE
# The budgets count from the registers' mean clock arrival, which exists only
# once the tree is built and its taps and gates have moved, so the SDC is read
# again here. An input delay with a reference pin cannot be replaced in the
# same session, and one read before the moves left the port registers 18 ps
# short of hold in the report. The SRAMs' clock pins and the new loads leave
# the placement estimate stale, and repair stopped on it (EST-0104): the wires
# are estimated again first.
set ::clock_tree_built 1
source $::env(SAALE_SDC)
estimate_parasitics -placement

orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_1_tree.sdc

# Shift paths between the clock gates' branches need hold buffers at nearly
# every register; the stock limit of 20% of the cells stopped repair
# (RSZ-0060) with 9,453 buffers.
repair_timing_helper -max_buffer_percent 40

# The hold buffers crowd the record stores beside the SRAMs, where the
# legaliser's stock reach left 72 cells unplaced (DPL-0036).
detailed_placement {*}$::env(SAALE_DPL_ARGS)
check_placement -verbose
