# MACRO CLOCK PINS
if {[info exists ::env(SAALE_POST_TREE_TCL)]} {
  source $::env(SAALE_POST_TREE_TCL)
}

# PORT BUDGETS AFTER THE TREE
# The SDC's budgets count from the registers' mean clock arrival, which only
# exists once the tree is built: read the SDC again, then repair timing.
set ::clock_tree_built 1
source $::env(SAALE_SDC)
repair_timing_helper
detailed_placement
