# After the clock tree

set block [ord::get_db_block]
set macro_lead 60.0

# Split long clock leaf wires
# The tree gives gated nets of about 200 sinks or fewer no leaf buffers, so a tree
# buffer can drive a dozen registers scattered over 100 um with over 60 ps of slew.
repair_clock_nets -max_wire_length 50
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
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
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
proc tree_taps {register} {
  set sink [$register findITerm CLK]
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

# Hang each macro on the register tree ahead of its bank-side registers
# The macro inputs then keep their 50 ps hold window without hold buffers.
# A tree level is over 100 ps at SS, so the tap is the last net that leads
# by more than 60 ps, and a short buffer line beside the clock pin takes up
# the rest and keeps the pin's slew low.
proc clock_buffer {macro source} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set clock_pin [$macro findITerm clk]
  set count [expr {[dict get $::macro_lines [$macro getName]] + 1}]
  dict set ::macro_lines [$macro getName] $count
  set name "[$macro getName]_clock_$count"
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set box [$macro getBBox]
  set pin_box [$clock_pin getBBox]
  if {[$pin_box xMin] < ([$box xMin] + [$box xMax]) / 2} {
    $buffer setLocation [expr {[$box xMin] - [$master getWidth]}] [$pin_box yMin]
  } else {
    $buffer setLocation [$box xMax] [$pin_box yMin]
  }
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $clock_pin disconnect
  $clock_pin connect $output
}

estimate_parasitics -placement
set attached {}
set ::macro_lines [dict create]
foreach macro_name $::detached_macro_clocks {
  set macro [$block findInst $macro_name]
  set registers [bank_registers $macro]
  if {![llength $registers]} {
    utl::error FLW 931 "No register drives $macro_name"
  }
  set arrivals [lmap register $registers {late_arrival [$register findITerm CLK]}]
  set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$register_arrival - $macro_lead}]

  # Pick the latest ungated net that is still early enough
  set tap ""
  foreach candidate [tree_taps [lindex $registers 0]] {
    lassign $candidate net sink
    set arrival [late_arrival $sink]
    if {$arrival < $target && ($tap eq "" || $arrival > [lindex $tap 1])} {
      set tap [list $net $arrival]
    }
  }
  if {$tap eq ""} {
    utl::error FLW 932 "No clock net above the gates of $macro_name arrives early enough"
  }
  dict set ::macro_lines $macro_name 0
  clock_buffer $macro [lindex $tap 0]
  lappend attached [list $macro $registers $register_arrival]
}

# Lengthen each line while the macro still leads by more than 70 ps
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set added 0
  foreach entry $attached {
    lassign $entry macro registers register_arrival
    set clock_pin [$macro findITerm clk]
    if {$register_arrival - [late_arrival $clock_pin] > $macro_lead + 10} {
      clock_buffer $macro [$clock_pin getNet]
      incr added
    }
  }
  if {!$added} {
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
    [$macro getName] [dict get $::macro_lines [$macro getName]] [llength $registers] $register_arrival $macro_arrival \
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
