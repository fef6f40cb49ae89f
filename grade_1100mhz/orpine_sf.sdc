# Orpine-SF timing constraints, 1.1 GHz grade

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode flow
}
if {$sdc_mode ni {func shift capture flow}} {
    error "unknown mode $sdc_mode, expected func, shift, capture or flow"
}

# Mesh clock, or the tester's shift clock on the same pin
set clock_period [expr {$sdc_mode eq "shift" ? 10000 : 909}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the snoop cache macro by 10% because its Liberty has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Test controls
# The layout flow leaves both free, so that repair sees shift paths and functional paths at the mesh period
if {$sdc_mode ne "flow"} {
    set scan_enable [expr {$sdc_mode eq "shift" ? 1 : 0}]
    set test_enable [expr {$sdc_mode eq "func" ? 0 : 1}]
    # Hold scan_en at its mode value because the tester drives it static (1 in shift, 0 in func and capture)
    set_case_analysis $scan_enable [get_ports scan_en]
    # Hold test_mode at its mode value because it is static (0 in func, 1 in shift and capture)
    set_case_analysis $test_enable [get_ports test_mode]
}

# Port drivers and loads
# A 4x buffer is the agent's boundary driver on a short abutting wire, and the clock comes from a mesh tap of 8x
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
# Outputs see one agent input (about 0.6 fF) and up to 20 um of wire (about 3.4 fF)
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Snoop channels and credits
set snoop_inputs [get_ports {snp?_valid snp?_addr* snp?_opcode* snp?_rid*}]
set_input_delay {*}$outside -max 400 $snoop_inputs
set_input_delay {*}$outside -min 0 $snoop_inputs
set snoop_outputs [get_ports {snp?_credit rsp?_valid rsp?_rid* rsp?_forwarded}]
set_output_delay {*}$outside -max 400 $snoop_outputs
set_output_delay {*}$outside -min 0 $snoop_outputs

# Forward channel
set forward_outputs [get_ports {fwd_valid fwd_addr* fwd_opcode* fwd_rid*}]
set_output_delay {*}$outside -max 500 $forward_outputs
set_output_delay {*}$outside -min 0 $forward_outputs
set_input_delay {*}$outside -max 500 [get_ports fwd_ready]
set_input_delay {*}$outside -min 0 [get_ports fwd_ready]

# Fill channel
set fill_inputs [get_ports {fill_valid fill_addr* fill_set* fill_way*}]
set_input_delay {*}$outside -max 500 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs

# Configuration responses
set config_outputs [get_ports {cfg_valid cfg_rid* cfg_data*}]
set_output_delay {*}$outside -max 450 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Scan chain ends
# Give the chip's scan routing and test pins 40% of the period on each side, 4 ns at the 100 MHz shift clock.
# The ports carry nothing in func and capture, where the same share (364 ps) keeps them timed without an exception.
set scan_budget [expr {0.4 * $clock_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Asynchronous reset
# Give rst_n a clock at zero delay so that the bound below counts as a constrained path
set_input_delay {*}$outside 0 [get_ports rst_n]
# Bound rst_n to 800 ps because it is asynchronous to clk. It feeds the two-flop synchronizer, and in test mode
# it bypasses that to reach every register's reset term, which must settle within one 909 ps cycle.
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_n]
# Skip hold from rst_n because its edges have no fixed phase to clk
set_false_path -hold -from [get_ports rst_n]
