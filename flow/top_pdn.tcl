# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps over the block's own rows, and a mesh on M8
# and M9 that carries the pins. Stacked vias from M5 to M8 get a cut pitch,
# since pdngen's default V6 arrays break the deck's spacing.
# The M8 pairs repeat five times a tile pitch, so that every tile gets the
# same five rows of via stacks onto its M5 straps, centred on the tile.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set tile_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "saale_tile"} {
    lappend tile_rows [expr {double([[$inst getBBox] yMin]) / $dbu}]
  }
}
set tile_rows [lsort -real $tile_rows]
if {[llength $tile_rows] != 8} {
  utl::error FLW 9320 "Power grid: [llength $tile_rows] tiles found, 8 expected."
}
set tile_pitch [expr {[lindex $tile_rows 1] - [lindex $tile_rows 0]}]
set tile_height [expr {double([[[ord::get_db] findMaster saale_tile] getHeight]) / $dbu}]
set m8_width 1.6
set m8_spacing 0.4
set m8_pitch [expr {$tile_pitch / 5.0}]
set m8_pair [expr {2 * $m8_width + $m8_spacing}]
set m8_margin [expr {($tile_height - 4 * $m8_pitch - $m8_pair) / 2.0}]
if {$m8_margin < 0} {
  utl::error FLW 9321 "Power grid: five M8 pairs at [format %.3f $m8_pitch] um do not fit a tile."
}
set m8_offset [expr {fmod([lindex $tile_rows 0] + $m8_margin - $core_bottom, $m8_pitch)}]
utl::report [format "Power grid: M8 pitch %.3f um, offset %.3f um, first pair %.3f um into each tile" \
  $m8_pitch $m8_offset $m8_margin]

# Each stack from M5 to M8 holds at most four rows of cuts. A full stack
# under a 1.6 um M8 strap cuts every M6 track across it, which left the
# rows under the M8 straps without horizontal capacity over the SRAMs and
# the tiles; without the stacks the block's global-route overflow fell by
# a third.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 5.0
# The rows between tile 0's top edge and the first M8 pair above it (11.2
# um) are fed only from above, down the M5 straps, and the window's input
# and middle registers stand there: final-14 dropped 2.27% on VDD at their
# clock leaves (3.8, 736.3 um), against a mean of 0.2%. One more M8 pair
# sits at the bottom of the north strip, just above the tile column, so
# that those rows are fed from both sides as every other strip row is.
set tile_top [expr {[lindex $tile_rows end] + $tile_height}]
set north_pair [expr {$tile_top + 1.0 - $core_bottom}]
set next_pair [expr {$m8_offset + ceil(($tile_top - $core_bottom - $m8_offset) / $m8_pitch) * $m8_pitch}]
if {$next_pair - ($north_pair + $m8_pair) < 1.0} {
  utl::error FLW 9322 [format "Power grid: the north strip's M8 pair at %.3f um meets the pair at %.3f um." $north_pair $next_pair]
}
utl::report [format "Power grid: an M8 pair at %.3f um above the core's bottom, %.3f um below the next" \
  $north_pair [expr {$next_pair - $north_pair - $m8_pair}]]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $north_pair -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tile's M5 straps are its supply pins; the M8 straps above them drop
# onto every one.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells saale_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4

# TEMPLATE SRAMS
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
