name,figure,value
brachium,bench_bins_per_cycle,0.5
brachium,bench_cycles,93578
brachium,bench_latency_cycles,15
brachium,bench_mbist_cycles,5132
brachium,bench_power_from_ns,703639
brachium,bench_power_to_ns,720705
brachium,cell_area_um2,164875
brachium,core_area_um2,2.03983e+06
brachium,die_area_um2,8.55874e+06
brachium,excepted_endpoints,820
brachium,exceptions,12
brachium,hold_slack_ns,0.057066
brachium,max_delays_ns,8.333
brachium,period_ns,8.333
brachium,power_mw,135.349
brachium,setup_slack_ns,1.11571
brachium,synth_cells,4679
brachium,timed_endpoints,14247
brachium,wire_length_um,2.30388e+06
corr,bench_bins_per_cycle,0.5
corr,bench_cycles,93578
corr,bench_latency_cycles,15
corr,bench_mbist_cycles,5132
corr,bench_power_from_ns,703639
corr,bench_power_to_ns,720705
corr,cell_area_um2,295395
corr,core_area_um2,1.49009e+06
corr,die_area_um2,1.5115e+06
corr,excepted_endpoints,0
corr,exceptions,6
corr,hold_slack_ns,0.052838
corr,period_ns,8.333
corr,power_mw,31.7181
corr,setup_slack_ns,0.843209
corr,synth_cells,17746
corr,timed_endpoints,13782
corr,wire_length_um,1.22857e+06
