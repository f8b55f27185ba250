name,figure,value
dsa_part,bench_instr_per_kcycle,333
dsa_part,cell_area_um2,6790.24
dsa_part,core_area_um2,26344.6
dsa_part,die_area_um2,26873.9
dsa_part,excepted_endpoints,0
dsa_part,exceptions,2
dsa_part,hold_slack_ns,0.00922
dsa_part,period_ns,1
dsa_part,power_mw,66.8122
dsa_part,setup_slack_ns,0.059187
dsa_part,synth_cells,37271
dsa_part,timed_endpoints,38862
dsa_part,wire_length_um,699258
dsa_top,bench_instr_per_kcycle,333
dsa_top,cell_area_um2,8853.15
dsa_top,core_area_um2,169683
dsa_top,die_area_um2,170056
dsa_top,excepted_endpoints,36
dsa_top,exceptions,4
dsa_top,hold_slack_ns,0.00781
dsa_top,period_ns,1
dsa_top,power_mw,290.531
dsa_top,setup_slack_ns,0.023052
dsa_top,synth_cells,37580
dsa_top,timed_endpoints,67590
dsa_top,wire_length_um,1.06173e+06
