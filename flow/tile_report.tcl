source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The kit has one set of extraction rules, so the routed SPEF serves both
# corners. Each corner still reads it on its own.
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
proc worst {scene delay} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "no $delay path at $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

proc failing {scene delay} {
  llength [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0 \
    -group_path_count 100000 -unique_paths_to_endpoint]
}

foreach scene $::env(CORNERS) {
  puts [format "slack %-5s setup %8.1f ps (%d endpoints failing)  hold %8.1f ps (%d failing)" $scene \
    [worst $scene max] [failing $scene max] [worst $scene min] [failing $scene min]]
}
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

# CLOCK TREE
# Late arrivals at SS, the 5% derate included. The port's own delay comes
# from the SDC's driving cell, which stands for the block's tap buffer, so
# the tree proper is counted from the loads of the port's net.
set port_arrival 0.0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set port_arrival [expr {max($port_arrival, [get_property $pin arrival_max_rise])}]
}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  lappend arrivals [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "tree port %.1f ps, sinks %d, from the port's net min %.1f mean %.1f max %.1f (1%% %.1f, 99%% %.1f) ps" \
  $port_arrival $count [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [lindex $arrivals end] \
  [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {$count * 99 / 100}]]]
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1

# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set counts {cells 0 L 0 R 0 SL 0 other 0 hold 0 clock 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isFiller]} {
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
puts [format "utilization %.1f%% (%.0f of %.0f um2)" [expr {100.0 * $used / $core_area}] $used $core_area]
puts "report done $stage"
