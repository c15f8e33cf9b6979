# Timing model of one corner

set corner $::env(URSON_VIEWS_CORNER)

# Load only this corner, so the model gets its own clock-to-output
define_corners $corner
foreach library $::env(URSON_VIEWS_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(URSON_VIEWS_ODB)

# Read the functional constraints on the built tree, with no driver on the clock ports
# write_timing_model adds a clock port's driving cell to every arc (about
# 25 ps), which the top would count again. The SDC sets one driver on all
# inputs, so the clock ports are dropped from that command while it is read.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_all_ports
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  puts "set_driving_cell on [llength $ports] ports, clock ports $clock_ports left undriven"
  set_driving_cell_all_ports {*}[lrange $args 0 end-1] $ports
}
source $::env(URSON_VIEWS_SDC)
rename set_driving_cell {}
rename set_driving_cell_all_ports set_driving_cell

# Annotate this corner's parasitics
read_spef -corner $corner $::env(URSON_VIEWS_SPEF)
report_parasitic_annotation

# Report the corner's worst paths for the record
report_checks -path_delay max -scenes $corner -digits 1
report_checks -path_delay min -scenes $corner -digits 1

# Write the model
write_timing_model -scene $corner -library_name $::env(URSON_VIEWS_LIBRARY) \
  -cell_name $::env(URSON_VIEWS_CELL) $::env(URSON_VIEWS_OUTPUT)
puts "Wrote $::env(URSON_VIEWS_OUTPUT)"
