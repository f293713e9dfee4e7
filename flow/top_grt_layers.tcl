# ROUTING LAYERS
# The block's long wires (tile results, template fan-out, window rows and
# template writes, about 1.15 m of vertical span in all) fill 70% of the
# vertical tracks above the tiles, in the strip and above the SRAMs at the
# platform's 25% reduction on every layer. M5 to M7 carry long straight
# wires with few vias, so they give up 10% only. M2 and M3 keep the
# platform's figure for the cells' pin access, and M4 keeps a little more
# for the tiles' and SRAMs' pin stubs.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1

# Clock nets below the trunk are routed without non-default rules. Where
# global routing kept an overflow, it dropped such rules one net at a time
# and started its 15 iterations again each time, for over an hour
# (block-route-3, and block-route-4 and -5 with overflow of 91 to 141
# tracks after 10 iterations). The trunk's own nets keep their double width
# on M7: they are routed first and alone (flow/top_global_route.tcl), where
# nothing competes for their tracks. Routed at single width the trunk
# reached the tile pins 401 to 416 ps after the clock pin at SS (final-8),
# against the 372 ps that the flat insertion limit leaves them.
set dropped 0
set trunk 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {[$rule getName] eq "clock_trunk"} {
    incr trunk
  } else {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
utl::report "Clock nets without a non-default rule: $dropped; trunk nets at double width: $trunk"

# CLOCK LAYERS
set_routing_layers -signal M2-M7 -clock M5-M7

source [file dirname [info script]]/top_dpl_reach.tcl
