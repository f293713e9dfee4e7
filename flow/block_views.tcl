# BLOCK VIEWS FOR CHIP INTEGRATION
# One corner a session, as for the tile, in function mode and without port
# drivers (constraints/saale_tcl.views.sdc).
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

set routed [expr {$::env(VIEWS_SPEF) ne ""}]
set ::clock_tree_built $routed
set sdc_mode func
source $::env(PROJECT_ROOT)/constraints/saale_tcl.views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $::env(VIEWS_SPEF)
} else {
  estimate_parasitics -placement
}

# HAND-OFF FILES
# The SDC is written as read, ahead of the changes that the arcs below make.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/saale_tcl.lef
  write_verilog $views/saale_tcl.v
  write_sdc $views/saale_tcl.sdc

  # PIN ORDER
  # Every signal pin with its edge, layer, centre, offset along its edge and
  # width across it, south to north and west to east along each edge.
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
        if {$edge in {west east}} {
          set offset [expr {double($y - [$die yMin]) / $unit}]
          set width [expr {double([$box yMax] - [$box yMin]) / $unit}]
        } else {
          set offset [expr {double($x - [$die xMin]) / $unit}]
          set width [expr {double([$box xMax] - [$box xMin]) / $unit}]
        }
        lappend rows [list $edge [$term getName] [[$box getTechLayer] getName] \
          [expr {double($x) / $unit}] [expr {double($y) / $unit}] $offset $width]
      }
    }
  }
  set stream [open $views/saale_tcl_pins.csv w]
  puts $stream "edge,pin,layer,x_um,y_um,offset_um,width_um"
  foreach row [lsort -index 0 [lsort -index 4 -real [lsort -index 3 -real $rows]]] {
    puts $stream [join $row ,]
  }
  close $stream
}

write_timing_model -library_name saale_tcl_$corner $views/saale_tcl_$corner.lib

# OUTPUT ARCS AND INPUT CONSTRAINTS
source $::env(PROJECT_ROOT)/flow/min_arcs.tcl
if {$routed} {
  set port_nets [file join $views saale_tcl_${corner}_outputs.spef]
  write_output_nets $::env(VIEWS_SPEF) $port_nets
  set refresh [list read_spef $port_nets]
} else {
  set refresh {estimate_parasitics -placement}
}
write_output_arcs $views/saale_tcl_$corner.lib $refresh
write_input_constraints $views/saale_tcl_$corner.lib

# SCAN PORTS IN SHIFT MODE
# Function mode holds scan_en at 0 and makes the scan inputs' setup and the
# paths to the scan outputs false, so the scan ports' arcs are measured
# again with scan_en at 1 and those exceptions taken off. test_mode stays at
# 0, as in the shift mode of the views SDC. No arc depends on the period.
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -setup -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set scan_outputs [get_ports scan_out*]
if {[write_output_arcs $views/saale_tcl_$corner.lib $refresh $scan_outputs] != [llength $scan_outputs]} {
  error "block views: a scan output has no path in shift mode"
}
write_input_constraints $views/saale_tcl_$corner.lib [get_ports scan_in*]
if {$routed} {
  file delete $port_nets
}
