source [file dirname [info script]]/collect_release.tcl

# FAN-OUT BUFFERS
# Each template wire of a set runs from its output register to the same pin
# of four tiles, and all tile pins stand on the tiles' east edge. The router
# then lays all 974 trunks along that edge, in the one gcell column beside
# it, where only M7 is left above the tiles (probe of the placed block: the
# column at x = 89.5 um overflowed by 23,000 tracks). The 256 template write
# wires, each to the same pin of all four SRAMs, did the same along the
# SRAMs' west edge. Every such macro pin gets a buffer of its own, level
# with the pin, and the buffers of one wire stand at one distance from the
# edge. That distance steps across the strip from wire to wire, so the
# trunks spread over the strip's width. Timing repair must not take them
# out again (SKIP_BUFFER_REMOVAL). Dont-touch would not serve, since repair
# then cannot buffer the wire ahead of them (RSZ-3006).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_width [[[ord::get_db] findMaster BUFx2_ASAP7_75t_L] getWidth]
set site [expr {round(0.054 * $dbu)}]

# STRIP
set strip_left 0
set strip_right [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "saale_tile"} {
    set strip_left [expr {max($strip_left, [[$inst getBBox] xMax] + $dbu)}]
  } elseif {$master eq "fakeram7_256x256"} {
    set strip_right [expr {min($strip_right, [[$inst getBBox] xMin] - $dbu - $buffer_width)}]
  }
}
set step [expr {10 * $site}]
set columns [expr {max(1, ($strip_right - $strip_left) / $step)}]

# WIRES BY PIN HEIGHT
# A wire is ranked among those of its own group: each template set, and the
# template writes.
set wires {}
foreach net [$block getNets] {
  set loads {}
  set group ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$master eq "saale_tile" && [string match tpl_* $pin]} {
      regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile_index
      set group [expr {$tile_index / 4}]
      lappend loads $iterm
    } elseif {$master eq "fakeram7_256x256" && [string match wd_in* $pin]} {
      set group write
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 1} {
    set box [[lindex [[[lindex $loads 0] getMTerm] getMPins] 0] getBBox]
    lappend wires [list [$box yMin] $net $loads $group]
  }
}
set wires [lsort -integer -index 0 $wires]

# BUFFERS
set count 0
set rank {0 0 1 0 write 0}
foreach wire $wires {
  lassign $wire height net loads group
  set x [expr {$strip_left + ([dict get $rank $group] % $columns) * $step}]
  dict incr rank $group
  foreach iterm $loads {
    set macro [$iterm getInst]
    set y [expr {[[$macro getBBox] yMin] + $height}]
    set name "fanout_buffer_$count"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
      -load_pins [list "[$macro getName]/[[$iterm getMTerm] getName]"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name "${name}_out"
    incr count
  }
}
utl::report "Fan-out buffers: $count on [llength $wires] wires, $columns trunk columns"
