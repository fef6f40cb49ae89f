# Scan chains after global placement

source $::env(DESIGN_DIR)/scan.tcl
scan_stitch_chains 8
scan_buffer_enable 24
estimate_parasitics -placement
