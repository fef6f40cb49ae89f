name,figure,value
orpine_sf,bench_forwards_per_cycle,1
orpine_sf,bench_response_latency,5
orpine_sf,bench_snoops_per_cycle,4
orpine_sf,cell_area_um2,5721.21
orpine_sf,core_area_um2,14183.7
orpine_sf,die_area_um2,15842
orpine_sf,excepted_endpoints,17980
orpine_sf,exceptions,4
orpine_sf,hold_slack_ns,0.011682
orpine_sf,max_delays_ns,0.8
orpine_sf,period_ns,1
orpine_sf,power_mw,31.4514
orpine_sf,setup_slack_ns,0.03918
orpine_sf,synth_cells,29874
orpine_sf,timed_endpoints,53377
orpine_sf,wire_length_um,287051
orpine_sf_1100mhz,bench_forwards_per_cycle,1
orpine_sf_1100mhz,bench_response_latency,5
orpine_sf_1100mhz,bench_snoops_per_cycle,4
orpine_sf_1100mhz,cell_area_um2,5746.12
orpine_sf_1100mhz,core_area_um2,14183.7
orpine_sf_1100mhz,die_area_um2,15842
orpine_sf_1100mhz,excepted_endpoints,17988
orpine_sf_1100mhz,exceptions,4
orpine_sf_1100mhz,hold_slack_ns,0.011109
orpine_sf_1100mhz,max_delays_ns,0.8
orpine_sf_1100mhz,period_ns,0.909
orpine_sf_1100mhz,power_mw,34.7054
orpine_sf_1100mhz,setup_slack_ns,0.018132
orpine_sf_1100mhz,synth_cells,29373
orpine_sf_1100mhz,timed_endpoints,53389
orpine_sf_1100mhz,wire_length_um,287581
orpine_sf_1100mhz_eco2,bench_forwards_per_cycle,1
orpine_sf_1100mhz_eco2,bench_response_latency,5
orpine_sf_1100mhz_eco2,bench_snoops_per_cycle,4
orpine_sf_1100mhz_eco2,cell_area_um2,5794.18
orpine_sf_1100mhz_eco2,core_area_um2,14183.7
orpine_sf_1100mhz_eco2,die_area_um2,15842
orpine_sf_1100mhz_eco2,excepted_endpoints,17992
orpine_sf_1100mhz_eco2,exceptions,4
orpine_sf_1100mhz_eco2,hold_slack_ns,0.010626
orpine_sf_1100mhz_eco2,max_delays_ns,0.8
orpine_sf_1100mhz_eco2,period_ns,0.909
orpine_sf_1100mhz_eco2,power_mw,34.7587
orpine_sf_1100mhz_eco2,setup_slack_ns,0.028501
orpine_sf_1100mhz_eco2,synth_cells,29661
orpine_sf_1100mhz_eco2,timed_endpoints,53530
orpine_sf_1100mhz_eco2,wire_length_um,289830
orpine_sf_1100mhz_lowpower,bench_forwards_per_cycle,1
orpine_sf_1100mhz_lowpower,bench_response_latency,5
orpine_sf_1100mhz_lowpower,bench_snoops_per_cycle,4
orpine_sf_1100mhz_lowpower,cell_area_um2,5802.1
orpine_sf_1100mhz_lowpower,core_area_um2,14183.7
orpine_sf_1100mhz_lowpower,die_area_um2,15842
orpine_sf_1100mhz_lowpower,excepted_endpoints,18096
orpine_sf_1100mhz_lowpower,exceptions,4
orpine_sf_1100mhz_lowpower,hold_slack_ns,0.010531
orpine_sf_1100mhz_lowpower,max_delays_ns,0.8
orpine_sf_1100mhz_lowpower,period_ns,0.909
orpine_sf_1100mhz_lowpower,power_mw,30.8938
orpine_sf_1100mhz_lowpower,setup_slack_ns,0.03724
orpine_sf_1100mhz_lowpower,synth_cells,30121
orpine_sf_1100mhz_lowpower,timed_endpoints,53611
orpine_sf_1100mhz_lowpower,wire_length_um,285113
orpine_sf_1100mhz_spares,bench_forwards_per_cycle,1
orpine_sf_1100mhz_spares,bench_response_latency,5
orpine_sf_1100mhz_spares,bench_snoops_per_cycle,4
orpine_sf_1100mhz_spares,cell_area_um2,5794.18
orpine_sf_1100mhz_spares,core_area_um2,14183.7
orpine_sf_1100mhz_spares,die_area_um2,15842
orpine_sf_1100mhz_spares,excepted_endpoints,17988
orpine_sf_1100mhz_spares,exceptions,4
orpine_sf_1100mhz_spares,hold_slack_ns,0.010626
orpine_sf_1100mhz_spares,max_delays_ns,0.8
orpine_sf_1100mhz_spares,period_ns,0.909
orpine_sf_1100mhz_spares,power_mw,34.7524
orpine_sf_1100mhz_spares,setup_slack_ns,0.026623
orpine_sf_1100mhz_spares,synth_cells,29373
orpine_sf_1100mhz_spares,timed_endpoints,53527
orpine_sf_1100mhz_spares,wire_length_um,289568
orpine_sf_1100mhz_wide,bench_forwards_per_cycle,1
orpine_sf_1100mhz_wide,bench_response_latency,5
orpine_sf_1100mhz_wide,bench_snoops_per_cycle,4
orpine_sf_1100mhz_wide,cell_area_um2,5827.39
orpine_sf_1100mhz_wide,core_area_um2,14780.6
orpine_sf_1100mhz_wide,die_area_um2,15552
orpine_sf_1100mhz_wide,excepted_endpoints,17992
orpine_sf_1100mhz_wide,exceptions,4
orpine_sf_1100mhz_wide,hold_slack_ns,0.008143
orpine_sf_1100mhz_wide,max_delays_ns,0.8
orpine_sf_1100mhz_wide,period_ns,0.909
orpine_sf_1100mhz_wide,power_mw,34.665
orpine_sf_1100mhz_wide,setup_slack_ns,0.016326
orpine_sf_1100mhz_wide,synth_cells,29661
orpine_sf_1100mhz_wide,timed_endpoints,53575
orpine_sf_1100mhz_wide,wire_length_um,294418
orpine_sf_1100mhz_wide_lowpower,bench_forwards_per_cycle,1
orpine_sf_1100mhz_wide_lowpower,bench_response_latency,5
orpine_sf_1100mhz_wide_lowpower,bench_snoops_per_cycle,4
orpine_sf_1100mhz_wide_lowpower,cell_area_um2,5884.65
orpine_sf_1100mhz_wide_lowpower,core_area_um2,14780.6
orpine_sf_1100mhz_wide_lowpower,die_area_um2,15552
orpine_sf_1100mhz_wide_lowpower,excepted_endpoints,18096
orpine_sf_1100mhz_wide_lowpower,exceptions,4
orpine_sf_1100mhz_wide_lowpower,hold_slack_ns,0.009261
orpine_sf_1100mhz_wide_lowpower,max_delays_ns,0.8
orpine_sf_1100mhz_wide_lowpower,period_ns,0.909
orpine_sf_1100mhz_wide_lowpower,power_mw,31.0726
orpine_sf_1100mhz_wide_lowpower,setup_slack_ns,0.029988
orpine_sf_1100mhz_wide_lowpower,synth_cells,30419
orpine_sf_1100mhz_wide_lowpower,timed_endpoints,53653
orpine_sf_1100mhz_wide_lowpower,wire_length_um,293746
orpine_sf_eco1,bench_forwards_per_cycle,1
orpine_sf_eco1,bench_response_latency,5
orpine_sf_eco1,bench_snoops_per_cycle,4
orpine_sf_eco1,cell_area_um2,5723.19
orpine_sf_eco1,core_area_um2,14183.7
orpine_sf_eco1,die_area_um2,15842
orpine_sf_eco1,excepted_endpoints,17988
orpine_sf_eco1,exceptions,4
orpine_sf_eco1,hold_slack_ns,0.011682
orpine_sf_eco1,max_delays_ns,0.8
orpine_sf_eco1,period_ns,1
orpine_sf_eco1,power_mw,31.4555
orpine_sf_eco1,setup_slack_ns,0.039082
orpine_sf_eco1,synth_cells,29898
orpine_sf_eco1,timed_endpoints,53389
orpine_sf_eco1,wire_length_um,287565
