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

source [file dirname [info script]]/top_dpl_reach.tcl
