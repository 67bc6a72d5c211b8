name,figure,value
osc_degree,bench_line_words_per_cycle,1
osc_degree,cell_area_um2,838931
osc_degree,core_area_um2,1.4342e+06
osc_degree,die_area_um2,1.45657e+06
osc_degree,excepted_endpoints,0
osc_degree,exceptions,3
osc_degree,hold_slack_ns,0.012452
osc_degree,period_ns,6.25
osc_degree,power_mw,69.8339
osc_degree,setup_slack_ns,0.383901
osc_degree,synth_cells,38972
osc_degree,timed_endpoints,65336
osc_degree,wire_length_um,2.03267e+06
