# SRAM CLOCK PINS
source $::env(PROJECT_ROOT)/flow/sram_clock_attach.tcl

# PORT BUDGETS AFTER THE TREE
# The budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the SDC is read again. The SRAMs' clock pins and
# the new loads leave the placement estimate stale, and repair stopped on it
# (EST-0104): the wires are estimated again first.
set ::clock_tree_built 1
source $::env(SAALE_SDC)
estimate_parasitics -placement

# TILE TAPS
# The tree builder balances a tap's input with the registers, so the tile's
# pin came out one tap delay late (about 180 ps into a placed tile's model),
# and hold repair ran out of buffers (RSZ-0060). Each tap is moved to the
# tree net nearby whose arrival is that much ahead of the registers' mean.
proc slow_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [dict get $found clk slow]
}

set taps [get_cells -quiet tile_tap_*]
if {[llength $taps]} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match *saale_tile* [get_property [get_cells -of_objects $pin] ref_name]]
        || [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [slow_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set mean [expr {$total / $count}]

  set candidates {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [sram_leaf_is_free [[$inst findITerm Y] getNet]]} {
      lassign [$inst getLocation] x y
      set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      set arrival [slow_arrival $output]
      if {$arrival ne ""} {
        lappend candidates [list $inst $arrival $x $y]
      }
    }
  }

  foreach tap $taps {
    set name [get_full_name $tap]
    set inst [$block findInst $name]
    set input [get_pins $name/A]
    set tile_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] 0]
    set delay [expr {[slow_arrival $tile_pin] - [slow_arrival $input]}]
    set target [expr {$mean - $delay}]
    lassign [$inst getLocation] tx ty
    set best ""
    set best_error 1e30
    foreach candidate $candidates {
      lassign $candidate buffer arrival x y
      set distance [expr {double(abs($x - $tx) + abs($y - $ty)) / $dbu}]
      if {$distance > 120.0} {
        continue
      }
      # About 0.3 ps a micron of M5 wire to the tap, taken as the cost of
      # reaching a farther net.
      set error [expr {abs($arrival - $target) + 0.3e-12 * $distance}]
      if {$error < $best_error} {
        set best $buffer
        set best_error $error
      }
    }
    if {$best eq ""} {
      utl::error FLW 9304 "No tree net within 120 um of $name."
    }
    set net [[$best findITerm Y] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    utl::report [format "Tap %s: delay %.1f ps, target %.1f ps, now on %s" $name \
      [expr {$delay * 1e12}] [expr {$target * 1e12}] [$net getName]]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach tap $taps {
    set tile_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $tap]/Y]] -filter "direction == input"] 0]
    utl::report [format "Tile clock %s at %.1f ps, registers' mean %.1f ps" [get_full_name $tile_pin] \
      [expr {[slow_arrival $tile_pin] * 1e12}] [expr {$mean * 1e12}]]
  }
}
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_1_tree.sdc

repair_timing_helper
detailed_placement
check_placement -verbose
