# Orpine-SF low-power synthesis

# Read the settings
set settings [dict create \
    out build/lowpower/synth \
    vt {LVT RVT} \
    sdc grade_1100mhz/orpine_sf.sdc \
    sources {} \
    activity {} \
    scope orpine_sf_tb/dut \
    power 1 \
    gating off]
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value] || ![dict exists $settings $key]} {
        error "unknown setting $word"
    }
    dict set settings $key $value
}
dict for {key value} $settings { set $key $value }
if {$sources eq "" || $activity eq ""} {
    error "sources and activity are needed"
}
file mkdir $out
set_thread_count 4

# Read the slow corner, macro last
set library [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach flavor $vt {
    set tag [string map {VT ""} $flavor]
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob [file join $library asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib.gz]]
    }
    read_liberty [file join $library asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib]
}
read_liberty [file join $library fakeregfile_128x64.lib]

# Bar cells that layout cannot take, as the grade does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL* DFFHQx4* DFFLQ* DFFASRHQN*}

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate only where the RTL instantiates a clock gate
# An inferred gate would get no test enable, since the scan step ties only the flip-flops that it swaps.
if {$gating eq "off"} {
    set_clock_gating -off
}

# Read the design and the peak workload at the ports
read_rtl -top orpine_sf {*}$sources
read_sdc -read_dir /opt/signoff $sdc
read_activity -scope $scope -clock clk $activity

# Count port delays from the registers' clock, as the constraints do once the tree is built
set_clock_latency 0 [get_clocks clk]

# Build with a weight on power, with the inner stages for the equivalence checker
synthesize -power $power -stages [file join $out stages]
write_netlist [file join $out orpine_sf.synth.v]

# Report
puts "threshold flavors $vt, constraints $sdc, activity $activity, power weight $power, inferred gates $gating"
report_results -power
report_cell_usage
report_estimate -path_count 4
