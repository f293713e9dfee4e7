# SCAN CHAIN STITCHING
# Chains follow the placement without IOs: flops are taken in bands 5 um high,
# alternately west to east and east to west. The flops are cut into chains of
# equal length by location, the largest clock first and north first, so a
# chain can pass from one clock to the next. There a lockup latch on the
# earlier clock holds the last bit for half a cycle. SDFH launches from QN, so
# every stage inverts, which the pattern generator has to know.
# The flow skips its placement without IOs when every pin is fixed, as the
# tile's are from its pin file, and the chains need the cells placed.
if {[all_pins_placed]} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {5 * $dbu}]
set chains $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]

# GROUPS BY CLOCK
set groups {}
foreach clock [all_clocks] {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [$inst getLocation] 1] [$inst getName]]
    }
  }
  if {[llength $flops]} {
    lappend groups [lsort -integer -decreasing -index 0 $flops]
  }
}
set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]

# EQUAL CUTS
set ordered {}
set clock_index 0
foreach flops $groups {
  foreach flop $flops {
    lappend ordered [list $clock_index [lindex $flop 1]]
  }
  incr clock_index
}
set length [expr {([llength $ordered] + $chains - 1) / $chains}]

# STITCH
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # Runs of one clock, each in bands.
  set runs {}
  set run {}
  set run_clock [lindex $members 0 0]
  foreach member $members {
    lassign $member clock_index name
    if {$clock_index != $run_clock} {
      lappend runs $run
      set run {}
      set run_clock $clock_index
    }
    lassign [[$block findInst $name] getLocation] x y
    set row [expr {$y / $band}]
    lappend run [list $row [expr {$row % 2 ? -$x : $x}] $name]
  }
  lappend runs $run

  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$port]
    $scan_in connect $net
  }

  set last "NULL"
  foreach run $runs {
    if {$last ne "NULL"} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_$lockups]
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_${lockups}_q]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    set run [lsort -integer -index 1 $run]
    set run [lsort -integer -decreasing -index 0 $run]
    foreach entry $run {
      set inst [$block findInst [lindex $entry 2]]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $net
      }
      set last $inst
    }
  }

  # The RTL ties the scan outputs low: remove the tie cell and its net.
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old
  }
  $scan_out connect $net

  utl::report "Scan chain $port: [llength $members] flops in [llength $runs] clock runs"
}
