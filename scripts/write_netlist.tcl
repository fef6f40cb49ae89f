# Netlist of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NETLIST_STAGE).odb $::env(NETLIST_STAGE).sdc

# Leave out taps, fill and other cells without logic
set netlist $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).v
write_verilog -remove_cells [find_physical_only_masters] $netlist
puts "Netlist: $netlist"
