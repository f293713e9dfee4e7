# LEGALISER REACH
# The stock steps after the tree and after global routing call the legaliser
# without the block's reach, and after the tree 31 cells beside the set 1
# SRAMs found no site within it (DPL-0036). Every later call gets the reach
# of DETAIL_PLACEMENT_ARGS unless it names one itself.
if {[info commands ::top_stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::top_stock_detailed_placement
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      set args [concat $::env(SAALE_DPL_ARGS) $args]
    }
    ::top_stock_detailed_placement {*}$args
  }
}
