name,figure,value
ldq_bank,cell_area_um2,2847.9
ldq_bank,core_area_um2,6186.59
ldq_bank,die_area_um2,6552.84
ldq_bank,excepted_endpoints,8
ldq_bank,exceptions,4
ldq_bank,hold_slack_ns,0.005254
ldq_bank,period_ns,1.25
ldq_bank,power_mw,52.4909
ldq_bank,setup_slack_ns,0.04624
ldq_bank,synth_cells,20570
ldq_bank,timed_endpoints,9640
ldq_bank,wire_length_um,145790
ldq_top,bench_check_latency_cycles,7
ldq_top,bench_check_rate,3
ldq_top,bench_insert_rate,3
ldq_top,bench_same_set_interval_cycles,1
ldq_top,cell_area_um2,3075.94
ldq_top,core_area_um2,68826
ldq_top,die_area_um2,68826
ldq_top,excepted_endpoints,1540
ldq_top,exceptions,12
ldq_top,hold_slack_ns,0.007979
ldq_top,max_delays_ns,1.25
ldq_top,period_ns,1.25
ldq_top,power_mw,428.294
ldq_top,setup_slack_ns,0.027182
ldq_top,synth_cells,17636
ldq_top,timed_endpoints,10358
ldq_top,wire_length_um,418133
