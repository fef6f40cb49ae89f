# Orpine-SF synthesis

# Read the settings
# SLVT is left out by default and kept for layout repair, because its share of all cells is capped at 28%.
set settings [dict create \
    out build/synth \
    stream_regs "" \
    vt {LVT RVT} \
    sdc constraints/orpine_sf.sdc \
    sources [lsort [glob rtl/*.v]]]
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value] || ![dict exists $settings $key]} {
        error "unknown setting $word"
    }
    dict set settings $key $value
}
dict for {key value} $settings { set $key $value }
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

# Bar cells that layout cannot take
# Keep to the kit's own barred sizes (*xp*, *x1p*), scan cells that layout swaps in itself, latches,
# and flip-flops without a scan twin (DFFHQx4, negative edge, asynchronous set and reset).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL* DFFHQx4* DFFLQ* DFFASRHQN*}

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
# Take STREAM_REGS from the top unless a value is given, so the netlist matches the RTL that sign-off reads
if {$stream_regs ne ""} {
    read_rtl -parameter STREAM_REGS=$stream_regs
}
read_rtl -top orpine_sf {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Count port delays from the registers' clock, as the constraints do once the tree is built
# The budgets stand at the mean clock arrival, so the depth of the tree gives the inputs no time.
set_clock_latency 0 [get_clocks clk]

# Build, with the inner stages for the equivalence checker
synthesize -stages [file join $out stages]
write_netlist [file join $out orpine_sf.synth.v]

# Report
puts "stream_regs [expr {$stream_regs eq "" ? "from the RTL" : $stream_regs}], threshold flavors $vt, constraints $sdc"
report_results
report_cell_usage
report_estimate -path_count 4
