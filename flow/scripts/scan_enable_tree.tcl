# Scan enable distribution tree
#
# scan_en reaches the SE pin of every scan flop and the test pin of every
# clock gate, about 17,000 pins spread over the whole core. In the shift mode
# it is timed like any other scan port, so it is distributed as a balanced
# buffer tree built from the placement of its sinks: recursive bisection of
# the sinks along the longer side of their bounding box, at most eight
# branches a buffer and at most 36 sinks a leaf buffer, each buffer at the
# centre of what it drives. A port buffer at the pin drives the top of the
# tree. The tree's hold at FF is met at the root by the step after the clock
# tree (scan_enable_hold.tcl), which lengthens the trunk between the port
# buffer and the top of the tree.
#
# Sourced by scan_stitch.tcl on the globally placed design, before placement
# repair; detailed placement legalizes the buffers.

namespace eval scan_enable_tree {
  variable leaf_sinks 36
  variable branches 8
  # Buffer by level: the port buffer and the top of the tree drive wires
  # across the core, the lower levels short branches
  variable root_master BUFx12f_ASAP7_75t_R
  variable top_master BUFx12f_ASAP7_75t_R
  variable branch_master BUFx6f_ASAP7_75t_R
  variable leaf_master BUFx6f_ASAP7_75t_R
  variable counts {}
  variable longest_branch 0
}

# Centre of an instance terminal, in database units
proc scan_enable_tree::pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Split items {x y ...} into parts groups of near-equal size, each cut at the
# median of the longer side of the items' bounding box
proc scan_enable_tree::bisect {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first_parts / $parts}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [bisect [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

proc scan_enable_tree::centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Place a buffer with its origin near a point inside the core, on a new
# output net; returns the buffer
proc scan_enable_tree::buffer {name master_name point} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 941 "Scan enable tree: no master $master_name"
  }
  set core [$block getCoreArea]
  lassign $point x y
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # The net's name differs from the buffer's: a SPEF node name net:N would
  # otherwise read as the buffer's pin N, and the net would lose its parasitics
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm Y] connect $net
  return $inst
}

# Number of branches below a node with this many sinks: the tree height that
# leaves at most leaf_sinks a leaf with at most eight branches a buffer, and
# the branches that spread the leaves evenly over that height
proc scan_enable_tree::branch_count {sinks} {
  variable leaf_sinks
  variable branches
  set leaves [expr {($sinks + $leaf_sinks - 1) / $leaf_sinks}]
  set height 0
  set reach 1
  while {$reach < $leaves} {
    set reach [expr {$reach * $branches}]
    incr height
  }
  set count 1
  while {pow($count, $height) < $leaves} {
    incr count
  }
  return [expr {min($count, $branches)}]
}

# Build the subtree for items {x y iterm}, returning {x y input_iterm} of its
# buffer. Leaves drive the sinks themselves.
proc scan_enable_tree::subtree {items level} {
  variable leaf_sinks
  variable counts
  variable longest_branch
  variable top_master
  variable branch_master
  variable leaf_master
  set index [expr {[dict exists $counts $level] ? [dict get $counts $level] : 0}]
  dict set counts $level [expr {$index + 1}]
  set name "scan_enable_tree_${level}_$index"
  if {[llength $items] <= $leaf_sinks} {
    set loads $items
    set master $leaf_master
  } else {
    set loads {}
    foreach group [bisect $items [branch_count [llength $items]]] {
      lappend loads [subtree $group [expr {$level + 1}]]
    }
    set master [expr {$level == 1 ? $top_master : $branch_master}]
  }
  set point [centre $loads]
  set inst [buffer $name $master $point]
  set net [[$inst findITerm Y] getNet]
  foreach load $loads {
    lassign $load x y iterm
    $iterm disconnect
    $iterm connect $net
    set longest_branch [expr {max($longest_branch, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
  }
  return [list {*}$point [$inst findITerm A]]
}

proc scan_enable_tree::build {} {
  variable counts
  variable root_master
  variable longest_branch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    utl::error FLW 942 "Scan enable tree: no port scan_en"
  }
  set port_net [$port getNet]

  # Sinks by kind; anything that already buffers the port is an error, since
  # the tree replaces any distribution of the port
  set items {}
  set kinds [dict create scan_flop 0 clock_gate 0 other 0]
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal]} {
      utl::error FLW 943 "Scan enable tree: [[$iterm getInst] getName]/$pin drives scan_en"
    }
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      utl::error FLW 944 "Scan enable tree: scan_en is already buffered by [[$iterm getInst] getName]"
    }
    if {[string match SDFH* [$master getName]] && $pin eq "SE"} {
      dict incr kinds scan_flop
    } elseif {[string match ICG* [$master getName]] && $pin eq "SE"} {
      dict incr kinds clock_gate
    } else {
      dict incr kinds other
    }
    lappend items [list {*}[pin_centre $iterm] $iterm]
  }
  if {![llength $items]} {
    utl::error FLW 945 "Scan enable tree: scan_en has no sinks"
  }

  # Tree from the top down, then the port buffer at the pin
  set counts {}
  set longest_branch 0
  lassign [subtree $items 1] top_x top_y top_input
  set box [$port getBBox]
  set port_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set root [buffer scan_enable_root $root_master $port_point]
  [$root findITerm A] connect $port_net
  $top_input connect [[$root findITerm Y] getNet]

  set levels [dict size $counts]
  puts [format "Scan enable tree: %d sinks (%d scan flop SE pins, %d clock gate test pins, %d other), %d levels below the port buffer, buffers by level %s, %d buffers, longest branch %.1f um, trunk %.1f um" \
    [llength $items] [dict get $kinds scan_flop] [dict get $kinds clock_gate] [dict get $kinds other] \
    $levels [join [dict values $counts] /] [expr {[tcl::mathop::+ {*}[dict values $counts]] + 1}] \
    [expr {double($longest_branch) / $dbu}] \
    [expr {double(abs($top_x - [lindex $port_point 0]) + abs($top_y - [lindex $port_point 1])) / $dbu}]]
}

scan_enable_tree::build
