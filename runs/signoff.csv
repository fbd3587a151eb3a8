name,figure,value
l2s_bank,bench_cycles,3707
l2s_bank,cell_area_um2,4827.82
l2s_bank,core_area_um2,38748.1
l2s_bank,die_area_um2,39186.7
l2s_bank,excepted_endpoints,8
l2s_bank,exceptions,3
l2s_bank,hold_slack_ns,0.006761
l2s_bank,period_ns,0.8333
l2s_bank,setup_slack_ns,0.015165
l2s_bank,synth_cells,23596
l2s_bank,timed_endpoints,24160
l2s_bank,wire_length_um,539888
