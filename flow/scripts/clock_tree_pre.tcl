# Before the clock tree

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. They join the register tree after it is built, ahead of
# the bank-side registers that drive them.
set block [ord::get_db_block]
set ::detached_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 930 "[$inst getName] has no clock net"
  }
  lappend ::detached_macro_clocks [$inst getName]
  $clock_pin disconnect
}
puts "Detached [llength $::detached_macro_clocks] macro clock pins from the clock tree"

# Split the registers into leaf clusters
# A gate drives up to 1,180 registers spread over half the core, and the tree
# builder gives each gate a deep subtree of its own that leaves the registers'
# tree at the root, so paths between gated groups carry the OCV of almost the
# whole insertion delay. Instead, each gate's registers, and each clock's
# free-running registers, were cut into clusters of at most 32 within 40 um
# when the scan chains were stitched, and each register kept its cluster. A
# gated cluster gets a copy of its gate, and a free-running cluster a small
# buffer in its place, then one leaf buffer each. Every register thus sits two
# stages below the tree, whose sinks are the copies and the stand-in buffers
# alone. The copies share the gate's enable.
set ::leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set stand_in_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# The clusters that scan stitching chose and kept on each register
proc stored_clusters {items} {
  set clusters [dict create]
  foreach item $items {
    set inst [[lindex $item 0] getInst]
    set property [odb::dbIntProperty_find $inst leaf_cluster]
    if {$property eq "NULL"} {
      utl::error FLW 936 "[$inst getName] has no leaf cluster"
    }
    dict lappend clusters [$property getValue] $item
  }
  return [dict values $clusters]
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc register_sinks {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $items
}

# Give a cluster its leaf buffer, driven from the given net
proc leaf_buffer {name source cluster x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::leaf_master "${name}_leaf"]
  set leaf_net [odb::dbNet_create $block "${name}_leaf_net"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $leaf_net
  foreach item $cluster {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  place_at $buffer $x $y
}

proc centroid {cluster} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster])}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / double([llength $cluster])}]
  return [list $x $y]
}

# Leaves of the scan enable tree, by the place of their buffer
set ::scan_leaves {}
foreach inst [$block getInsts] {
  if {![string match scan_enable_tree_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
      set box [$inst getBBox]
      lappend ::scan_leaves [list $net [$box xMin] [$box yMin]]
      break
    }
  }
}
if {![llength $::scan_leaves]} {
  utl::error FLW 935 "No leaves of the scan enable tree found"
}
proc nearest_leaf {x y} {
  set best ""
  foreach leaf $::scan_leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return [lindex $best 0]
}

# Copies of each gate
# A copy takes its test enable from the nearest leaf of the scan enable tree,
# since the gate's own leaf was built for the sinks near the gate.
set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set index 0
  foreach cluster [stored_clusters [register_sinks $gated_net]] {
    lassign [centroid $cluster] x y
    if {$index == 0} {
      set copy $gate
      set copy_net $gated_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm SE] connect [nearest_leaf $x $y]
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      incr copies
    }
    leaf_buffer "[$gate getName]_$index" $copy_net $cluster $x $y
    place_at $copy [expr {$x - [[$gate getMaster] getWidth]}] $y
    incr index
  }
}

# Stand-in buffers for the free-running registers of each clock
set stand_ins 0
foreach port {clk reg_clk} {
  set clock_net [[$block findBTerm $port] getNet]
  set index 0
  foreach cluster [stored_clusters [register_sinks $clock_net]] {
    lassign [centroid $cluster] x y
    set stand_in [odb::dbInst_create $block $stand_in_master "${port}_free_$index"]
    set stand_in_net [odb::dbNet_create $block "${port}_free_${index}_net"]
    $stand_in_net setSigType CLOCK
    [$stand_in findITerm A] connect $clock_net
    [$stand_in findITerm Y] connect $stand_in_net
    leaf_buffer "${port}_free_$index" $stand_in_net $cluster $x $y
    place_at $stand_in [expr {$x - [$stand_in_master getWidth]}] $y
    incr stand_ins
    incr index
  }
}
puts "Leaf clusters: [llength $gates] gates with $copies copies added, $stand_ins free-running clusters"

# Buffer the enable nets, which now reach every copy of their gate
# The stage sets the cells that may not be used only later, before the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper

# Estimate clock wires on M5
# The platform's default of 51 ohm/um overstates the clock wires, which run on M5 at
# about 19, and the tree then spreads its gated branches by about 150 ps.
set_wire_rc -clock -layer M5
