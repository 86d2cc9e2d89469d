name,figure,value
fsd_engine,bench_mtones_per_s,413
fsd_engine,bench_steady_end_ns,8771.9
fsd_engine,bench_steady_start_ns,1335.3
fsd_engine,cell_area_um2,8677.18
fsd_engine,core_area_um2,23776.6
fsd_engine,die_area_um2,24465
fsd_engine,excepted_endpoints,0
fsd_engine,exceptions,1
fsd_engine,hold_slack_ns,0.009222
fsd_engine,period_ns,0.909
fsd_engine,power_mw,34.4098
fsd_engine,setup_slack_ns,0.020981
fsd_engine,synth_cells,43147
fsd_engine,timed_endpoints,63086
fsd_engine,wire_length_um,354667
fsd_engine_eco,bench_mtones_per_s,428
fsd_engine_eco,bench_steady_end_ns,8483.2
fsd_engine_eco,bench_steady_start_ns,1308.5
fsd_engine_eco,cell_area_um2,8677.72
fsd_engine_eco,core_area_um2,23776.6
fsd_engine_eco,die_area_um2,24465
fsd_engine_eco,excepted_endpoints,0
fsd_engine_eco,exceptions,1
fsd_engine_eco,hold_slack_ns,0.009028
fsd_engine_eco,period_ns,0.877
fsd_engine_eco,power_mw,35.2396
fsd_engine_eco,setup_slack_ns,0.014173
fsd_engine_eco,synth_cells,43147
fsd_engine_eco,timed_endpoints,63086
fsd_engine_eco,wire_length_um,354720
fsd_top,bench_mtones_per_s,413
fsd_top,bench_steady_end_ns,8771.9
fsd_top,bench_steady_start_ns,1335.3
fsd_top,cell_area_um2,5088.93
fsd_top,core_area_um2,26388.9
fsd_top,die_area_um2,200177
fsd_top,excepted_endpoints,140
fsd_top,exceptions,9
fsd_top,hold_slack_ns,0.014955
fsd_top,max_delays_ns,0.909
fsd_top,period_ns,0.909
fsd_top,power_mw,217.205
fsd_top,setup_slack_ns,0.04414
fsd_top,synth_cells,15084
fsd_top,timed_endpoints,48655
fsd_top,wire_length_um,893819
fsd_top_eco,bench_mtones_per_s,428
fsd_top_eco,bench_steady_end_ns,8483.2
fsd_top_eco,bench_steady_start_ns,1308.5
fsd_top_eco,cell_area_um2,5088.96
fsd_top_eco,core_area_um2,26388.9
fsd_top_eco,die_area_um2,200177
fsd_top_eco,excepted_endpoints,140
fsd_top_eco,exceptions,9
fsd_top_eco,hold_slack_ns,0.014955
fsd_top_eco,max_delays_ns,1.786
fsd_top_eco,period_ns,0.877
fsd_top_eco,power_mw,222.549
fsd_top_eco,setup_slack_ns,0.02344
fsd_top_eco,synth_cells,15084
fsd_top_eco,timed_endpoints,48655
fsd_top_eco,wire_length_um,893819
