name,figure,value
udf_port,bench_cycles,27290
udf_port,bench_sustained_words_per_kcycle,1000
udf_port,cell_area_um2,8874.69
udf_port,core_area_um2,16901.6
udf_port,die_area_um2,17258.1
udf_port,excepted_endpoints,0
udf_port,exceptions,2
udf_port,hold_slack_ns,0.010486
udf_port,period_ns,1.0416
udf_port,power_mw,24.9964
udf_port,setup_slack_ns,0.049942
udf_port,synth_cells,49659
udf_port,timed_endpoints,38420
udf_port,wire_length_um,341213
udf_port_b,bench_cycles,27290
udf_port_b,bench_sustained_words_per_kcycle,1000
udf_port_b,cell_area_um2,8909.44
udf_port_b,core_area_um2,16901.6
udf_port_b,die_area_um2,17258.1
udf_port_b,excepted_endpoints,0
udf_port_b,exceptions,2
udf_port_b,hold_slack_ns,0.009767
udf_port_b,period_ns,1
udf_port_b,power_mw,25.8802
udf_port_b,setup_slack_ns,0.029615
udf_port_b,synth_cells,49659
udf_port_b,timed_endpoints,38420
udf_port_b,wire_length_um,343473
udf_top,bench_cycles,27290
udf_top,bench_sustained_words_per_kcycle,1000
udf_top,cell_area_um2,12903.5
udf_top,core_area_um2,96682.1
udf_top,die_area_um2,98041.8
udf_top,excepted_endpoints,612
udf_top,exceptions,16
udf_top,hold_slack_ns,0.007211
udf_top,max_delays_ns,11.0416
udf_top,period_ns,1.0416
udf_top,power_mw,147.466
udf_top,setup_slack_ns,0.031229
udf_top,synth_cells,64834
udf_top,timed_endpoints,81390
udf_top,wire_length_um,685525
udf_top_b,bench_cycles,27290
udf_top_b,bench_sustained_words_per_kcycle,1000
udf_top_b,cell_area_um2,12908.3
udf_top_b,core_area_um2,96682.1
udf_top_b,die_area_um2,98041.8
udf_top_b,excepted_endpoints,612
udf_top_b,exceptions,16
udf_top_b,hold_slack_ns,0.008396
udf_top_b,max_delays_ns,11
udf_top_b,period_ns,1
udf_top_b,power_mw,152.425
udf_top_b,setup_slack_ns,0.020682
udf_top_b,synth_cells,64834
udf_top_b,timed_endpoints,81390
udf_top_b,wire_length_um,688190
