name,figure,value
dsa_part,bench_instr_per_kcycle,333
dsa_part,cell_area_um2,6923.08
dsa_part,core_area_um2,26696.9
dsa_part,die_area_um2,26873.9
dsa_part,excepted_endpoints,0
dsa_part,exceptions,2
dsa_part,hold_slack_ns,0.008819
dsa_part,period_ns,1
dsa_part,power_mw,67.268
dsa_part,setup_slack_ns,0.048918
dsa_part,synth_cells,38578
dsa_part,timed_endpoints,39410
dsa_part,wire_length_um,700057
dsa_top,bench_instr_per_kcycle,333
dsa_top,cell_area_um2,8865.62
dsa_top,core_area_um2,169683
dsa_top,die_area_um2,170056
dsa_top,excepted_endpoints,36
dsa_top,exceptions,4
dsa_top,hold_slack_ns,0.005513
dsa_top,period_ns,1
dsa_top,power_mw,294.904
dsa_top,setup_slack_ns,0.023028
dsa_top,synth_cells,37621
dsa_top,timed_endpoints,67834
dsa_top,wire_length_um,1.05417e+06
