name,figure,value
sched_pair,bench_subchannel_gbps,28.803
sched_pair,cell_area_um2,11177.1
sched_pair,core_area_um2,20326.5
sched_pair,die_area_um2,20988.6
sched_pair,excepted_endpoints,1800
sched_pair,exceptions,18
sched_pair,hold_slack_ns,0.001915
sched_pair,max_delays_ns,31.111
sched_pair,period_ns,1.111
sched_pair,power_mw,94.5636
sched_pair,setup_slack_ns,-0.010686
sched_pair,synth_cells,78196
sched_pair,timed_endpoints,40094
sched_pair,wire_length_um,618072
