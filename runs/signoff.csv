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
