# Routed ECO that adds a cell: one hold buffer on the routed layout
#
# The buffer goes in front of the endpoint with the least hold slack at FF.
# Fill and decap cells give up the sites it needs, only the two nets that the
# buffer splits are routed again, and every other cell and wire must come out
# as it went in. The stage stops with an error when any of that fails.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(URSON_ECO_INPUT)
set block [ord::get_db_block]
set buffer_cell $::env(URSON_ECO_BUFFER)

# Functional mode at the fast corner, with the finish stage's parasitics
# The wires are those that the finish stage extracted; no extraction runs in
# this session, since it reorders the routed wires (route-5, ECO attempt 3).
set ::clock_tree_built 1
source $::env(URSON_SDC_FILE)
set_case_analysis 0 [get_ports scan_en]
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
read_spef $::env(URSON_ECO_SPEF)

proc is_fill {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match {FILLER*} $name] || [string match {DECAP*} $name]}]
}

# What must not change: the place and cell of every cell that is not fill,
# and the routed length of every net
set places [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}
set lengths [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set lengths [$net getName] [wire_length $net]
  }
}
puts "ECO insert: [dict size $places] cells and [dict size $lengths] routed nets recorded"

# The endpoint with the least hold slack
set path_end [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
set endpoint [get_property $path_end endpoint]
set endpoint_name [get_full_name $endpoint]
set hold_before [get_property $path_end slack]
set driver_net [sta::sta_to_db_net [get_nets -of_objects $endpoint]]
puts [format "ECO insert: least hold slack %.1f ps at %s, net %s" $hold_before $endpoint_name [$driver_net getName]]
report_checks -path_delay min -fields {slew cap fanout} -digits 1 -to $endpoint

# Sites for the buffer: the run of fill and decap cells, in the endpoint's
# row or a row near it, that is wide enough and nearest to the pin
set endpoint_iterm [sta::sta_to_db_pin $endpoint]
if {$endpoint_iterm eq "NULL" || $endpoint_iterm eq ""} {
  error "ECO insert: endpoint $endpoint_name is not a cell pin"
}
lassign [$endpoint_iterm getAvgXY] found pin_x pin_y
if {!$found} {
  error "ECO insert: endpoint $endpoint_name has no pin shape"
}
set master [[ord::get_db] findMaster $buffer_cell]
if {$master eq "NULL"} {
  error "ECO insert: no cell $buffer_cell"
}
set width [$master getWidth]

set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set window [expr {20 * $row_height}]
set by_row [dict create]
foreach inst [$block getInsts] {
  set ibox [$inst getBBox]
  if {abs([$ibox yMin] - $pin_y) <= $window} {
    dict lappend by_row [$ibox yMin] [list [$ibox xMin] [$ibox xMax] $inst]
  }
}
set best {}
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {abs($row_y - $pin_y) > $window || ![dict exists $by_row $row_y]} {
    continue
  }
  # Runs of abutting fill cells, left to right
  set runs {}
  set run {}
  set run_end {}
  foreach cell [lsort -integer -index 0 [dict get $by_row $row_y]] {
    lassign $cell x0 x1 inst
    if {![is_fill $inst]} {
      lappend runs $run
      set run {}
      continue
    }
    if {$run ne {} && $x0 != $run_end} {
      lappend runs $run
      set run {}
    }
    lappend run $cell
    set run_end $x1
  }
  lappend runs $run
  # Each start in a run, with as many cells as the buffer's width needs
  foreach run $runs {
    set count [llength $run]
    for {set i 0} {$i < $count} {incr i} {
      set x0 [lindex $run $i 0]
      for {set j $i} {$j < $count && [lindex $run $j 1] - $x0 < $width} {incr j} {}
      if {$j == $count} {
        break
      }
      set cost [expr {abs($x0 + $width / 2 - $pin_x) + abs($row_y - $pin_y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set cells {}
        foreach cell [lrange $run $i $j] {
          lappend cells [lindex $cell 2]
        }
        set best [list $cost $row $x0 $cells]
      }
    }
  }
}
if {$best eq {}} {
  error "ECO insert: no run of fill cells $width wide within 20 rows of $endpoint_name"
}
lassign $best cost row site_x run
set row_y [[$row getBBox] yMin]
puts [format "ECO insert: %d fill cells give way at (%.3f, %.3f) um, %.3f um from the pin" [llength $run] \
  [expr {$site_x / 1000.0}] [expr {$row_y / 1000.0}] [expr {$cost / 1000.0}]]

# Insert the buffer and route the two nets again
global_route -start_incremental
foreach inst $run {
  odb::dbInst_destroy $inst
}
set result [insert_buffer -buffer_cell $buffer_cell -load_pins $endpoint \
  -buffer_name eco_hold_buffer_0 -net_name eco_hold_net_0]
# The buffer is the new driver of the endpoint's net
set buffer NULL
set new_net [$endpoint_iterm getNet]
foreach iterm [$new_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $buffer_cell} {
  error "ECO insert: insert_buffer ($result) left no $buffer_cell driving $endpoint_name"
}
set buffer_name [$buffer getName]
set new_net_name [$new_net getName]
puts "ECO insert: buffer $buffer_name ($buffer_cell) drives net $new_net_name"
$buffer setOrient [$row getOrient]
$buffer setLocation $site_x $row_y
$buffer setPlacementStatus PLACED
check_placement -verbose
global_route -end_incremental

set drt_args [list -or_seed $::env(OR_SEED) -output_drc $::env(URSON_ECO_OUTPUT).drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# Detailed routing can stop with DRT-1231, a pin without an access point, on
# a net that the ECO did not touch, since that net's own wires cover the pin.
# The wires of each such net are taken up, its guides kept, and routing runs
# again; those nets are then routed again too, and reported.
set log_file $::env(LOG_DIR)/$::env(URSON_ECO_LOG).log
set cleared {}
for {set attempt 1} {1} {incr attempt} {
  set log_start [file size $log_file]
  if {![catch {detailed_route {*}$drt_args} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt >= 4} {
    error "ECO insert: detailed routing failed at attempt $attempt: $message"
  }
  set stream [open $log_file r]
  seek $stream $log_start
  set text [read $stream]
  close $stream
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    error "ECO insert: DRT-1231 at attempt $attempt, but the log names no pin"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO insert: DRT-1231 names pin $pin, which the database does not have"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend cleared [$net getName]
    puts "ECO insert: DRT-1231 at $pin, wires of net [$net getName] taken up, routing again"
  }
}

# Fill the sites left beside the buffer
filler_placement $::env(FILL_CELLS)
check_placement -verbose
if {![design_is_routed]} {
  error "ECO insert: nets left unrouted"
}

# Everything but the buffer, fill, the two split nets and the nets taken up
# after DRT-1231 is as it was
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst] || $name eq $buffer_name} {
    continue
  }
  if {![dict exists $places $name]} {
    puts "ECO insert: new cell $name"
    incr changed
  } elseif {[dict get $places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "ECO insert: $name moved or changed from [dict get $places $name]"
    incr changed
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $lengths $name] || [dict get $lengths $name] != [wire_length $net]} {
    lappend rerouted $name
  }
}
puts "ECO insert: nets routed again: [llength $rerouted] ([join [lrange $rerouted 0 9] {, }])"
foreach name $rerouted {
  if {$name ne [$driver_net getName] && $name ne $new_net_name && $name ni $cleared} {
    incr changed
  }
}
if {[llength $cleared]} {
  puts "ECO insert: nets taken up after DRT-1231 and routed again: [join $cleared {, }]"
}
if {$changed > 0} {
  error "ECO insert: $changed cells or nets changed beyond the buffer and its two nets"
}

# Hold at the endpoint; the two new wires have no parasitics in this
# session, so sign-off's figure is the one that counts
report_checks -path_delay min -fields {slew cap fanout} -digits 1 -to $endpoint
puts [format "ECO insert: hold at %s %.1f ps before, %.1f ps after (new wires without parasitics)" $endpoint_name \
  $hold_before [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]]

write_db $::env(URSON_ECO_OUTPUT)
