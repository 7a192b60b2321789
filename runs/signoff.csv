name,figure,value
rpl_engine,bench_cycles_per_commit,2
rpl_engine,bench_precheck_latency_cycles,5
rpl_engine,cell_area_um2,12781.4
rpl_engine,core_area_um2,64690.1
rpl_engine,die_area_um2,65800.2
rpl_engine,excepted_endpoints,2068
rpl_engine,exceptions,20
rpl_engine,hold_slack_ns,0.014484
rpl_engine,max_delays_ns,6.176
rpl_engine,period_ns,1.176
rpl_engine,power_mw,122.669
rpl_engine,setup_slack_ns,0.198909
rpl_engine,synth_cells,67486
rpl_engine,throughput_mpps,425.17
rpl_engine,timed_endpoints,53414
rpl_engine,wire_length_um,1.26041e+06
rpl_engine_1ghz,bench_cycles_per_commit,2
rpl_engine_1ghz,bench_precheck_latency_cycles,5
rpl_engine_1ghz,cell_area_um2,12781.4
rpl_engine_1ghz,core_area_um2,64690.1
rpl_engine_1ghz,die_area_um2,65800.2
rpl_engine_1ghz,excepted_endpoints,2068
rpl_engine_1ghz,exceptions,20
rpl_engine_1ghz,hold_slack_ns,0.014484
rpl_engine_1ghz,max_delays_ns,6
rpl_engine_1ghz,period_ns,1
rpl_engine_1ghz,power_mw,143.692
rpl_engine_1ghz,setup_slack_ns,0.068366
rpl_engine_1ghz,synth_cells,67486
rpl_engine_1ghz,throughput_mpps,500
rpl_engine_1ghz,timed_endpoints,53414
rpl_engine_1ghz,wire_length_um,1.26041e+06
rpl_engine_eco,bench_cycles_per_commit,2
rpl_engine_eco,bench_precheck_latency_cycles,5
rpl_engine_eco,cell_area_um2,12781.4
rpl_engine_eco,core_area_um2,64690.1
rpl_engine_eco,die_area_um2,65800.2
rpl_engine_eco,excepted_endpoints,2068
rpl_engine_eco,exceptions,20
rpl_engine_eco,hold_slack_ns,0.014486
rpl_engine_eco,max_delays_ns,6.176
rpl_engine_eco,period_ns,1.176
rpl_engine_eco,power_mw,122.703
rpl_engine_eco,setup_slack_ns,0.182638
rpl_engine_eco,synth_cells,66664
rpl_engine_eco,throughput_mpps,425.17
rpl_engine_eco,timed_endpoints,53414
rpl_engine_eco,wire_length_um,1.26296e+06
rpl_engine_eco_1ghz,bench_cycles_per_commit,2
rpl_engine_eco_1ghz,bench_precheck_latency_cycles,4
rpl_engine_eco_1ghz,cell_area_um2,12781.4
rpl_engine_eco_1ghz,core_area_um2,64690.1
rpl_engine_eco_1ghz,die_area_um2,65800.2
rpl_engine_eco_1ghz,excepted_endpoints,2068
rpl_engine_eco_1ghz,exceptions,20
rpl_engine_eco_1ghz,hold_slack_ns,0.014486
rpl_engine_eco_1ghz,max_delays_ns,6
rpl_engine_eco_1ghz,period_ns,1
rpl_engine_eco_1ghz,power_mw,143.731
rpl_engine_eco_1ghz,setup_slack_ns,0.006638
rpl_engine_eco_1ghz,synth_cells,66664
rpl_engine_eco_1ghz,throughput_mpps,500
rpl_engine_eco_1ghz,timed_endpoints,53414
rpl_engine_eco_1ghz,wire_length_um,1.26296e+06
