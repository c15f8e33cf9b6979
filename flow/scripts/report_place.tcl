# Placement report and checks

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Record every path exception as the constraints set it
set ::exceptions {}
proc record_exception {command operation} {
  lappend ::exceptions $command
}
foreach command {set_max_delay set_false_path set_multicycle_path} {
  trace add execution $command enter record_exception
}

# Read the constraints as written, keeping any warning
utl::redirectStringBegin
read_sdc $::env(URSON_SDC_FILE)
set sdc_log [utl::redirectStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "constraints: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Check that each exception matches a path
foreach exception $::exceptions {
  set arguments [lrange $exception 1 end]
  set query {}
  set described {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    if {[lindex $arguments $i] in {-from -to -through}} {
      set objects [lindex $arguments [expr {$i + 1}]]
      lappend query [lindex $arguments $i] $objects
      if {[llength $objects]} {
        lappend described [lindex $arguments $i] "[get_full_name [lindex $objects 0]] and [expr {[llength $objects] - 1}] more"
      } else {
        lappend described [lindex $arguments $i] "nothing"
      }
      incr i
    }
  }
  if {"nothing" in $described || ![llength [find_timing_paths -path_delay max {*}$query -group_path_count 1]]} {
    lappend failures "constraints: [lindex $exception 0] $described matches no path"
  }
}

# Check the timing setup
utl::redirectStringBegin
check_setup -verbose
set setup_log [string trim [utl::redirectStringEnd]]
if {$setup_log ne ""} {
  puts $setup_log
  lappend failures "check_setup: [lindex [split $setup_log "\n"] 0]"
}

# Timing at the slow corner
puts "\n==== Setup at SS, global placement, ideal clocks"
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format short
report_tns -max
report_wns -max
report_worst_slack -max
puts "Violating setup endpoints: [sta::endpoint_violation_count max]"
puts "\n==== Hold, before the clock tree"
report_worst_slack -min

# Count the placed cells
set counts [dict create cells 0 flops 0 plain_flops 0 clock_gates 0 buffers 0 taps 0 macros 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* $name]} { dict incr counts flops }
    if {[string match DFF* $name]} { dict incr counts plain_flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    if {[regexp {^(BUF|INV)} $name]} { dict incr counts buffers }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts "\n==== Placed cells"
puts [format "Standard cells %d (scan flops %d, clock gates %d, buffers and inverters %d), taps %d, macros %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts buffers] \
  [dict get $counts taps] [dict get $counts macros]]
puts [format "Cell area %.1f um2, tap area %.1f um2, macro area %.1f um2, core %.1f um2" \
  $cell_area $tap_area $macro_area $core_area]
puts [format "Utilization %.2f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
if {[dict get $counts plain_flops]} {
  lappend failures "scan: [dict get $counts plain_flops] flops were not replaced by scan flops"
}

# Legalize in memory, so that cells sit on their rails, and check the placement
if {[catch {detailed_placement} message]} {
  lappend failures "placement: legalization failed: $message"
} elseif {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Check every supply pin
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  lappend failures "supply: [llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 4]"
}

# Check the grid from the pins down
source [file join [file dirname [info script]] layer_rc.tcl]
suppress_message PSM 38
suppress_message PSM 39
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_3_grid_$net.rpt} message]} {
    lappend failures "supply: $net grid: $message, see $::env(REPORTS_DIR)/3_3_grid_$net.rpt"
  }
}

# Check the macros: inside the core, on the row grid, apart
set site [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getSite]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macros: $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend failures "macros: $name is off the placement grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macros: $name is not fixed"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macros: $name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] &&
        [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
      lappend failures "macros: $name lies in a placement blockage"
    }
  }
}

puts "\n==== Checks"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 910 "[llength $failures] placement checks failed"
}
puts "All placement checks passed"
