name,figure,value
dlfa_carrier,bench_symbol_cycles,1261
dlfa_carrier,cell_area_um2,478581
dlfa_carrier,core_area_um2,2.02644e+06
dlfa_carrier,die_area_um2,2.06854e+06
dlfa_carrier,excepted_endpoints,0
dlfa_carrier,exceptions,4
dlfa_carrier,hold_slack_ns,0.040676
dlfa_carrier,period_ns,9.434
dlfa_carrier,power_mw,18.827
dlfa_carrier,setup_slack_ns,0.437155
dlfa_carrier,synth_cells,16170
dlfa_carrier,timed_endpoints,28888
dlfa_carrier,wire_length_um,1.15748e+06
dlfa_top,bench_symbol_cycles,1261
dlfa_top,cell_area_um2,166194
dlfa_top,core_area_um2,1.30967e+07
dlfa_top,die_area_um2,1.32287e+07
dlfa_top,excepted_endpoints,2266
dlfa_top,exceptions,16
dlfa_top,hold_slack_ns,0.054579
dlfa_top,max_delays_ns,79.434
dlfa_top,period_ns,9.434
dlfa_top,power_mw,82.905
dlfa_top,setup_slack_ns,0.288352
dlfa_top,synth_cells,4534
dlfa_top,timed_endpoints,7886
dlfa_top,wire_length_um,1.42423e+06
