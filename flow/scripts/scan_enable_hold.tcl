# Scan enable hold at the root of its tree
#
# Runs after the clock tree, in a session of its own with one corner, on the
# shift mode's constraints with scan_en free, as sign-off times it. Pass
# hold (fast corner): the change of scan_en must reach every SE pin and clock
# gate test pin after the capture clock's late arrival plus the hold time. The
# clocks of gated subtrees arrive up to about 60 ps after the mean clock
# arrival that the port budget counts from, so the tree's own delay may not
# cover the hold time. Where it doesn't, buffers are added to the trunk right
# after the port buffer, which delays every sink alike at the one place where
# that is cheapest, instead of a hold buffer at each leaf. Setup has most of
# the 5 ns shift period to spare. Pass report (slow corner): the setup of the
# same paths, for the record; it changes nothing.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(URSON_SE_INPUT)
set block [ord::get_db_block]
set pass $::env(URSON_SE_PASS)

# The shift mode with the clocks propagated through the built tree, and wire
# estimates as the clock tree step made them
set ::clock_tree_built 1
source $::env(URSON_SHIFT_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The tree that scan_enable_tree.tcl built, found from the port
proc tree_levels {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_en] getNet]
  set levels {}
  set sinks 0
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    set buffers 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          lappend next [[$inst findITerm Y] getNet]
        } else {
          incr sinks
        }
      }
    }
    if {$buffers} {
      lappend levels $buffers
    }
    set nets $next
  }
  return [list $levels $sinks]
}

proc report_tree {title} {
  lassign [tree_levels] levels sinks
  puts [format "%s: %d sinks, %d buffer levels from the port (%s), %d buffers" $title $sinks \
    [llength $levels] [join $levels /] [tcl::mathop::+ {*}$levels]]
}

# Worst slack of the paths from scan_en, and the number of ends that miss
proc scan_enable_slack {side} {
  set worst 1e9
  foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay $side -sort_by_slack \
                      -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Insert a buffer right after the port buffer: it takes over the port
# buffer's loads, so the whole tree is delayed by one stage
proc lengthen_trunk {index} {
  set block [ord::get_db_block]
  set root [$block findInst scan_enable_root]
  set master [[ord::get_db] findMaster $::env(URSON_SE_DELAY_CELL)]
  set root_net [[$root findITerm Y] getNet]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set name "scan_enable_delay_$index"
  set buffer [odb::dbInst_create $block $master $name]
  set location [$root getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
}

if {[$block findInst scan_enable_root] eq "NULL"} {
  utl::error FLW 950 "Scan enable hold: no port buffer scan_enable_root; the tree was not built"
}
report_tree "Scan enable tree"

if {$pass eq "hold"} {
  set margin $::env(URSON_SE_HOLD_MARGIN)
  set worst [scan_enable_slack min]
  puts [format "Scan enable hold at FF in shift: worst %.1f ps, margin %.1f ps" $worst $margin]
  report_checks -from [get_ports scan_en] -path_delay min -digits 1 -fields {slew capacitance fanout}

  # Add trunk buffers until the worst hold slack has its margin; each round
  # sizes the next step from the delay that the buffers so far gave
  set added 0
  set per_buffer 8.0
  set start $worst
  # The tree's own delay covers all but some tens of picoseconds once the
  # clock tree is built, so more than 32 trunk buffers means the clocks or
  # the tree are not what this step expects (an unbuilt clock net gives a
  # hold miss of nanoseconds): stop rather than add a delay line.
  set most 32
  for {set round 0} {$round < 8 && $worst < $margin} {incr round} {
    set count [expr {max(1, int(ceil(($margin - $worst) / $per_buffer)))}]
    if {$added + $count > $most} {
      utl::error FLW 953 [format "Scan enable hold at FF: %.1f ps would need %d trunk buffers, more than %d" \
        $worst [expr {$added + $count}] $most]
    }
    for {set i 0} {$i < $count} {incr i} {
      lengthen_trunk $added
      incr added
    }
    estimate_parasitics -placement
    set worst [scan_enable_slack min]
    set per_buffer [expr {max(2.0, ($worst - $start) / $added)}]
    puts [format "Round %d: %d trunk buffers, worst hold %.1f ps" $round $added $worst]
  }
  if {$worst < $margin} {
    utl::error FLW 951 [format "Scan enable hold at FF: %.1f ps after %d trunk buffers, short of %.1f ps" \
      $worst $added $margin]
  }
  if {$added} {
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
  }
  puts [format "Scan enable hold at FF in shift: %d trunk buffers of %s added, worst %.1f ps" \
    $added $::env(URSON_SE_DELAY_CELL) [scan_enable_slack min]]
  report_tree "Scan enable tree after the trunk"
  report_checks -from [get_ports scan_en] -path_delay min -digits 1 -fields {slew capacitance fanout}
  report_checks -from [get_ports scan_en] -path_delay min -digits 1 -group_path_count 5 -format end
  orfs_write_db $::env(URSON_SE_OUTPUT)
} elseif {$pass eq "report"} {
  puts [format "Scan enable setup at SS in shift: worst %.1f ps" [scan_enable_slack max]]
  report_checks -from [get_ports scan_en] -path_delay max -digits 1 -fields {slew capacitance fanout}
  report_checks -from [get_ports scan_en] -path_delay max -digits 1 -group_path_count 5 -format end
} else {
  utl::error FLW 952 "Scan enable hold: unknown pass $pass"
}
