# Power test of the peak workload

# Price the workload's power in the steps of this session
# The setting ends with the session, so each stage that places or repairs reads it again.
if {[info exists ::env(LOWPOWER_POWER_TEST_TCL)] && $::env(LOWPOWER_POWER_TEST_TCL) ne ""} {
    source $::env(LOWPOWER_POWER_TEST_TCL)
}
