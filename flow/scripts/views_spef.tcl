# Parasitics view

# Read the corner's Liberty, which also sets the command units
foreach library $::env(URSON_VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(URSON_VIEWS_ODB)

# Set the layer resistances as the final report does
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(URSON_VIEWS_LAYER_RC)

# Extract with this corner's rules
define_process_corner -ext_model_index 0 $::env(URSON_VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(URSON_VIEWS_RCX_RULES)

# Write the corner's SPEF
write_spef $::env(URSON_VIEWS_OUTPUT)
puts "Wrote $::env(URSON_VIEWS_OUTPUT)"
