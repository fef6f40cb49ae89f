# Timing repair against the built clock tree

# Estimate clock wires with M5's resistance, as the tree was built
set_wire_rc -clock -layer M5

# Read the port budgets again from the tree's mean clock arrival
set ::clock_tree_built 1
source $::env(POST_CTS_SDC_FILE)
estimate_parasitics -placement

# Stitch the scan chains again, now by clock leaf
source $::env(DESIGN_DIR)/scan.tcl
scan_restitch_by_leaf 16
estimate_parasitics -placement

# Free the kit's RVT delay cells for hold repair
# The platform bars every *xp* cell and with it the HB delay cells, which give more delay for their area than chains
# of BUFx2.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# Repair setup and hold, then legalise
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
