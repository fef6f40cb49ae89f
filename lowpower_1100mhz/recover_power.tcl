# Power recovery on the global routes

# Downsize and raise the threshold voltage of cells off the critical paths
# The margin is kept in hand for the difference between the global routes' estimate and sign-off's parasitics.
# The power pricing set before global routing holds for the whole session.
if {$::env(LOWPOWER_RECOVER)} {
    set margin [expr {$::env(RECOVER_POWER_SETUP_MARGIN) * 1.0}]
    global_route -start_incremental
    repair_timing -recover_power 100 -setup_margin $margin -verbose
    global_route -end_incremental
    estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
