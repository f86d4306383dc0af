name,figure,value
fte_port,bench_cells_per_kcycle,786
fte_port,cell_area_um2,4544.56
fte_port,core_area_um2,10408
fte_port,die_area_um2,10861.5
fte_port,excepted_endpoints,104
fte_port,exceptions,10
fte_port,hold_slack_ns,-0.035652
fte_port,max_delays_ns,1.8
fte_port,period_ns,1
fte_port,power_mw,26.3815
fte_port,setup_slack_ns,-0.01236
fte_port,synth_cells,25109
fte_port,timed_endpoints,26160
fte_port,wire_length_um,198297
