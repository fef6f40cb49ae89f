# Timing repair against the built clock tree

# Estimate clock wires with M5's resistance, as the tree was built
set_wire_rc -clock -layer M5

# Read the port budgets again from the tree's mean clock arrival
set ::clock_tree_built 1
source $::env(POST_CTS_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold, then legalise
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
