# Parasitics of one corner

# Read the routed layout
read_db $::env(HANDOFF_ODB)

# Extract with the corner's model of the rules
define_process_corner -ext_model_index $::env(HANDOFF_RC_MODEL) $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)

# Write the parasitics
write_spef $::env(HANDOFF_SPEF)
puts "Parasitics, $::env(HANDOFF_CORNER) corner: $::env(HANDOFF_SPEF)"
