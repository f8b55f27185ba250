name,figure,value
dsa_part,bench_instr_per_kcycle,333
dsa_part,cell_area_um2,6224.09
dsa_part,core_area_um2,26169.4
dsa_part,die_area_um2,26873.9
dsa_part,excepted_endpoints,0
dsa_part,exceptions,2
dsa_part,hold_slack_ns,0.010067
dsa_part,period_ns,1
dsa_part,power_mw,65.048
dsa_part,setup_slack_ns,0.059571
dsa_part,synth_cells,33922
dsa_part,timed_endpoints,38706
dsa_part,wire_length_um,671476
