# PLACED TIMING AND CELLS
# One slow-corner session on a placed database: setup WNS and TNS with
# placement parasitics, the worst paths with their logic depth, cell counts,
# the Vt shares and the utilization.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
source $::env(SAALE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns

# Register paths are listed apart from those through ports.
proc report_paths {label args} {
  foreach path_end [find_timing_paths -sort_by_slack -group_path_count 10 -unique_paths_to_endpoint {*}$args] {
    set start [get_full_name [get_property $path_end startpoint]]
    set start_cell [file dirname $start]
    set depth 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [file dirname [get_full_name $pin]] ne $start_cell} {
        incr depth
      }
    }
    puts [format "%s %8.1f ps  depth %2d  %s -> %s" $label [get_property $path_end slack] $depth \
      $start [get_full_name [get_property $path_end endpoint]]]
  }
}
report_paths path
report_paths register -from [all_registers] -to [all_registers]
puts "register paths failing: [llength [find_timing_paths -from [all_registers] -to [all_registers] -slack_max 0 -group_path_count 100000 -unique_paths_to_endpoint]]"

# CELLS AND UTILIZATION
# Utilization as the specification counts it: cells and SRAMs over the core
# less the tiles.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set counts {cells 0 L 0 R 0 SL 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "saale_tile"} {
    set free [expr {$free - $area}]
    continue
  }
  if {![$master isFiller]} {
    set used [expr {$used + $area}]
  }
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
    continue
  }
  dict incr counts cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
puts "cells $counts"
puts [format "utilization %.1f%% (%.0f of %.0f um2)" [expr {100.0 * $used / $free}] $used $free]
report_design_area
