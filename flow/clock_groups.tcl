# CLOCK SINK GROUPS
# Sinks are lists {iterm x y}, in database units or um alike. A set of them is bisected
# on its wider axis, in proportion to the groups it needs, until every group
# has at most LIMIT sinks and spans at most SPAN in either direction. Clock
# gates are cloned by these groups before the tree (top_pre_cts.tcl) and
# the tree's leaf buffers split by them after it (top_post_cts.tcl).
proc clock_sink_groups {sinks limit span} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && max($dx, $dy) <= $span} {
    return [list $sinks]
  }
  set wide [expr {$dx >= $dy}]
  set sinks [lsort -real -index [expr {$wide ? 1 : 2}] $sinks]
  set groups [expr {max(2, ([llength $sinks] + $limit - 1) / $limit)}]
  set west [expr {round(double([llength $sinks]) * ($groups / 2) / $groups)}]
  return [concat [clock_sink_groups [lrange $sinks 0 $west-1] $limit $span] \
    [clock_sink_groups [lrange $sinks $west end] $limit $span]]
}
