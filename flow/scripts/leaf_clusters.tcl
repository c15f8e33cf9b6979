# Leaf clusters of the clock tree

# Cut a set of registers into clusters of at most 32 within 40 um (width plus
# height) by halving it across its longer side. Items are {object x y}.
proc leaf_clusters {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 32 && $width + $height <= 40000} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_clusters [lrange $sorted 0 [expr {$half - 1}]]] \
    [leaf_clusters [lrange $sorted $half end]]]
}
