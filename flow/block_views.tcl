# BLOCK VIEWS FOR CHIP INTEGRATION
# One corner a session, as for the tile. The block's function-mode SDC is
# read and its port drivers are then taken off, since write_timing_model
# would count the driving cell into every arc.
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

set routed [expr {$::env(VIEWS_SPEF) ne ""}]
set ::clock_tree_built $routed
set sdc_mode func
source $::env(PROJECT_ROOT)/constraints/saale_tcl.sdc
set_drive 0 [all_inputs]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $::env(VIEWS_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name saale_tcl_$corner $views/saale_tcl_$corner.lib
source $::env(PROJECT_ROOT)/flow/min_arcs.tcl
write_output_arcs $views/saale_tcl_$corner.lib
write_input_constraints $views/saale_tcl_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/saale_tcl.lef
  write_verilog $views/saale_tcl.v
  write_sdc $views/saale_tcl.sdc

  # PIN ORDER
  # Every signal pin with its edge, layer and centre, south to north and
  # west to east along each edge.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  set rows {}
  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edge [expr {$x <= [$die xMin] + $unit ? "west" : $x >= [$die xMax] - $unit ? "east" :
                        $y <= [$die yMin] + $unit ? "south" : "north"}]
        lappend rows [list $edge [$term getName] [[$box getTechLayer] getName] \
          [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
      }
    }
  }
  set stream [open $views/saale_tcl_pins.csv w]
  puts $stream "edge,pin,layer,x_um,y_um"
  foreach row [lsort -index 0 [lsort -index 4 -real [lsort -index 3 -real $rows]]] {
    puts $stream [join $row ,]
  }
  close $stream
}
