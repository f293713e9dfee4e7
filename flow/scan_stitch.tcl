# SCAN CHAIN STITCHING
# Chains follow the placement without IOs: flops are taken in bands 5 um high,
# alternately west to east and east to west. Each clock gets chains of its
# own, so no chain needs a lockup latch; where there are more chains than
# clocks, the largest group is split. SDFH launches from QN, so every stage
# inverts, which the pattern generator has to know.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {5 * $dbu}]
set chains $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]

# GROUPS BY CLOCK
set groups {}
foreach clock [all_clocks] {
  set names {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    lappend groups $names
  }
}

while {[llength $groups] < $chains} {
  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
  set largest [lindex $groups 0]
  set by_y {}
  foreach name $largest {
    lappend by_y [list [lindex [[$block findInst $name] getLocation] 1] $name]
  }
  set by_y [lsort -integer -decreasing -index 0 $by_y]
  set half [expr {[llength $by_y] / 2}]
  set north {}
  set south {}
  foreach entry [lrange $by_y 0 [expr {$half - 1}]] { lappend north [lindex $entry 1] }
  foreach entry [lrange $by_y $half end] { lappend south [lindex $entry 1] }
  set groups [concat [list $north $south] [lrange $groups 1 end]]
}
if {[llength $groups] != $chains} {
  utl::error FLW 901 "Scan: [llength $groups] clock groups for $chains chains"
}

# STITCH
set chain 0
foreach names $groups {
  set ordered {}
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $name]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -decreasing -index 0 $ordered]

  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$port]
    $scan_in connect $net
  }

  foreach entry $ordered {
    set inst [$block findInst [lindex $entry 2]]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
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

  utl::report "Scan chain $port: [llength $ordered] flops"
  incr chain
}
