# Scan flops after the floorplan

source $::env(DESIGN_DIR)/scan.tcl
scan_swap_flops
