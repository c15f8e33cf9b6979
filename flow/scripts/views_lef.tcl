# Abstract view

read_db $::env(URSON_VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write pins and merged obstructions
# Whole-layer bloating would hide the keep-out, so the shapes are kept.
write_abstract_lef $::env(URSON_VIEWS_OUTPUT)
puts "Wrote $::env(URSON_VIEWS_OUTPUT)"

# Record the die and the routing obstructions for the checker
set facts [open $::env(URSON_VIEWS_FACTS) w]
set die [$block getDieArea]
puts $facts [format "die %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $facts [format "obstruction %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $facts
puts "Wrote $::env(URSON_VIEWS_FACTS)"
