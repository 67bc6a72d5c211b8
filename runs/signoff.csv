name,figure,value
osc_degree,bench_line_words_per_cycle,1
osc_degree,cell_area_um2,803723
osc_degree,core_area_um2,1.40539e+06
osc_degree,die_area_um2,1.42754e+06
osc_degree,excepted_endpoints,0
osc_degree,exceptions,3
osc_degree,hold_slack_ns,0.077541
osc_degree,period_ns,6.25
osc_degree,power_mw,67.0156
osc_degree,setup_slack_ns,0.339496
osc_degree,synth_cells,37877
osc_degree,timed_endpoints,63686
osc_degree,wire_length_um,1.95613e+06
