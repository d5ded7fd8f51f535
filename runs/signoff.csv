name,figure,value
sched_pair,bench_subchannel_gbps,28.803
sched_pair,cell_area_um2,11484.2
sched_pair,core_area_um2,20495
sched_pair,die_area_um2,20988.6
sched_pair,excepted_endpoints,2232
sched_pair,exceptions,18
sched_pair,hold_slack_ns,0.005078
sched_pair,max_delays_ns,31.111
sched_pair,period_ns,1.111
sched_pair,power_mw,95.5544
sched_pair,setup_slack_ns,0.009361
sched_pair,synth_cells,81510
sched_pair,timed_endpoints,40950
sched_pair,wire_length_um,798875
