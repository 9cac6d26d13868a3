name,figure,value
cunner_ilm,bench_cycles_per_command,10.14
cunner_ilm,bench_lookup_latency,8
cunner_ilm,cell_area_um2,7729.94
cunner_ilm,core_area_um2,67184.6
cunner_ilm,die_area_um2,69442.8
cunner_ilm,excepted_endpoints,1928
cunner_ilm,exceptions,20
cunner_ilm,hold_slack_ns,0.007357
cunner_ilm,max_delays_ns,1
cunner_ilm,period_ns,1
cunner_ilm,power_mw,38.1932
cunner_ilm,setup_slack_ns,0.022823
cunner_ilm,synth_cells,48637
cunner_ilm,timed_endpoints,28400
cunner_ilm,wire_length_um,459055
cunner_ilm-1.2,bench_cycles_per_command,10.14
cunner_ilm-1.2,bench_lookup_latency,8
cunner_ilm-1.2,cell_area_um2,7729.94
cunner_ilm-1.2,core_area_um2,67184.6
cunner_ilm-1.2,die_area_um2,69442.8
cunner_ilm-1.2,excepted_endpoints,1928
cunner_ilm-1.2,exceptions,20
cunner_ilm-1.2,hold_slack_ns,0.007356
cunner_ilm-1.2,max_delays_ns,1
cunner_ilm-1.2,period_ns,1
cunner_ilm-1.2,power_mw,38.194
cunner_ilm-1.2,setup_slack_ns,0.022808
cunner_ilm-1.2,synth_cells,48722
cunner_ilm-1.2,timed_endpoints,28400
cunner_ilm-1.2,wire_length_um,459477
