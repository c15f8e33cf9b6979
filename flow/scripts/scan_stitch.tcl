# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock net back through buffers and clock gates to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flops by clock domain
set domains [dict create clk {} reg_clk {}]
set unknown {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    lappend unknown "[$inst getName] ($root)"
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains $root [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
}
if {[llength $unknown]} {
  utl::error FLW 920 "[llength $unknown] scan flops have no clock domain: [lrange $unknown 0 4]"
}

# Order flops in serpentine bands, west to east across a band
proc serpentine {flops band} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  set turn 0
  foreach row [lsort -integer [dict keys $rows]] {
    set across [expr {$turn % 2 ? "decreasing" : "increasing"}]
    lappend order {*}[lsort -integer -$across -index 1 [dict get $rows $row]]
    incr turn
  }
  return $order
}

# Order a domain by clock gate, then by leaf cluster within each gate's group
# The clock tree gives each cluster of a gate's registers a copy of the gate
# and one leaf buffer, so neighbours in a chain share their clock down to the
# leaf wherever they share a cluster. Each register keeps its cluster as the
# property leaf_cluster, which the clock tree stage reads. Clusters follow a
# serpentine of their centres in bands of 40 um, and flops a serpentine within
# their cluster.
source [file join [file dirname [info script]] leaf_clusters.tcl]
set ::next_cluster 0
proc domain_order {flops band} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    lappend centres [list $net [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach centre [lsort -integer -index 1 $centres] {
    set clusters {}
    foreach cluster [leaf_clusters [dict get $groups [lindex $centre 0]]] {
      set x [expr {[tcl::mathop::+ {*}[lmap flop $cluster {lindex $flop 1}]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap flop $cluster {lindex $flop 2}]] / [llength $cluster]}]
      foreach flop $cluster {
        odb::dbIntProperty_create [lindex $flop 0] leaf_cluster $::next_cluster
      }
      incr ::next_cluster
      lappend clusters [list $cluster $x $y [lindex [lindex $cluster 0] 3]]
    }
    foreach cluster [serpentine $clusters [expr {int(40 * $band / 2.16)}]] {
      lappend order {*}[serpentine [lindex $cluster 0] $band]
    }
  }
  return $order
}

# Cut the core clock order into seven chains of equal length
set band [expr {int(2.16 * $dbu)}]
set core_flops [domain_order [dict get $domains clk] $band]
set core_chains 7
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * [llength $core_flops] / $core_chains}]
  lappend chains [list clk [lrange $core_flops $start [expr {$end - 1}]]]
  set start $end
}
lappend chains [list reg_clk [domain_order [dict get $domains reg_clk] $band]]

# Start and end each chain on a register clocked straight from its port
# A chain's first and last flops are port registers, whose clock must stay
# within 5% of the period of the mean. Behind a clock gate and its subtree a
# register is clocked about 50 ps late, so the nearest ungated register to
# each scan port is moved to that end of its chain.
proc port_centre {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_ungated {chains clock point taken} {
  lassign $point px py
  set best ""
  set best_distance 0
  foreach entry $chains {
    lassign $entry chain_clock flops
    if {$chain_clock ne $clock} {
      continue
    }
    foreach flop $flops {
      lassign $flop inst x y net
      set name [$inst getName]
      if {$net ne $clock || [dict exists $taken $name] || ![chain_end_allowed $inst]} {
        continue
      }
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 924 "No ungated $clock register is left to start or end a chain"
  }
  return $best
}

# Keep synchronizer stages away from the ends of a chain
# A first stage must feed only its second stage, and a reset synchronizer
# must not reach a port.
proc chain_end_allowed {inst} {
  set name [$inst getName]
  return [expr {![string match *first_stage* $name] && ![string match *reset_sync.* $name]}]
}

set taken [dict create]
set ends {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set clock [lindex $chains $chain 0]
  set head [nearest_ungated $chains $clock [port_centre $block "scan_in\[$chain\]"] $taken]
  dict set taken [[lindex $head 0] getName] 1
  set tail [nearest_ungated $chains $clock [port_centre $block "scan_out\[$chain\]"] $taken]
  dict set taken [[lindex $tail 0] getName] 1
  lappend ends [list $head $tail]
}
set moved_chains {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] clock flops
  set kept {}
  foreach flop $flops {
    if {![dict exists $taken [[lindex $flop 0] getName]]} {
      lappend kept $flop
    }
  }
  lassign [lindex $ends $chain] head tail
  lappend moved_chains [list $clock [concat [list $head] $kept [list $tail]]]
}
set chains $moved_chains

# Move a synchronizer stage away from the end of a chain
# A first stage must feed only its second stage, and a reset synchronizer
# must not reach a port, so the last flop is the last one that is neither.
set ordered {}
foreach entry $chains {
  lassign $entry clock flops
  set insts [lmap flop $flops {lindex $flop 0}]
  for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
    if {[chain_end_allowed [lindex $insts $index]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 921 "Chain on $clock has no flop that may end it"
  }
  set last [lindex $insts $index]
  set insts [concat [lreplace $insts $index $index] [list $last]]
  lappend ordered [list $clock $insts]
}

# Place a port buffer on a new net beside its pin
set ::scan_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set master $::scan_buffer_master
  set buffer [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain from its scan input to its scan output
# SDFH has only QN, so each flop's QN feeds the next SI. The scan output
# loses its tie cell and is driven by a buffer from the last flop.
set chain 0
foreach entry $ordered {
  lassign $entry clock insts
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 922 "Scan ports of chain $chain are missing"
  }

  # Scan input buffer
  set input_net [$scan_in getNet]
  set input_buffer [port_buffer $scan_in "scan_in_buffer_$chain"]
  [$input_buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input_buffer findITerm Y] connect $previous

  # Flops in order
  foreach inst $insts {
    set scan_data [$inst findITerm SI]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Scan output tie replaced by a buffer
  set output_net [$scan_out getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 923 "scan_out\[$chain\] is driven by [$tie getName], not by its tie cell"
    }
    $iterm disconnect
    set tie_used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
        set tie_used 1
      }
    }
    if {!$tie_used} {
      odb::dbInst_destroy $tie
    }
  }
  set output_buffer [port_buffer $scan_out "scan_out_buffer_$chain"]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $output_net
  incr chain
}
global_connect

# Write the chain order for the shift simulation
# Data shifted through a chain is inverted once by every flop.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains, generated by flow/scripts/scan_stitch.tcl"
puts $chain_file "# chain <index> <clock> <length> <inversion parity>, then its flops from scan_in to scan_out"
set chain 0
foreach entry $ordered {
  lassign $entry clock insts
  set length [llength $insts]
  puts $chain_file "chain $chain $clock $length [expr {$length % 2}]"
  foreach inst $insts {
    puts $chain_file [$inst getName]
  }
  set first [lindex $insts 0]
  set last [lindex $insts end]
  puts [format "Scan chain %d on %-7s %5d flops, parity %d, first %s, last %s" $chain $clock $length \
    [expr {$length % 2}] [$first getName] [$last getName]]
  incr chain
}
close $chain_file

# Distribute the scan enable as a tree built from the placement of its sinks
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Let placement repair check the tree's slew and load
# The functional constraints hold scan_en at 0, which would hide the tree
# from repair. Its change is timed in the shift mode, which the step after the
# clock tree reads, so the flow's functional constraints leave it untimed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
