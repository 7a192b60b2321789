name,figure,value
rpl_engine,bench_cycles_per_commit,2
rpl_engine,bench_precheck_latency_cycles,5
rpl_engine,cell_area_um2,12631.7
rpl_engine,core_area_um2,64690.1
rpl_engine,die_area_um2,65800.2
rpl_engine,excepted_endpoints,2068
rpl_engine,exceptions,20
rpl_engine,hold_slack_ns,0.012513
rpl_engine,max_delays_ns,6.176
rpl_engine,period_ns,1.176
rpl_engine,power_mw,122.583
rpl_engine,setup_slack_ns,0.068774
rpl_engine,synth_cells,66722
rpl_engine,throughput_mpps,425.17
rpl_engine,timed_endpoints,53270
rpl_engine,wire_length_um,1.4134e+06
