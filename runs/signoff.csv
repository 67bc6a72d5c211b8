name,figure,value
osc_degree,bench_line_words_per_cycle,1
osc_degree,bench_peak_end_ns,319562
osc_degree,bench_peak_start_ns,265563
osc_degree,cell_area_um2,854775
osc_degree,core_area_um2,1.44446e+06
osc_degree,die_area_um2,1.46668e+06
osc_degree,excepted_endpoints,0
osc_degree,exceptions,3
osc_degree,hold_slack_ns,0.085059
osc_degree,period_ns,6.25
osc_degree,power_mw,81.9819
osc_degree,setup_slack_ns,0.307347
osc_degree,synth_cells,39515
osc_degree,timed_endpoints,67108
osc_degree,wire_length_um,2.05696e+06
pointsman_osc,bench_line_words_per_cycle,1
pointsman_osc,bench_peak_end_ns,319562
pointsman_osc,bench_peak_start_ns,265563
pointsman_osc,cell_area_um2,1.73776e+06
pointsman_osc,core_area_um2,8.7295e+06
pointsman_osc,die_area_um2,8.83311e+06
pointsman_osc,excepted_endpoints,788
pointsman_osc,exceptions,11
pointsman_osc,hold_slack_ns,0.041042
pointsman_osc,max_delays_ns,6.25
pointsman_osc,period_ns,6.25
pointsman_osc,power_mw,500.76
pointsman_osc,setup_slack_ns,0.085601
pointsman_osc,synth_cells,70722
pointsman_osc,timed_endpoints,132670
pointsman_osc,wire_length_um,6.98294e+06
