name,figure,value
wpe,bench_commit_latency_max_cycles,8
wpe,bench_ingress_beat_pct,99.96
wpe,cell_area_um2,21361.9
wpe,core_area_um2,52620.6
wpe,die_area_um2,54663.6
wpe,die_aspect,1.50014
wpe,excepted_endpoints,12353
wpe,exceptions,33
wpe,hold_slack_ns,0.001727
wpe,max_delays_ns,11.829
wpe,period_ns,0.941
wpe,power_mw,123.024
wpe,setup_slack_ns,0.023115
wpe,synth_cells,147529
wpe,timed_endpoints,142574
wpe,wire_length_um,1.11583e+06
