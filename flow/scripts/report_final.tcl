# Final timing at both corners

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the functional constraints on the built tree
set ::clock_tree_built 1
source $::env(URSON_SDC_FILE)

# Read the extracted parasitics at each corner
# The final report reads them once for all corners, which leaves the fast
# corner a few ps off.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

# Summarize slack by corner
puts "\n==== Slack after routing, extracted parasitics, functional mode"
foreach scene {slow fast} {
  set corner [sta::find_scene $scene]
  foreach side {max min} check {setup hold} {
    puts [format "%-4s %-5s worst %8.1f ps, total negative %10.1f ps" $scene $check \
      [expr {[sta::worst_slack_scene $corner $side] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e12}]]
  }
}

# Report the worst paths and the tree
foreach scene {slow fast} {
  puts "\n==== $scene"
  report_checks -path_delay max -scenes $scene -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -scenes $scene -fields {slew capacitance fanout} -digits 1
  report_clock_skew -setup -scenes $scene
  report_clock_skew -hold -scenes $scene
}
puts "Violating setup endpoints: [sta::endpoint_violation_count max]"
puts "Violating hold endpoints: [sta::endpoint_violation_count min]"
