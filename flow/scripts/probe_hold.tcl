# Hold buffer probe: the clock skew of the paths that hold repair buffered

set corner $::env(URSON_VIEWS_CORNER)

# Load only this corner
suppress_message STA 1212
define_corners $corner
foreach library $::env(URSON_VIEWS_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(URSON_VIEWS_ODB)
# Extracted parasitics where given, else the placement estimate (needs PLATFORM_DIR)
if {[info exists ::env(URSON_VIEWS_SPEF)] && $::env(URSON_VIEWS_SPEF) ne ""} {
  read_spef -corner $corner $::env(URSON_VIEWS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(URSON_VIEWS_SDC)
set_propagated_clock [all_clocks]

# The worst hold path to each end; a path is buffered where its data pins
# pass through a hold buffer (holdN). For the buffered ones, by kind of end:
# the end's hold time, and the capture clock's late arrival with the hold
# uncertainty and less the pessimism removal (the required time less the hold
# time) minus the launch clock's early arrival at the start.
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set bins {-1e9 -20 0 10 20 40 80 1e9}
set kinds {macro data scan_in other}
foreach kind $kinds {
  dict set ends_by $kind 0
  dict set buffered_by $kind 0
  dict set hold_time_by $kind 0.0
  dict set from_port $kind 0
  for {set i 0} {$i < [llength $bins] - 1} {incr i} {
    dict set histogram $kind,$i 0
  }
}
set buffered_ends {}
foreach path_end $ends {
  set end_name [get_full_name [$path_end pin]]
  set kind other
  if {[regexp {/(D|SI)$} $end_name -> pin_name]} {
    set cell [get_property [get_cells [file dirname $end_name]] ref_name]
    if {[regexp {^(SDF|DFF)} $cell]} {
      set kind [expr {$pin_name eq "D" ? "data" : "scan_in"}]
    }
  }
  set end_cell [get_cells -quiet [file dirname $end_name]]
  if {$end_cell ne "" && [string match fakeram* [get_property $end_cell ref_name]]} {
    set kind macro
  }
  dict incr ends_by $kind
  set buffered 0
  set pins [[$path_end path] pins]
  foreach pin $pins {
    if {[regexp {^hold[0-9]+/[^/]+$} [get_full_name $pin]]} {
      set buffered 1
      break
    }
  }
  if {!$buffered} {
    continue
  }
  dict incr buffered_by $kind
  dict set hold_time_by $kind [expr {[dict get $hold_time_by $kind] + [$path_end margin] * 1e12}]
  # The path's pins run from the end back to the clock port: the start is
  # the first clock pin of a register or macro on the way back, or a port
  set start [get_full_name [lindex $pins end]]
  foreach pin [lrange $pins 1 end] {
    if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
      set start [get_full_name $pin]
      break
    }
  }
  lappend buffered_ends [list $kind $start \
    [expr {([$path_end data_required_time] - [$path_end margin]) * 1e12}]]
}

# The launch clock's early arrival at each start, read once the path ends
# are no longer in use (reading arrivals can free them)
foreach entry $buffered_ends {
  lassign $entry kind start capture
  if {[string first / $start] < 0} {
    dict incr from_port $kind
    continue
  }
  set launch [get_property [get_pins $start] arrival_min_rise]
  set skew [expr {$capture - $launch}]
  for {set i 0} {$i < [llength $bins] - 1} {incr i} {
    if {$skew >= [lindex $bins $i] && $skew < [lindex $bins [expr {$i + 1}]]} {
      dict incr histogram $kind,$i
    }
  }
}

set out [open $::env(URSON_VIEWS_OUTPUT) w]
puts $out "hold probe at $corner, [llength $ends] ends with a hold check"
puts $out "buffered: ends whose worst hold path passes through a hold buffer"
puts $out "separation: capture clock (late, with hold uncertainty, less pessimism removal) minus launch clock (early), ps"
puts $out "kind      ends  buffered  mean hold time (ps)  from a port  buffered ends from a register or macro by separation:\
  <-20 -20..0 0..10 10..20 20..40 40..80 >=80"
foreach kind $kinds {
  set buffered [dict get $buffered_by $kind]
  set line [format "%-8s %6d  %8d  %19.1f  %11d " $kind [dict get $ends_by $kind] $buffered \
    [expr {$buffered ? [dict get $hold_time_by $kind] / $buffered : 0.0}] [dict get $from_port $kind]]
  for {set i 0} {$i < [llength $bins] - 1} {incr i} {
    append line [format " %6d" [dict get $histogram $kind,$i]]
  }
  puts $out $line
}
close $out
puts "Wrote $::env(URSON_VIEWS_OUTPUT)"
