# CLOCK SINK GROUPS
# Sinks are lists {iterm x y}, in database units or um alike. A set of them is
# bisected on its wider axis until every group has at most LIMIT sinks and
# spans at most SPAN in either direction. A set over the limit is cut by
# count, in proportion to the groups it needs; a set within the limit but too
# wide is cut at the middle of its span. Cut by count, a column of sinks with
# one far sink was halved again and again until the far sink stood alone,
# which left slices of 28, 14, 7, 3, 2 and 1 sinks in one region (block-route-17).
# Clock gates are cloned by these groups before the tree (top_pre_cts.tcl),
# the regions' slices are cut by them (top_clock_trunk.tcl) and the tree's
# leaf buffers split by them after it (top_post_cts.tcl).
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
  set axis [expr {$wide ? 1 : 2}]
  set sinks [lsort -real -index $axis $sinks]
  if {[llength $sinks] > $limit} {
    set groups [expr {max(2, ([llength $sinks] + $limit - 1) / $limit)}]
    set west [expr {round(double([llength $sinks]) * ($groups / 2) / $groups)}]
  } else {
    set middle [expr {[lindex $sinks 0 $axis] + ($wide ? $dx : $dy) / 2.0}]
    set west 0
    while {[lindex $sinks $west $axis] <= $middle} {
      incr west
    }
  }
  return [concat [clock_sink_groups [lrange $sinks 0 $west-1] $limit $span] \
    [clock_sink_groups [lrange $sinks $west end] $limit $span]]
}
