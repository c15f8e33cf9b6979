# Layout report

set database $::env(LAYOUT_ODB)
set corner $::env(LAYOUT_CORNER)
set self_test [expr {[info exists ::env(LAYOUT_SELF_TEST)] ? $::env(LAYOUT_SELF_TEST) : ""}]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the Liberty of all three flavours and of the SRAM
suppress_message STA 1212
set flavours {RVT LVT SLVT}
if {$self_test eq "no_rvt_liberty"} {
  set flavours {LVT SLVT}
}
foreach flavour $flavours {
  set files [glob -nocomplain $library_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*]
  foreach file [lsort $files] {
    if {![string match *FAKE* $file]} {
      read_liberty $file
    }
  }
}
read_liberty $library_dir/fakeram7_64x256.lib
read_db $database
puts "layout_report: read $database at $corner"

set db [ord::get_db]
set block [ord::get_db_block]

# Move every cell to SLVT, in memory only, so the Vt limits must fail
if {$self_test eq "all_slvt"} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name] && [regexp {^(.+_ASAP7_75t_)(R|L)$} $name -> stem]} {
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
  }
  puts "layout_report: self-test moved $swapped cells to SLVT"
}

# Count cells by kind and flavour
set counts [dict create standard 0 flops 0 clock_gates 0 buffers 0 taps 0 fill 0 macros 0 unplaced 0]
set flavour_counts [dict create R 0 L 0 SL 0 other 0]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    dict incr counts unplaced
  }
  if {[$master isBlock]} {
    dict incr counts macros
    dict set masters $name 1
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts fill
    continue
  }
  dict incr counts standard
  dict set masters $name 1
  if {[regexp {^(SDF|DFF)} $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
    dict incr counts buffers
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr flavour_counts $flavour
  } else {
    dict incr flavour_counts other
  }
}
puts "layout_report: cells [join $counts]"
puts "layout_report: vt RVT [dict get $flavour_counts R] LVT [dict get $flavour_counts L]\
  SLVT [dict get $flavour_counts SL] other [dict get $flavour_counts other]"

# Cell budget by class, from each cell's kind, its name and what it drives
# Names: the resizer's hold buffers are holdN, its port buffers inputN and
# outputN; a clock tree cell drives a clock net or is a tree dummy load.
set budget [dict create flops 0 scan_flops 0 clock_gates 0 flop_inverters 0 logic 0 tie 0 clock_tree 0 \
  hold_buffers 0 port_buffers 0 repair_buffers 0 taps 0 fill 0 decap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  set drives_clock 0
  set input_from_flop 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
    if {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
          set input_from_flop 1
        }
      }
    }
  }
  set inst_name [$inst getName]
  if {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
    set class taps
  } elseif {[string match FILLER* $name]} {
    set class fill
  } elseif {[string match DECAP* $name]} {
    set class decap
  } elseif {[regexp {^(SDF|DFF)} $name]} {
    set class flops
    if {[string match SDF* $name]} {
      dict incr budget scan_flops
    }
  } elseif {[string match ICG* $name]} {
    set class clock_gates
  } elseif {[string match TIE* $name]} {
    set class tie
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name] && ($drives_clock || [string match clkload* $inst_name])} {
    set class clock_tree
  } elseif {[regexp {^hold[0-9]+$} $inst_name]} {
    set class hold_buffers
  } elseif {[regexp {^(input|output)[0-9]+$} $inst_name]} {
    set class port_buffers
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set class repair_buffers
  } elseif {[string match INV* $name] && $input_from_flop} {
    set class flop_inverters
  } else {
    set class logic
  }
  if {$self_test eq "budget_drop" && $class eq "hold_buffers"} {
    continue
  }
  dict incr budget $class
}
puts "layout_report: budget [join $budget]"

# Where the hold buffers lead: from each hold buffer, walk forward through
# further hold buffers and combinational cells (at most eight cells deep) to
# the timing ends, and class the buffer by the kinds of ends that it reaches:
# one kind, or mixed; logic where the walk stops inside logic
set sink_classes {macro data scan_in scan_enable clock_gate port logic mixed}
set hold_sinks [dict create]
foreach class $sink_classes {
  dict set hold_sinks $class 0
}
set hold_depth 8
proc hold_end_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    return [dict get {D data SI scan_in SE scan_enable} $pin]
  } elseif {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  return ""
}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set classes [dict create]
  set level [list $inst]
  set seen [dict create]
  for {set depth 0} {[llength $level] && $depth < $hold_depth} {incr depth} {
    set next_level {}
    foreach current $level {
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach output [$current getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set net [$output getNet]
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} {
            continue
          }
          set class [hold_end_class $sink]
          if {$class eq ""} {
            lappend next_level [$sink getInst]
          } else {
            dict set classes $class 1
          }
        }
        if {[llength [$net getBTerms]]} {
          dict set classes port 1
        }
      }
    }
    set level $next_level
  }
  if {[llength $level]} {
    dict set classes logic 1
  }
  if {$self_test eq "hold_sinks_drop"} {
    continue
  }
  set ends [dict keys $classes]
  dict incr hold_sinks [expr {[llength $ends] == 1 ? [lindex $ends 0] : "mixed"}]
}
puts "layout_report: hold_sinks [join $hold_sinks]"

# Leakage, once every master in use has its Liberty
set unlinked {}
foreach name [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$name]]} {
    lappend unlinked $name
  }
}
set power [sta::design_power [sta::cmd_scene]]
set microwatts 1e6
puts [format "layout_report: leakage_uw total %.3f sequential %.3f combinational %.3f clock %.3f macro %.3f unlinked %d %s" \
  [expr {[lindex $power 2] * $microwatts}] [expr {[lindex $power 6] * $microwatts}] \
  [expr {[lindex $power 10] * $microwatts}] [expr {[lindex $power 14] * $microwatts}] \
  [expr {[lindex $power 18] * $microwatts}] [llength $unlinked] [lrange $unlinked 0 4]]

# Find a built clock tree by the drivers of the flop clock pins
set flops {}
set buffered 0
set buffered_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set net_name [$net getName]
  if {![dict exists $buffered_nets $net_name]} {
    set driver_is_buffer 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set driver_is_buffer 1
      }
    }
    dict set buffered_nets $net_name $driver_is_buffer
  }
  incr buffered [dict get $buffered_nets $net_name]
}
puts "layout_report: tree buffered_clock_pins $buffered flops [llength $flops]"
if {$buffered * 2 < [llength $flops] || ![info exists ::env(LAYOUT_SDC)]} {
  puts "layout_report: done"
  exit
}

# Time the built tree with the functional constraints, on the extracted
# parasitics of a routed layout where they are given
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
  puts "layout_report: parasitics spef $::env(LAYOUT_SPEF)"
} else {
  estimate_parasitics -placement
  puts "layout_report: parasitics placement"
}

# Walk from the data and scan ports through logic to the registers
set port_pattern {^(tri_|sched_|node_|reg_)}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set scan_pattern {^scan_(in|out)}
set port_registers [dict create]
set group_registers [dict create]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set scan [regexp $scan_pattern $name]
  if {!($scan || [regexp $port_pattern $name]) || [string match *rst_n $name] || $name in $clock_ports} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set pending [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        dict set port_registers [$inst getName] 1
        dict set group_registers $side [$inst getName] 1
      } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
        foreach next [$inst getITerms] {
          if {$input ? [$next isOutputSignal] : [$next isInputSignal]} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
}

# Clock arrival at each port register, late, with the constraints' derates
set arrivals [dict create]
set clock_means [dict create]
foreach name [dict keys $port_registers] {
  set pin [sta::find_pin $name/CLK]
  set clocks [get_property $pin clocks]
  if {$pin eq "NULL" || [llength $clocks] != 1} {
    puts "layout_report: clock_error $name/CLK has [llength $clocks] clocks"
    continue
  }
  dict lappend arrivals [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
}
foreach clock [lsort [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $clock]]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  puts [format "layout_report: clock %s registers %d insertion_ps %.1f %.1f %.1f skew_ps %.1f" $clock \
    [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
  dict set clock_means $clock [expr {$total / [llength $values]}]
}

# The same by port side, with each side's distance from the mean of all the
# clock's port registers
foreach side [lsort [dict keys $group_registers]] {
  set arrivals [dict create]
  foreach name [dict keys [dict get $group_registers $side]] {
    set pin [sta::find_pin $name/CLK]
    set clocks [get_property $pin clocks]
    if {$pin eq "NULL" || [llength $clocks] != 1} {
      puts "layout_report: clock_error $name/CLK has [llength $clocks] clocks"
      continue
    }
    dict lappend arrivals [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
  }
  foreach clock [lsort [dict keys $arrivals]] {
    set values [lsort -real [dict get $arrivals $clock]]
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    set mean [dict get $clock_means $clock]
    puts [format "layout_report: group %s clock %s registers %d insertion_ps %.1f %.1f %.1f skew_ps %.1f\
      from_clock_mean_ps %.1f %.1f" $side $clock [llength $values] [lindex $values 0] \
      [expr {$total / [llength $values]}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
      [expr {[lindex $values 0] - $mean}] [expr {[lindex $values end] - $mean}]]
  }
}

# Clock arrival by group
# Each flop is classed by the first clock gate above its clock pin, walking up
# through buffers and inverters, or as free-running where the walk reaches the
# clock port; the copies of a gate count as the gate, and the macros are a
# group of their own. The core is cut into
# regions of a 4 x 4 grid, and each group's difference is the mean, over its
# registers, of the register's arrival less the mean arrival of the
# free-running registers of the same clock in its region. The slow corner
# gives late arrivals and the fast corner early ones, each with the
# constraints' derates.
set region_columns 4
set region_rows 4
set core [$block getCoreArea]
proc clock_source {iterm} {
  # The gate above a clock pin, or "free" at the port; "" where the walk breaks
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return free
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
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
proc region_of {inst} {
  global core region_columns region_rows
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set column [expr {int(($x - [$core xMin]) * $region_columns / double([$core dx]))}]
  set row [expr {int(($y - [$core yMin]) * $region_rows / double([$core dy]))}]
  set column [expr {min(max($column, 0), $region_columns - 1)}]
  set row [expr {min(max($row, 0), $region_rows - 1)}]
  return $row.$column
}
# Load the outputs of the first core clock gate and of its copies, so that
# its group must run late
if {$self_test eq "gate_load"} {
  set copies {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      regsub {_clone_[0-9]+$} [$inst getName] {} gate
      dict lappend copies $gate $inst
    }
  }
  set gate [lindex [lsort [dict keys $copies]] 0]
  foreach copy [dict get $copies $gate] {
    set_load 60 [get_nets [[[$copy findITerm GCLK] getNet] getName]]
  }
  puts "layout_report: self-test loaded $gate output [[[[lindex [dict get $copies $gate] 0] findITerm GCLK] getNet] getName] with 60 fF"
}
set arrival_property [expr {$corner eq "FF" ? "arrival_min_rise" : "arrival_max_rise"}]
set group_members [dict create]
set copy_members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macros
    set pin_name clk
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set pin_name CLK
    set group [clock_source [$inst findITerm CLK]]
    if {$group eq ""} {
      puts "layout_report: clock_error [$inst getName]/CLK has no gate or port above it"
      continue
    }
  } else {
    continue
  }
  set pin [sta::find_pin [$inst getName]/$pin_name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "layout_report: clock_error [$inst getName]/$pin_name has [llength $clocks] clocks"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set arrival [get_property $pin $arrival_property]
  set region [region_of $inst]
  dict lappend copy_members $clock/$group [list $arrival $region]
  regsub {_clone_[0-9]+$} $group {} group
  dict lappend group_members $clock/$group [list $arrival $region]
}
set free_arrivals [dict create]
foreach key [dict keys $group_members] {
  lassign [split $key /] clock group
  if {$group ne "free"} {
    continue
  }
  foreach member [dict get $group_members $key] {
    lassign $member arrival region
    dict lappend free_arrivals $clock/$region $arrival
  }
}

# Reference of each region: its free-running registers, widened ring by ring
# over the neighbouring regions until at least 16 are found
set minimum_free 16
set free_region_means [dict create]
foreach clock [lsort -unique [lmap key [dict keys $group_members] {lindex [split $key /] 0}]] {
  for {set row 0} {$row < $region_rows} {incr row} {
    for {set column 0} {$column < $region_columns} {incr column} {
      for {set ring 0} {$ring < max($region_rows, $region_columns)} {incr ring} {
        set values {}
        for {set r [expr {$row - $ring}]} {$r <= $row + $ring} {incr r} {
          for {set c [expr {$column - $ring}]} {$c <= $column + $ring} {incr c} {
            if {[dict exists $free_arrivals $clock/$r.$c]} {
              lappend values {*}[dict get $free_arrivals $clock/$r.$c]
            }
          }
        }
        if {[llength $values] >= $minimum_free} {
          dict set free_region_means $clock/$row.$column [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
          break
        }
      }
    }
  }
}
foreach clock [lsort -unique [lmap key [dict keys $group_members] {lindex [split $key /] 0}]] {
  set all {}
  foreach key [dict keys $group_members] {
    if {[lindex [split $key /] 0] eq $clock && [lindex [split $key /] 1] ne "macros"} {
      lappend all {*}[lmap member [dict get $group_members $key] {lindex $member 0}]
    }
  }
  set all [lsort -real $all]
  puts [format "layout_report: clock_registers %s %s registers %d mean_ps %.1f spread_ps %.1f" $corner $clock \
    [llength $all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [expr {[lindex $all end] - [lindex $all 0]}]]
}
foreach key [lsort [dict keys $group_members]] {
  lassign [split $key /] clock group
  set members [dict get $group_members $key]
  set values [lsort -real [lmap member $members {lindex $member 0}]]
  set differences {}
  set missing 0
  foreach member $members {
    lassign $member arrival region
    if {[dict exists $free_region_means $clock/$region]} {
      lappend differences [expr {$arrival - [dict get $free_region_means $clock/$region]}]
    } else {
      incr missing
    }
  }
  if {$missing} {
    puts "layout_report: clock_error $key has $missing registers in regions without free-running registers"
    continue
  }
  puts [format "layout_report: clock_group %s %s %s registers %d mean_ps %.1f spread_ps %.1f from_free_ps %.1f" \
    $corner $clock $group [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [expr {[lindex $values end] - [lindex $values 0]}] \
    [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]]
}

# The worst copy of each gate, as the same offset over the copy's registers
set worst_copies [dict create]
set copy_counts [dict create]
foreach key [dict keys $copy_members] {
  lassign [split $key /] clock copy
  if {$copy in {free macros}} {
    continue
  }
  set differences [lmap member [dict get $copy_members $key] {
    lassign $member arrival region
    expr {$arrival - [dict get $free_region_means $clock/$region]}
  }]
  set offset [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
  regsub {_clone_[0-9]+$} $copy {} gate
  if {![dict exists $worst_copies $clock/$gate] || abs($offset) > abs([lindex [dict get $worst_copies $clock/$gate] 1])} {
    dict set worst_copies $clock/$gate [list $copy $offset]
  }
  dict incr copy_counts $clock/$gate
}
foreach key [lsort [dict keys $worst_copies]] {
  lassign [split $key /] clock gate
  lassign [dict get $worst_copies $key] copy offset
  puts [format "layout_report: clock_copy %s %s %s copies %d worst %s from_free_ps %.1f" $corner $clock $gate \
    [dict get $copy_counts $key] $copy $offset]
}

puts "layout_report: done"
