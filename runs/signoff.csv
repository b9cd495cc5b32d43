name,figure,value
wpe,bench_commit_latency_max_cycles,8
wpe,bench_ingress_beat_pct,99.99
wpe,cell_area_um2,22765.4
wpe,core_area_um2,52620.6
wpe,die_area_um2,54663.6
wpe,die_aspect,1.50014
wpe,excepted_endpoints,12573
wpe,exceptions,33
wpe,hold_slack_ns,0.00155
wpe,max_delays_ns,11.829
wpe,period_ns,0.941
wpe,power_mw,125.858
wpe,setup_slack_ns,0.016109
wpe,synth_cells,156410
wpe,timed_endpoints,149336
wpe,wire_length_um,1.20135e+06
