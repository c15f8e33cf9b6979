# Scan enable timing probe

set corner $::env(URSON_VIEWS_CORNER)

# Load only this corner
suppress_message STA 1212
define_corners $corner
foreach library $::env(URSON_VIEWS_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(URSON_VIEWS_ODB)
read_spef -corner $corner $::env(URSON_VIEWS_SPEF)

# Read the shift constraints, then free scan_en
# Both modes hold scan_en constant, so sign-off times no path from it. Taking
# its case analysis off times its change against the shift clocks with the
# scan port budget of the shift SDC.
set ::clock_tree_built 1
source $::env(URSON_VIEWS_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Report the worst ends and the longest path
set report $::env(URSON_VIEWS_OUTPUT)
report_checks -from [get_ports scan_en] -path_delay max -digits 1 -group_path_count 3 -format end > $report
report_checks -from [get_ports scan_en] -path_delay min -digits 1 -group_path_count 3 -format end >> $report
report_checks -from [get_ports scan_en] -path_delay max -digits 1 >> $report
puts "Wrote $report"
