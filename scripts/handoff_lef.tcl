# Abstract view of the routed block

# Read the routed layout
read_db $::env(HANDOFF_ODB)

# Write the abstract
# Every layer that the block uses is blocked over the whole die. The top then routes nothing across the block and
# reaches its supply only at the VDD and VSS pins on the M9 straps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "Abstract: $::env(HANDOFF_LEF)"
