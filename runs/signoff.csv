name,figure,value
conduit_dps,bench_bytes_per_cycle,1
conduit_dps,bench_workload_end_ns,878573
conduit_dps,bench_workload_start_ns,378773
conduit_dps,cell_area_um2,626422
conduit_dps,core_area_um2,2.06842e+06
conduit_dps,die_area_um2,4.6656e+06
conduit_dps,excepted_endpoints,940
conduit_dps,exceptions,17
conduit_dps,hold_slack_ns,0.071692
conduit_dps,max_delays_ns,21.42
conduit_dps,period_ns,7.14
conduit_dps,power_mw,94.1419
conduit_dps,setup_slack_ns,0.516568
conduit_dps,synth_cells,18285
conduit_dps,timed_endpoints,68061
conduit_dps,wire_length_um,1.62422e+06
