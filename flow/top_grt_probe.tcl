# GLOBAL ROUTE PROBE
# One pass of the global router, without congestion iterations, on a block
# database, for the per-layer demand and overflow. With SAALE_PROBE_STRIP = 1
# the supply straps and via stacks on M5 to M7 are taken out first, to see
# what the grid costs the signals.
read_db $::env(SAALE_PROBE_ODB)
set block [ord::get_db_block]

if {[info exists ::env(SAALE_PROBE_STRIP)] && $::env(SAALE_PROBE_STRIP) == 1} {
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set drop [regexp -nocase {^(VIA56|via6_7|via7_8)} [$via getName]]
        } else {
          set drop [expr {[[$box getTechLayer] getName] in {M5 M6 M7}}]
        }
        if {$drop} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  utl::report "Supply shapes removed on M5 to M7: $removed"
}

# The flow's own layer settings
source [file dirname [info script]]/top_grt_layers.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 0 -allow_congestion \
  -congestion_report_file $::env(SAALE_PROBE_REPORT) -verbose
