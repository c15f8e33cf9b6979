# Timing report of one corner and mode

set corner $::env(URSON_VIEWS_CORNER)
set mode $::env(URSON_VIEWS_MODE)
set side $::env(URSON_VIEWS_PATHS)
set check [dict get {max setup min hold} $side]

# Mend the clock gates' falling arc in copies of the Liberty
# The kit puts the condition "ENA + !ENA * SE" on the falling arc from CLK to
# GCLK. Where ENA or SE is held at 1 the condition is true, and the timer then
# disables the unconditional rising arc, which leaves every gated register
# without a clock edge. The condition is removed in a copy, as the sign-off
# command does.
set mended_folder $::env(URSON_VIEWS_SCRATCH)
file mkdir $mended_folder
set libraries {}
foreach library $::env(URSON_VIEWS_LIBS) {
  if {[file extension $library] eq ".lib"} {
    set stream [open $library]
    set text [read $stream]
    close $stream
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count > 0} {
      set library [file join $mended_folder [file tail $library]]
      set stream [open $library w]
      puts -nonewline $stream $text
      close $stream
      puts "views: $count clock-gate arcs mended in $library"
    }
  }
  lappend libraries $library
}

# Load only this corner
suppress_message STA 1212
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(URSON_VIEWS_ODB)

# Read the parasitics, the constraints on the built tree, then the parasitics again
# The mean clock arrival is measured on the extracted wires, and the output
# loads that the SDC sets are timed right only once the SPEF is read again.
set spef $::env(URSON_VIEWS_SPEF)
read_spef -corner $corner $spef
set ::clock_tree_built 1
source $::env(URSON_VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

# Write the header and the clocks
set report [open $::env(URSON_VIEWS_OUTPUT) w]
puts $report "Timing report of $::env(URSON_VIEWS_CELL)"
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "check $check"
puts $report "paths $side"
puts $report "database $::env(URSON_VIEWS_ODB)"
puts $report "parasitics $spef"
puts $report "constraints $::env(URSON_VIEWS_SDC)"
sta::redirect_string_begin
report_clock_properties
puts $report "\nClocks\n[string trimright [sta::redirect_string_end]]"

# Summarize slack by path group
puts $report "\nSummary (ps)"
puts $report [format "%-14s %10s %16s %20s" group worst "total negative" "violating endpoints"]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} {
    puts $report [format "%-14s %10s %16s %20s" $group none none 0]
    continue
  }

  # Take the slack now, because the next search frees these paths
  set worst [[lindex $worst 0] slack]
  set total 0.0
  set violating 0
  foreach path_end [find_timing_paths -path_delay $side -path_group [list $group] -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end slack] < 0} {
      set total [expr {$total + [$path_end slack]}]
      incr violating
    }
  }
  puts $report [format "%-14s %10.1f %16.1f %20d" $group [expr {$worst * 1e12}] \
    [expr {$total * 1e12}] $violating]
}
puts $report [format "%-14s %10.1f %16.1f %20d" all [expr {[sta::worst_slack_cmd $side] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd $side] * 1e12}] [sta::endpoint_violation_count $side]]

# Check the constraints
sta::redirect_string_begin
check_setup
set warnings [string trim [sta::redirect_string_end]]
puts $report "\nConstraint check\n[expr {$warnings eq {} ? {clean} : $warnings}]"

# Record the annotation
sta::redirect_string_begin
report_parasitic_annotation
puts $report "\nParasitics\n[string trim [sta::redirect_string_end]]"

# Report the worst paths of each group
puts $report "\nPaths"
close $report
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance input_pin} \
  -digits 1 >> $::env(URSON_VIEWS_OUTPUT)
set report [open $::env(URSON_VIEWS_OUTPUT) a]
puts $report "End of report"
close $report
puts "Wrote $::env(URSON_VIEWS_OUTPUT)"
