source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
source $::env(SAALE_SDC)

# PARASITICS
# The kit has one set of extraction rules, so each corner reads the same SPEF.
switch -glob $stage {
  3_* - 4_* {
    estimate_parasitics -placement
  }
  5_* {
    estimate_parasitics -global_routing
  }
  6_* {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
}

# SLACK
proc worst {scene delay args} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "no $delay path at $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

proc failing {scene delay args} {
  llength [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0 \
    -group_path_count 100000 -unique_paths_to_endpoint {*}$args]
}

foreach scene $::env(CORNERS) {
  puts [format "slack %-5s setup %8.1f ps (%d endpoints failing)  hold %8.1f ps (%d failing)" $scene \
    [worst $scene max] [failing $scene max] [worst $scene min] [failing $scene min]]
}
set registers [all_registers]
puts [format "slack slow  register setup %8.1f ps (%d failing)" \
  [worst slow max -from $registers -to $registers] [failing slow max -from $registers -to $registers]]
report_tns -max
report_tns -min

# WORST PATHS
proc depth {path_end} {
  set start_cell [file dirname [get_full_name [get_property $path_end startpoint]]]
  set count 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [file dirname [get_full_name $pin]] ne $start_cell} {
      incr count
    }
  }
  return $count
}

foreach {label scene delay} {setup slow max hold fast min} {
  foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack \
                      -group_path_count 12 -unique_paths_to_endpoint] {
    puts [format "path %s %8.1f ps  depth %2d  %s -> %s" $label [get_property $path_end slack] \
      [depth $path_end] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}
report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -scenes fast -path_delay min -format full_clock_expanded -digits 1

# CLOCK ARRIVALS
# Mean of early and late latency at the slow corner: the tiles' clock pins,
# the SRAMs' and the block's own registers.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get $found clk slow] * 1e12}]
}
set tile_pins [get_pins -quiet g_tile*u_tile/clk]
set sram_pins [get_pins -quiet g_set*u_ram*/clk]
if {![llength $tile_pins] || ![llength $sram_pins]} {
  error "clock pins of the tiles or SRAMs not found"
}
foreach pin [concat $tile_pins $sram_pins] {
  puts [format "clock arrival %-44s %6.1f ps" [get_full_name $pin] [arrival $pin]]
}
set times {}
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [concat $tile_pins $sram_pins] $pin] < 0 && ![catch {arrival $pin} time]} {
    lappend times $time
  }
}
set times [lsort -real $times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "clock arrival registers %d  min %6.1f  mean %6.1f  max %6.1f ps" [llength $times] \
  [lindex $times 0] $mean [lindex $times end]]
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1

# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow

# CELLS
# Utilization as the specification counts it: every instance, tiles and
# SRAMs included, over the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set counts {cells 0 L 0 R 0 SL 0 other 0 hold 0 clock 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "saale_tile"} {
    set used [expr {$used + $area}]
    continue
  }
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + $area}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  dict incr counts cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold
  }
  if {[string match clkbuf* [$inst getName]]} {
    dict incr counts clock
  }
}
puts "cells $counts"
puts [format "slvt %.1f%%" [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]
puts [format "utilization %.1f%% (%.0f of %.0f um2)" [expr {100.0 * $used / $free}] $used $free]
puts "report done $stage"
