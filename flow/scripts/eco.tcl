# Timing ECO and leakage recovery

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(URSON_ECO_INPUT)
set block [ord::get_db_block]
set pass $::env(URSON_ECO_PASS)
set margin $::env(URSON_ECO_MARGIN)

# Read the functional mode as sign-off times it
# One corner is loaded in each pass, because with both loaded the port
# budgets and the fast corner's hold read up to 18 ps worse than sign-off's.
set ::clock_tree_built 1
source $::env(URSON_SDC_FILE)
set_case_analysis 0 [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

# Read the parasitics that the finish stage extracted from the same wires
# Extracting here would reorder the routed wires in the database that this
# stage writes: in route-5 that cut 815,726 M2 segments of the DEF to 70,723
# and gave 29,810 V1 enclosure errors in the GDS. The wires do not change in
# this stage, so the finish stage's parasitics stay true.
read_spef $::env(URSON_ECO_SPEF)

# Worst slack from the worst path of each group
# The cached worst slack of sta::worst_slack_cmd is not updated after
# swapMaster, and read -688 ps while every path met timing.
proc worst_slack {side} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

proc slack_summary {title} {
  puts [format "==== %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), slew %d, capacitance %d" $title \
    [worst_slack max] [sta::endpoint_violation_count max] \
    [worst_slack min] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc worst_output_slack {inst} {
  set worst 1e9
  foreach pin [output_pins $inst] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

proc worst_output_slew {inst} {
  set worst 0.0
  foreach pin [output_pins $inst] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Record the nets and cells before any change
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

slack_summary "$pass pass, before"

# Every change is a swap between Vt flavors of one cell, which have the same
# outline and pins, so the routing stays as it is. Route-5 tried a hold buffer
# with incremental routing: detailed_route on the routed database reported
# 1.1 million violations and crashed, so this stage adds and moves no cell.
proc flavor_master {master flavor} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavor]
}

proc faster_master {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    return NULL
  }
  set next [dict get {R L L SL SL {}} $flavor]
  if {$next eq ""} {
    return NULL
  }
  return [flavor_master $master $next]
}

# Repair hold by clocking the endpoint earlier
# Each macro has a clock buffer of its own, hung on the register tree after
# the tree is built, so a faster flavor of that buffer moves only the macro's
# clock: about 9 ps at FF from RVT to LVT. A register's clock comes from the
# leaf buffer of its cluster (at most 32 registers), which moves only that
# cluster. A late cluster copy of a gate left a scan-input hold miss at SS in
# route-13.
if {$pass eq "hold"} {
  set rounds 0
  while {[worst_slack min] < $margin && $rounds < 20} {
    incr rounds
    set path_end [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    # An end at an output port belongs to no instance of the block
    set inst NULL
    set cells [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {[llength $cells] == 1} {
      set inst [sta::sta_to_db_inst $cells]
    }
    if {$inst eq "NULL"} {
      puts [format "Hold: %.1f ps at %s, a port, left for sign-off" $slack $endpoint]
      break
    }
    if {[[$inst getMaster] isBlock]} {
      set clock_pin [$inst findITerm clk]
    } else {
      set clock_pin [$inst findITerm CLK]
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      puts [format "Hold: %.1f ps at %s, no clock pin found, left for sign-off" $slack $endpoint]
      break
    }
    set clock_net [$clock_pin getNet]
    set buffer NULL
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set sinks [expr {[llength [$clock_net getITerms]] - 1}]
    if {$buffer eq "NULL" || $sinks > ([[$inst getMaster] isBlock] ? 1 : 32)} {
      puts [format "Hold: %.1f ps at %s, whose clock buffer is shared, left for sign-off" $slack $endpoint]
      break
    }
    set faster [faster_master [$buffer getMaster]]
    if {$faster eq "NULL"} {
      puts [format "Hold: %.1f ps at %s, clock buffer %s already the fastest flavor, left for sign-off" \
        $slack $endpoint [$buffer getName]]
      break
    }
    puts [format "Hold: %.1f ps at %s, clock buffer %s %s to %s" $slack $endpoint [$buffer getName] \
      [[$buffer getMaster] getName] [$faster getName]]
    $buffer swapMaster $faster
  }
  slack_summary "after hold repair"
}

# Repair setup at the slow corner by faster flavors on the worst path
# Each cell of the worst path, clock cells aside, goes one flavor faster while
# that raises the worst slack; a swap that does not is undone.
if {$pass eq "setup"} {
  set rounds 0
  set swapped 0
  while {[worst_slack max] < $margin && $rounds < 50} {
    incr rounds
    set before [worst_slack max]
    set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set improved 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked} {
        continue
      }
      set faster [faster_master [$inst getMaster]]
      if {$faster eq "NULL"} {
        continue
      }
      set original [$inst getMaster]
      $inst swapMaster $faster
      if {[worst_slack max] > $before} {
        set improved 1
        incr swapped
        break
      }
      $inst swapMaster $original
    }
    if {!$improved} {
      break
    }
  }
  puts "Setup: $swapped cells one flavor faster in $rounds rounds"
  slack_summary "after setup repair"
}

# Swap low-Vt cells to RVT where slack allows
# Each candidate is swapped from the largest slack down and swapped back
# when the worst path through it then falls under the margin. Clock tree
# cells keep their flavor, since a slower clock buffer moves skew.
if {$pass eq "setup"} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base flavor]} {
      continue
    }
    set regular [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    if {$regular eq "NULL"} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set slack [worst_output_slack $inst]
    if {$slack < $margin + 5.0} {
      continue
    }
    lappend candidates [list $slack $inst $regular]
  }

  set floor [expr {min($margin, [worst_slack max])}]
  set slew_limit [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
  set swaps [dict create]
  set kept 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst regular
    set original [$inst getMaster]
    set slew [worst_output_slew $inst]
    $inst swapMaster $regular
    if {[worst_output_slack $inst] < $margin || [worst_output_slew $inst] > max($slew, $slew_limit)} {
      $inst swapMaster $original
      incr kept
    } else {
      dict set swaps [$inst getName] $original
    }
  }
  puts "Vt recovery: [llength $candidates] candidates, [dict size $swaps] swapped to RVT, $kept kept"

  # Swap back the cells on and beside the worst path while it is under the margin
  # A swapped cell slows its own stage and, by its input capacitance, the stage
  # that drives it, so every swapped cell on a net of the path goes back.
  set rounds 0
  while {[worst_slack max] < $floor && $rounds < 200} {
    set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set undone 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[catch {get_nets -quiet -of_objects $pin} net] || $net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net] {
        set name [get_full_name [get_cells -of_objects $load]]
        if {[dict exists $swaps $name]} {
          [$block findInst $name] swapMaster [dict get $swaps $name]
          dict unset swaps $name
          incr undone
        }
      }
    }
    if {$undone == 0} {
      break
    }
    incr rounds
  }
  puts "Vt recovery: [dict size $swaps] cells left on RVT after $rounds rounds of swapping back"

  # The same swaps by class: fill and decap cells have no signal pin, so no
  # slack holds them, and they go to RVT with the logic around them
  set classes [dict create logic 0 decap 0 fill 0 tap 0]
  dict for {name original} $swaps {
    set master [[$block findInst $name] getMaster]
    set class logic
    foreach {prefix kind} {DECAP decap FILL fill TAP tap} {
      if {[string match ${prefix}* [$master getName]]} {
        set class $kind
      }
    }
    dict incr classes $class
  }
  puts "Vt recovery by class: logic [dict get $classes logic], decap [dict get $classes decap],\
    fill [dict get $classes fill], tap [dict get $classes tap]"
  slack_summary "after Vt recovery"
}

# Hold the layout to what it was: same cells, outlines, places and nets
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    puts "ECO: new cell $name"
    incr changed
  } elseif {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster [dict get $masters $name]] getWidth]} {
    puts "ECO: $name changed its outline"
    incr changed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    puts "ECO: net $name changed"
    incr changed
  }
}
if {$changed > 0} {
  error "the ECO changed $changed cells or nets, which the routed database cannot take"
}
if {![design_is_routed]} {
  error "nets left unrouted after the ECO"
}
puts "ECO: [llength [$block getInsts]] cells, no cell or net added, moved or resized"

write_db $::env(URSON_ECO_OUTPUT)
