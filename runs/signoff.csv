name,figure,value
fte_port,bench_cells_per_kcycle,786
fte_port,cell_area_um2,4694.98
fte_port,core_area_um2,10408
fte_port,die_area_um2,10861.5
fte_port,excepted_endpoints,6037
fte_port,exceptions,22
fte_port,hold_slack_ns,0.003083
fte_port,max_delays_ns,1.8
fte_port,period_ns,1
fte_port,power_mw,26.9827
fte_port,setup_slack_ns,0.01391
fte_port,synth_cells,25323
fte_port,timed_endpoints,26278
fte_port,wire_length_um,205253
fte_top,bench_cells_per_kcycle,786
fte_top,cell_area_um2,9751.09
fte_top,core_area_um2,102318
fte_top,die_area_um2,103892
fte_top,excepted_endpoints,1117
fte_top,exceptions,23
fte_top,hold_slack_ns,-0.314778
fte_top,max_delays_ns,1
fte_top,period_ns,1
fte_top,power_mw,244.974
fte_top,setup_slack_ns,-0.322061
fte_top,synth_cells,44787
fte_top,timed_endpoints,57884
fte_top,wire_length_um,1.04475e+06
