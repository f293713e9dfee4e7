# CLOCK THRESHOLD ECO
# Sourced by flow/top_eco_swap.tcl on the routed, extracted block. The flat
# clock limits (the specification's insertion of 595 ps and skew of 100 ps,
# over the registers of both levels) put every register of the block within
# 100 ps of every register of the tiles. The tree is built on placement
# estimates, and its outliers are known only once the wires are extracted:
# on block-route-18's tree the block's registers spanned 488.1 to 599.7 ps
# against the tiles' 496 to 546, the latest a few dozen gated queue
# registers whose gate clones hang deep in their slices' trees.
#
# Here every clock buffer and clock gate of clk whose registers all lie
# beyond one edge of the window moves one threshold step (faster for late
# registers, slower for early ones), the deepest such cell of each late or
# early leaf first, in rounds. A swap keeps the cell's size and pins, so
# every wire stays. The tiles' registers are taken from their model: the
# tile's clock pin arrival plus its early and late clock tree path.
#
# Settings (ps): SAALE_CLOCK_SKEW_PS, SAALE_CLOCK_INSERTION_PS and the margin
# SAALE_CLOCK_SWAP_MARGIN_PS kept inside both edges.

namespace eval clock_swap {
  variable faster {R L L SL}
  variable slower {SL L L R}
}

proc clock_swap::arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [expr {[dict get $found clk slow] * 1e12}]
}

# The tile model's early and late clock tree paths (ps), as the trunk reads them.
proc clock_swap::tile_tree {} {
  set file [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) */saale_tile_slow.lib] 0]
  if {$file eq ""} {
    utl::error FLW 9370 "Clock ECO: no tile model among the slow Liberty files."
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set tree {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 9371 "Clock ECO: the tile's model has no $side clock tree path."
    }
    lappend tree $value
  }
  return $tree
}

# The clock cell that drives a pin's net, or "" at a port or a trunk buffer.
proc clock_swap::driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc clock_swap::clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return ""
}

# The clock cells from a leaf driver up to the root, kept for each leaf.
proc clock_swap::chain {inst} {
  variable chains
  if {$inst eq ""} {
    return {}
  }
  set name [$inst getName]
  if {![info exists chains($name)]} {
    set input [clock_input $inst]
    set parent [expr {$input eq "" ? "" : [driver $input]}]
    set chains($name) [concat [list $inst] [chain $parent]]
  }
  return $chains($name)
}

# Sinks of clk at SS: block registers and SRAM clock pins, and the tiles'
# clock pins; each with its chain of clock cells from the leaf upwards.
proc clock_swap::measure {} {
  set block [ord::get_db_block]
  # The arrivals are read from the timing graph, which a swap leaves stale
  # until a report brings it up to date.
  sta::redirect_string_begin
  report_worst_slack -max
  set - [sta::redirect_string_end]
  set sinks {}
  set tiles {}
  foreach pin [all_registers -clock_pins] {
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set chain [chain [driver $iterm]]
    if {[[[$iterm getInst] getMaster] getName] eq "saale_tile"} {
      lappend tiles [list $time $chain]
    } else {
      lappend sinks [list $time $chain]
    }
  }
  return [list $sinks $tiles]
}

proc clock_swap::step {inst table} {
  set master [[$inst getMaster] getName]
  if {![regexp {^((BUF|ICG)\S*_ASAP7_75t_)(R|L|SL)$} $master -> stem - vt]} {
    return ""
  }
  if {![dict exists $table $vt]} {
    return ""
  }
  set next $stem[dict get $table $vt]
  if {$next eq $master || [[ord::get_db] findMaster $next] eq "NULL"} {
    return ""
  }
  return $next
}

proc clock_swap::run {} {
  variable faster
  variable slower
  variable chains
  array unset chains
  lassign [tile_tree] tree_min tree_max
  set skew $::env(SAALE_CLOCK_SKEW_PS)
  set insertion $::env(SAALE_CLOCK_INSERTION_PS)
  set margin $::env(SAALE_CLOCK_SWAP_MARGIN_PS)
  set swapped 0
  for {set round 1} {$round <= 6} {incr round} {
    lassign [measure] sinks tiles
    if {[llength $tiles] != 8 || ![llength $sinks]} {
      utl::error FLW 9372 "Clock ECO: [llength $tiles] tile clock pins and [llength $sinks] other sinks of clk."
    }
    set tile_low 1e9
    set tile_high -1e9
    set frozen [dict create]
    foreach entry $tiles {
      lassign $entry time chain
      set tile_low [expr {min($tile_low, $time + $tree_min)}]
      set tile_high [expr {max($tile_high, $time + $tree_max)}]
      foreach inst $chain {
        dict set frozen [$inst getName] 1
      }
    }
    # The window's low edge, between the tiles' latest register less the
    # skew and their earliest, where the fewest block sinks lie outside.
    set times [lsort -real [lmap entry $sinks {lindex $entry 0}]]
    set best ""
    for {set low [expr {$tile_high - $skew}]} {$low <= $tile_low + 1e-6} {set low [expr {$low + 1.0}]} {
      set high [expr {min($low + $skew - $margin, $insertion - $margin)}]
      set outside 0
      foreach time $times {
        if {$time < $low + $margin || $time > $high} {
          incr outside
        }
      }
      if {$best eq "" || $outside < [lindex $best 1]} {
        set best [list $low $outside]
      }
    }
    if {$best eq ""} {
      utl::error FLW 9373 "Clock ECO: the tiles' registers span [format %.1f [expr {$tile_high - $tile_low}]] ps, over the skew limit."
    }
    lassign $best low outside
    set high [expr {min($low + $skew - $margin, $insertion - $margin)}]
    set low [expr {$low + $margin}]
    utl::report [format "Clock ECO round %d: tiles' registers %.1f to %.1f ps, block sinks %.1f to %.1f ps, window %.1f to %.1f ps, %d outside" \
      $round $tile_low $tile_high [lindex $times 0] [lindex $times end] $low $high $outside]
    if {!$outside} {
      break
    }
    # Lowest and highest sink behind every clock cell
    set below [dict create]
    foreach entry $sinks {
      lassign $entry time chain
      foreach inst $chain {
        set name [$inst getName]
        if {[dict exists $below $name]} {
          lassign [dict get $below $name] lo hi
          dict set below $name [list [expr {min($lo, $time)}] [expr {max($hi, $time)}]]
        } else {
          dict set below $name [list $time $time]
        }
      }
    }
    # The deepest cell of each outside sink's chain whose sinks all lie on
    # that side, with room for one step (about 6 ps) on the other.
    set chosen [dict create]
    foreach entry $sinks {
      lassign $entry time chain
      if {$time > $high} {
        set table $faster
        set side late
      } elseif {$time < $low} {
        set table $slower
        set side early
      } else {
        continue
      }
      foreach inst $chain {
        set name [$inst getName]
        if {[dict exists $frozen $name] || [dict exists $chosen $name]} {
          if {[dict exists $chosen $name]} {
            break
          }
          continue
        }
        lassign [dict get $below $name] lo hi
        if {$side eq "late" && !($lo - 6.0 >= $low)} {
          continue
        }
        if {$side eq "early" && !($hi + 6.0 <= $high)} {
          continue
        }
        set next [step $inst $table]
        if {$next eq ""} {
          continue
        }
        dict set chosen $name [list $inst $next]
        break
      }
    }
    if {![dict size $chosen]} {
      utl::report "Clock ECO round $round: no clock cell left to swap"
      break
    }
    dict for {name entry} $chosen {
      lassign $entry inst next
      swap $inst $next
    }
    incr swapped [dict size $chosen]
    utl::report "Clock ECO round $round: [dict size $chosen] clock cells swapped"
  }
  utl::report "Clock ECO: $swapped clock cells swapped"
  return $swapped
}
