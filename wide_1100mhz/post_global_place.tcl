# Spare groups and scan chains after global placement, 3:1 outline

# Place the spare groups on the outline's own lattice
source [file join [file dirname [info script]] spares.tcl]
spare_place_groups

# Stitch the chains with release 1.0's hook, which takes the spare flops in by location
source $::env(DESIGN_DIR)/hooks/post_global_place.tcl
