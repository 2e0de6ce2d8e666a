name,figure,value
udf_port,bench_cycles,27290
udf_port,bench_sustained_words_per_kcycle,1000
udf_port,cell_area_um2,8870.79
udf_port,core_area_um2,16973.2
udf_port,die_area_um2,17330
udf_port,excepted_endpoints,0
udf_port,exceptions,2
udf_port,hold_slack_ns,0.010322
udf_port,period_ns,1.0416
udf_port,power_mw,24.8807
udf_port,setup_slack_ns,0.045918
udf_port,synth_cells,49842
udf_port,timed_endpoints,38546
udf_port,wire_length_um,340152
udf_port_b,bench_cycles,27290
udf_port_b,bench_sustained_words_per_kcycle,1000
udf_port_b,cell_area_um2,8873.56
udf_port_b,core_area_um2,16973.2
udf_port_b,die_area_um2,17330
udf_port_b,excepted_endpoints,0
udf_port_b,exceptions,2
udf_port_b,hold_slack_ns,0.010322
udf_port_b,period_ns,1
udf_port_b,power_mw,25.7665
udf_port_b,setup_slack_ns,0.027294
udf_port_b,synth_cells,49842
udf_port_b,timed_endpoints,38546
udf_port_b,wire_length_um,340235
udf_top,bench_cycles,27290
udf_top,bench_sustained_words_per_kcycle,1000
udf_top,cell_area_um2,13238.3
udf_top,core_area_um2,97479
udf_top,die_area_um2,98844.2
udf_top,excepted_endpoints,612
udf_top,exceptions,16
udf_top,hold_slack_ns,0.008193
udf_top,max_delays_ns,11.0416
udf_top,period_ns,1.0416
udf_top,power_mw,148.024
udf_top,setup_slack_ns,0.017966
udf_top,synth_cells,67237
udf_top,timed_endpoints,83390
udf_top,wire_length_um,654941
udf_top_b,bench_cycles,27290
udf_top_b,bench_sustained_words_per_kcycle,1000
udf_top_b,cell_area_um2,13239.4
udf_top_b,core_area_um2,97479
udf_top_b,die_area_um2,98844.2
udf_top_b,excepted_endpoints,612
udf_top_b,exceptions,16
udf_top_b,hold_slack_ns,0.008228
udf_top_b,max_delays_ns,11
udf_top_b,period_ns,1
udf_top_b,power_mw,153.014
udf_top_b,setup_slack_ns,0.032358
udf_top_b,synth_cells,67237
udf_top_b,timed_endpoints,83390
udf_top_b,wire_length_um,655302
