name,figure,value
brachium,bench_bins_per_cycle,0.5
brachium,bench_cycles,102439
brachium,bench_latency_cycles,15
brachium,bench_mbist_cycles,5132
brachium,bench_power_from_ns,772936
brachium,bench_power_to_ns,790002
brachium,cell_area_um2,166146
brachium,core_area_um2,2.03983e+06
brachium,die_area_um2,8.55874e+06
brachium,excepted_endpoints,832
brachium,exceptions,12
brachium,hold_slack_ns,0.069119
brachium,max_delays_ns,8.333
brachium,period_ns,8.333
brachium,power_mw,111.535
brachium,setup_slack_ns,1.25193
brachium,synth_cells,4661
brachium,timed_endpoints,14321
brachium,wire_length_um,2.29332e+06
brachium-140,bench_bins_per_cycle,0.5
brachium-140,bench_cycles,102439
brachium-140,bench_latency_cycles,15
brachium-140,bench_mbist_cycles,5132
brachium-140,bench_power_from_ns,772936
brachium-140,bench_power_to_ns,790002
brachium-140,cell_area_um2,166146
brachium-140,core_area_um2,2.03983e+06
brachium-140,die_area_um2,8.55874e+06
brachium-140,excepted_endpoints,832
brachium-140,exceptions,12
brachium-140,hold_slack_ns,0.069119
brachium-140,max_delays_ns,7.143
brachium-140,period_ns,7.143
brachium-140,power_mw,129.967
brachium-140,setup_slack_ns,0.061926
brachium-140,synth_cells,4661
brachium-140,timed_endpoints,14321
brachium-140,wire_length_um,2.29332e+06
corr,bench_bins_per_cycle,0.5
corr,bench_cycles,102439
corr,bench_latency_cycles,15
corr,bench_mbist_cycles,5132
corr,bench_power_from_ns,772936
corr,bench_power_to_ns,790002
corr,cell_area_um2,298844
corr,core_area_um2,1.49009e+06
corr,die_area_um2,1.5115e+06
corr,excepted_endpoints,0
corr,exceptions,6
corr,hold_slack_ns,0.061771
corr,period_ns,8.333
corr,power_mw,25.7571
corr,setup_slack_ns,0.902305
corr,synth_cells,18033
corr,timed_endpoints,13857
corr,wire_length_um,1.2285e+06
corr-140,bench_bins_per_cycle,0.5
corr-140,bench_cycles,102439
corr-140,bench_latency_cycles,15
corr-140,bench_mbist_cycles,5132
corr-140,bench_power_from_ns,772936
corr-140,bench_power_to_ns,790002
corr-140,cell_area_um2,298844
corr-140,core_area_um2,1.49009e+06
corr-140,die_area_um2,1.5115e+06
corr-140,excepted_endpoints,0
corr-140,exceptions,6
corr-140,hold_slack_ns,0.061771
corr-140,period_ns,7.143
corr-140,power_mw,30.0331
corr-140,setup_slack_ns,0.116296
corr-140,synth_cells,18033
corr-140,timed_endpoints,13857
corr-140,wire_length_um,1.2285e+06
