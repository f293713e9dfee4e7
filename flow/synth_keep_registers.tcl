# Equal registers stay apart, since the RTL duplicates some of them on
# purpose for the floorplan (a reset leaf for each tile and unit, a relay
# for each SRAM set, a close register for each tile). opt_merge otherwise
# drove all eight tiles from one reset leaf (block-route-6).
setattr -set keep 1 {t:$dff}
