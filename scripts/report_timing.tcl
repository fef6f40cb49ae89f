# Setup and hold of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc

# Read the extracted wires of the final stage, else estimate them from the global routes once there are any
set spef $::env(RESULTS_DIR)/$::env(TIMING_STAGE).spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} elseif {[string match 5_* $::env(TIMING_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Summarise both corners
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators

# List the worst setup ends at the slow corner
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_count 1 -format end
