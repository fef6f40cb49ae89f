# Parasitics for every corner

# Read the routed layout
read_db $::env(HANDOFF_ODB)

# Extract with the single model of the kit's rules
define_process_corner -ext_model_index $::env(HANDOFF_RC_MODEL) rules
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)

# Write the parasitics
write_spef $::env(HANDOFF_SPEF)
puts "Parasitics, model $::env(HANDOFF_RC_MODEL) of the rules: $::env(HANDOFF_SPEF)"
