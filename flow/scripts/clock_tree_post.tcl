# After the clock tree

set block [ord::get_db_block]
set macro_lead 60.0
set macro_line_delay 40.0

# No clock wire is split after the tree: each leaf buffer drives one cluster of
# 40 um at most, and a buffer added on a long net of the tree made every
# cluster below it about 60 ps late.
estimate_parasitics -placement

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late_arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

# Registers that drive a macro's inputs, through buffers and inverters
proc bank_registers {macro} {
  set registers [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set registers [$inst getName] $inst
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return [dict values $registers]
}

# Clock nets from a register up to the port, each with the pin it feeds
# Only nets above every clock gate, with an even number of inverters, may
# clock a macro, which must see the free-running clock.
proc tree_taps {sink} {
  set path {}
  while {1} {
    set net [$sink getNet]
    set driver [net_driver $net]
    lappend path [list $net $sink $driver]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set sink [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
  }
  set taps {}
  set gated 0
  set inversions 0
  foreach step [lreverse $path] {
    lassign $step net sink driver
    if {$driver ne ""} {
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set gated 1
      } elseif {[string match INV* $master]} {
        incr inversions
      }
    }
    if {!$gated && $inversions % 2 == 0} {
      lappend taps [list $net $sink]
    }
  }
  return $taps
}

# Add a clock buffer in front of an instance's clock pin, placed beside the
# pin, with its input on the given net
proc clock_buffer {inst pin_name source} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set clock_pin [$inst findITerm $pin_name]
  set count [expr {[dict get $::clock_lines [$inst getName]] + 1}]
  dict set ::clock_lines [$inst getName] $count
  set name "[$inst getName]_clock_$count"
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set box [$inst getBBox]
  set pin_box [$clock_pin getBBox]
  if {[$pin_box xMin] < ([$box xMin] + [$box xMax]) / 2} {
    $buffer setLocation [expr {[$box xMin] - [$master getWidth]}] [$pin_box yMin]
  } else {
    $buffer setLocation [$box xMax] [$pin_box yMin]
  }
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $clock_pin disconnect
  $clock_pin connect $output
  return $buffer
}

# Clock source of a register: the first clock gate above its clock pin, or
# free where the walk through buffers and inverters reaches the port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return free
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

proc clock_of {iterm} {
  set clocks [get_property [pin_of $iterm] clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

# Regions of a 4 x 4 grid over the core
proc region_of {inst} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set column [expr {min(max(int(($x - [$core xMin]) * 4 / double([$core dx])), 0), 3)}]
  set row [expr {min(max(int(($y - [$core yMin]) * 4 / double([$core dy])), 0), 3)}]
  return [list $row $column]
}

# Late arrival of each gated group against the free-running registers of the
# same clock in its region; a region with fewer than 16 of them takes in its
# neighbours ring by ring
proc gate_offsets {groups} {
  set free [dict create]
  foreach entry [dict get $groups free] {
    lassign $entry register clock row column
    dict lappend free $clock/$row.$column [late_arrival [$register findITerm CLK]]
  }
  set references [dict create]
  foreach clock [lsort -unique [lmap key [dict keys $free] {lindex [split $key /] 0}]] {
    for {set row 0} {$row < 4} {incr row} {
      for {set column 0} {$column < 4} {incr column} {
        for {set ring 0} {$ring < 4} {incr ring} {
          set values {}
          for {set r [expr {$row - $ring}]} {$r <= $row + $ring} {incr r} {
            for {set c [expr {$column - $ring}]} {$c <= $column + $ring} {incr c} {
              if {[dict exists $free $clock/$r.$c]} {
                lappend values {*}[dict get $free $clock/$r.$c]
              }
            }
          }
          if {[llength $values] >= 16} {
            break
          }
        }
        dict set references $clock/$row.$column [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      }
    }
  }
  set offsets [dict create]
  foreach gate [dict keys $groups] {
    if {$gate eq "free"} {
      continue
    }
    set total 0.0
    set count 0
    foreach entry [dict get $groups $gate] {
      lassign $entry register clock row column
      set total [expr {$total + [late_arrival [$register findITerm CLK]] - [dict get $references $clock/$row.$column]}]
      incr count
    }
    dict set offsets $gate [expr {$total / $count}]
  }
  return $offsets
}

# Group the registers by clock gate
set groups [dict create free {}]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set source [clock_source $clock_pin]
  if {$source eq ""} {
    utl::error FLW 933 "[$inst getName] has no clock gate or port above its clock pin"
  }
  dict lappend groups $source [list $inst [clock_of $clock_pin] {*}[region_of $inst]]
}

# Balance each clock gate copy against the free-running registers
# A copy and a free-running stand-in sit alike two stages below the tree,
# so most copies come within 10 ps. A copy more than 25 ps early gets a
# buffer in front of it (about 35 ps at SS), at most two. A late copy is
# left as it is: a stronger gate is no faster into one leaf buffer, a
# stronger leaf buffer slows the gate more than it gains, and copies moved up
# the tree loaded its nets and made every copy below them late. Each round
# measures again.
set early_tolerance 25.0
set ::clock_lines [dict create]
set gate_lines [dict create]
set initial_offsets [gate_offsets $groups]
foreach gate [dict keys $initial_offsets] {
  dict set ::clock_lines $gate 0
  dict set gate_lines $gate {}
}
set offsets $initial_offsets
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  foreach gate [lsort [dict keys $offsets]] {
    set inst [$block findInst $gate]
    if {[dict get $offsets $gate] < -$early_tolerance && [llength [dict get $gate_lines $gate]] < 2} {
      dict lappend gate_lines $gate [clock_buffer $inst CLK [[$inst findITerm CLK] getNet]]
      incr moved
    }
  }
  estimate_parasitics -placement
  set offsets [gate_offsets $groups]
  puts [format "Clock gate round %d: %d copies buffered, worst offset %.1f ps" $round $moved \
    [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]]
  if {!$moved} {
    break
  }
}

# Report the gate balance, by gate over its copies
puts "\n==== Clock gates"
set offsets [gate_offsets $groups]
set by_gate [dict create]
foreach copy [dict keys $offsets] {
  regsub {_clone_[0-9]+$} $copy {} gate
  set registers [llength [dict get $groups $copy]]
  dict lappend by_gate $gate [list $registers [dict get $offsets $copy] [dict get $initial_offsets $copy] \
    0 [llength [dict get $gate_lines $copy]]]
}
foreach gate [lsort [dict keys $by_gate]] {
  set entries [dict get $by_gate $gate]
  set registers [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {expr {[lindex $entry 0] * [lindex $entry 1]}}]] / $registers}]
  set before [expr {[tcl::mathop::+ {*}[lmap entry $entries {expr {[lindex $entry 0] * [lindex $entry 2]}}]] / $registers}]
  set worst [tcl::mathfunc::max {*}[lmap entry $entries {expr {abs([lindex $entry 1])}}]]
  puts [format "%-48s %4d registers, %3d copies, %3d buffered, %6.1f ps from the free-running registers (worst copy %5.1f), was %6.1f ps" \
    $gate $registers [llength $entries] \
    [llength [lmap entry $entries {expr {[lindex $entry 4] ? 1 : [continue]}}]] $mean $worst $before]
}

# Hang each macro on the register tree ahead of its bank-side registers
# The macro inputs then keep their 50 ps hold window without hold buffers.
# A tree level is over 100 ps at SS, so the tap is the last net that leads
# by more than 60 ps, and a short buffer line beside the clock pin takes up
# the rest and keeps the pin's slew low.
estimate_parasitics -placement
set attached {}
foreach macro_name $::detached_macro_clocks {
  set macro [$block findInst $macro_name]
  set registers [bank_registers $macro]
  if {![llength $registers]} {
    utl::error FLW 931 "No register drives $macro_name"
  }
  set arrivals [lmap register $registers {late_arrival [$register findITerm CLK]}]
  set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$register_arrival - $macro_lead - $macro_line_delay}]

  # Pick the latest ungated net that is still early enough
  set tap ""
  foreach candidate [tree_taps [[lindex $registers 0] findITerm CLK]] {
    lassign $candidate net sink
    set arrival [late_arrival $sink]
    if {$arrival < $target && ($tap eq "" || $arrival > [lindex $tap 1])} {
      set tap [list $net $arrival]
    }
  }
  if {$tap eq ""} {
    utl::error FLW 932 "No clock net above the gates of $macro_name arrives early enough"
  }
  dict set ::clock_lines $macro_name 0
  clock_buffer $macro clk [lindex $tap 0]
  lappend attached [list $macro $registers $register_arrival]
}

# Move each line's first buffer one level up the tree while its macro leads
# by less than 50 ps, then lengthen the line while the macro leads by more
# than 70 ps
proc macro_lead_of {entry} {
  lassign $entry macro registers register_arrival
  return [expr {$register_arrival - [late_arrival [$macro findITerm clk]]}]
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach entry $attached {
    set macro [lindex $entry 0]
    if {[macro_lead_of $entry] >= $macro_lead - 10} {
      continue
    }
    set head [[$block findInst "[$macro getName]_clock_1_buffer"] findITerm A]
    set driver [net_driver [$head getNet]]
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
      $head disconnect
      $head connect $parent
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach entry $attached {
    set macro [lindex $entry 0]
    if {[macro_lead_of $entry] > $macro_lead + 10} {
      clock_buffer $macro clk [[$macro findITerm clk] getNet]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
global_connect
estimate_parasitics -placement

# Report the macro clock lead
puts "\n==== Macro clocks"
foreach entry $attached {
  lassign $entry macro registers
  set clock_pin [$macro findITerm clk]
  set arrivals [lmap register $registers {late_arrival [$register findITerm CLK]}]
  set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set macro_arrival [late_arrival $clock_pin]
  puts [format "%-34s %d buffers, %3d registers at %6.1f ps, macro at %6.1f ps, lead %5.1f ps, slew %5.1f ps" \
    [$macro getName] [dict get $::clock_lines [$macro getName]] [llength $registers] $register_arrival $macro_arrival \
    [expr {$register_arrival - $macro_arrival}] [get_property [pin_of $clock_pin] slew_max]]
}

# Read the constraints again on the built tree
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(URSON_SDC_FILE)

# Release the scan enable in the flow's copy of the constraints
# Hold repair then also covers the scan paths, which are timed only in
# shift mode otherwise. The enable itself is constant in both modes.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# Report the tree
proc report_tree {} {
  puts "\n==== Clock tree"
  report_clock_skew
  foreach clock {clk reg_clk} {
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    puts [format "%-8s %5d registers, insertion slow %6.1f to %6.1f ps (mean %6.1f), fast %6.1f to %6.1f ps (mean %6.1f)" \
      $clock [llength $late] [lindex $late 0] [lindex $late end] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
      [lindex $early 0] [lindex $early end] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
  }
}
report_tree

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
set instances_before [llength [$block getInsts]]
repair_timing_helper
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree and timing
report_tree
puts "\n==== Timing after repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1
puts "Hold buffers: $hold_buffers, cells added by repair: [expr {[llength [$block getInsts]] - $instances_before}]"
