name,figure,value
dsa_part,bench_instr_per_kcycle,333
dsa_part,cell_area_um2,6433.94
dsa_part,core_area_um2,26169.4
dsa_part,die_area_um2,26873.9
dsa_part,excepted_endpoints,0
dsa_part,exceptions,2
dsa_part,hold_slack_ns,0.00848
dsa_part,period_ns,1
dsa_part,power_mw,66.3771
dsa_part,setup_slack_ns,0.059962
dsa_part,synth_cells,33922
dsa_part,timed_endpoints,38706
dsa_part,wire_length_um,689174
dsa_top,bench_instr_per_kcycle,333
dsa_top,cell_area_um2,8609.58
dsa_top,core_area_um2,169683
dsa_top,die_area_um2,170056
dsa_top,excepted_endpoints,36
dsa_top,exceptions,4
dsa_top,hold_slack_ns,0.006304
dsa_top,period_ns,1
dsa_top,power_mw,290.531
dsa_top,setup_slack_ns,0.013972
dsa_top,synth_cells,35671
dsa_top,timed_endpoints,67046
dsa_top,wire_length_um,1.04798e+06
