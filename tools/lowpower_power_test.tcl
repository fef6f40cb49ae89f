# Peak workload for the router's power pricing

set_power_test -input_vcd $::env(LOWPOWER_ACTIVITY) -scope orpine_sf_tb/dut
